set flow_dir $::env(PROJECT_ROOT)/flow
source $flow_dir/kit.tcl
source $flow_dir/common.tcl
source $flow_dir/scan.tcl
source $flow_dir/$::env(BLOCK)/setup.tcl

read_views SS
read_db floorplan.odb
read_constraints $sdc_func
set_routing_layers -signal $signal_layers -clock $clock_layers

# chains are stitched by location from a first placement
global_placement -density $place_density
scan_stitch $scan_chains $scan_first_port $scan_group scan_chains.txt

# every port meets a buffer of its own before any logic
buffer_ports -inputs -outputs

global_placement -density $place_density -timing_driven -routability_driven
insert_spares {*}$spare_pitch $spare_min_row_length
estimate_parasitics -placement
repair_design
report_stage_timing place_before_repair

# setup repair at placement, ideal clocks
repair_timing -setup
detailed_placement

# Legalization can move new cells far where rows are scarce, so a second round
# repairs from the legal places.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement
hold_spares

estimate_parasitics -placement
report_design_area
report_stage_timing place
save_stage place
