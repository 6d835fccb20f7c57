set flow_dir $::env(PROJECT_ROOT)/flow
source $flow_dir/kit.tcl
source $flow_dir/common.tcl
source $flow_dir/$::env(BLOCK)/setup.tcl

# The fast corner's hold sessions do not see setup at the slow corner, so their
# buffers can take a path's setup room. Setup is repaired once more at SS on the
# extracted routes, after them.
read_views SS
read_db $::env(STAGE_IN).odb
set_routing_layers -signal $signal_layers -clock $clock_layers
read_tree_constraints $sdc_func

if {[llength [info procs repair_on_routes]] > 0} {
  repair_on_routes $slow_recovery_margin $hold_margin
} else {
  read_routed_parasitics setup_repair.spef
  global_route -start_incremental
  repair_timing -setup -setup_margin $slow_recovery_margin
  detailed_placement
  check_placement
  global_route -end_incremental
  detailed_route -output_drc setup_drc.rpt -verbose 1
}
save_stage $::env(STAGE_OUT)
