set flow_dir $::env(PROJECT_ROOT)/flow
source $flow_dir/kit.tcl
source $flow_dir/common.tcl
source $flow_dir/$::env(BLOCK)/setup.tcl
set stage $::env(STAGE_IN)

read_views $::env(CORNER)
read_db $stage.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
read_tree_constraints $sdc_func
if {$stage in {clock}} {
  estimate_parasitics -placement
} else {
  read_routed_parasitics $stage.spef
}
report_corner $stage $::env(CORNER)
