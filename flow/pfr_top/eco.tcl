# one repair round on the routed top; the partitions stay as their abstracts give them
remove_fillers
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin 6
detailed_placement
global_route -end_incremental
detailed_route
filler_placement $filler_cells
global_connect
