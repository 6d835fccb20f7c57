set flow_dir $::env(PROJECT_ROOT)/flow
source $flow_dir/kit.tcl
source $flow_dir/common.tcl
source $flow_dir/$::env(BLOCK)/setup.tcl

read_views SS
read_db $::env(STAGE_IN).odb
set_routing_layers -signal $signal_layers -clock $clock_layers
read_tree_constraints $sdc_func

# early branches of the tree slowed on the extracted routes, ahead of the last repairs
read_routed_parasitics eco_balance.spef
balance_clock_flavors $balance_clock $clock_balance_margin $clock_balance_slew $clock_balance_protected

source $flow_dir/$::env(BLOCK)/eco.tcl
save_stage eco_slow
