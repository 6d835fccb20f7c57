# last setup, slew and hold repairs on the extracted routes, then an incremental route
if {[llength [info procs repair_on_routes]] > 0} {
  repair_on_routes $setup_margin $hold_margin
} else {
  read_routed_parasitics eco_repair.spef
  global_route -start_incremental
  repair_design
  repair_timing -setup
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  check_placement
  global_route -end_incremental
  detailed_route -output_drc eco_drc.rpt -verbose 1
}
