set flow_dir $::env(PROJECT_ROOT)/flow
source $flow_dir/kit.tcl
source $flow_dir/common.tcl
source $flow_dir/$::env(BLOCK)/setup.tcl

read_views SS
read_db clock.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
read_tree_constraints $sdc_func

# global route
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file route_congestion.rpt
estimate_parasitics -global_routing
report_stage_timing route_global_before_repair

# repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement
estimate_parasitics -global_routing
report_stage_timing route_global
save_stage route_global
if {[info exists ::env(GLOBAL_ONLY)]} {
  exit
}

# ASAP7's technology LEF has no antenna rules, so the check runs only to show that nothing is judged
check_antennas -report_file route_antennas.rpt

detailed_route -output_drc route_drc.rpt -verbose 1
check_antennas -report_file route_antennas.rpt
save_stage route
