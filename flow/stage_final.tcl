set flow_dir $::env(PROJECT_ROOT)/flow
source $flow_dir/kit.tcl
source $flow_dir/common.tcl
source $flow_dir/$::env(BLOCK)/setup.tcl

read_views SS
read_db eco.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
read_tree_constraints $sdc_func

# port buffers that repair removed, placed and routed before the fill
global_route -start_incremental
if {[restore_port_buffers $input_port_buffer] > 0} {
  detailed_placement
}
global_route -end_incremental

# fill, then a last pass of the router over any wire that a decap cell now touches
filler_placement $filler_cells
global_connect
check_placement
detailed_route -output_drc final_drc.rpt -verbose 1
check_antennas -report_file final_antennas.rpt

# the database is written before extraction, which drops the router's patches
save_stage final
write_spares spares.txt
set physical_cells [concat $filler_cells $tap_master]
write_verilog -remove_cells $physical_cells final.v
write_sdc final.sdc

read_routed_parasitics final.spef
report_design_area
report_stage_timing final
