set flow_dir $::env(PROJECT_ROOT)/flow
source $flow_dir/kit.tcl
source $flow_dir/common.tcl
source $flow_dir/$::env(BLOCK)/setup.tcl

read_views SS
read_db route.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
read_tree_constraints $sdc_func

source $flow_dir/$::env(BLOCK)/eco.tcl
save_stage eco_slow
