set flow_dir $::env(PROJECT_ROOT)/flow
source $flow_dir/kit.tcl
source $flow_dir/common.tcl
source $flow_dir/scan.tcl
source $flow_dir/$::env(BLOCK)/setup.tcl

read_views SS
read_verilog $netlist
link_design $design_name
read_constraints $sdc_func

source $flow_dir/$::env(BLOCK)/floorplan.tcl

scan_swap $scan_enable_source $scan_exclude_patterns

report_design_area
save_stage floorplan
