set flow_dir $::env(PROJECT_ROOT)/flow
source $flow_dir/kit.tcl
source $flow_dir/common.tcl
source $flow_dir/$::env(BLOCK)/setup.tcl

# hold at the fast corner, in a session of its own so that no latency mixes the corners
read_views FF
read_db $::env(STAGE_IN).odb
set_routing_layers -signal $signal_layers -clock $clock_layers
read_tree_constraints $sdc_func
if {[llength [info procs hold_session_constraints]] > 0} {
  hold_session_constraints $sdc_func
}

if {[string match clock* $::env(STAGE_IN)]} {
  estimate_parasitics -placement
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  check_placement
} else {
  source $flow_dir/$::env(BLOCK)/eco.tcl
}
save_stage $::env(STAGE_OUT)
