set flow_dir $::env(PROJECT_ROOT)/flow
source $flow_dir/kit.tcl
source $flow_dir/common.tcl
source $flow_dir/$::env(BLOCK)/setup.tcl

read_views SS
read_db place.odb
read_constraints $sdc_func
set_routing_layers -signal $signal_layers -clock $clock_layers

source $flow_dir/$::env(BLOCK)/clock.tcl

estimate_parasitics -placement
report_clock_latency -digits 1 > clock_latency.rpt
report_stage_timing clock
save_stage clock_slow
