rtl/common/pfr_pkg.sv
rtl/common/pfr_clock_gate.sv
rtl/common/pfr_clock_mux.sv
rtl/common/pfr_sram.sv
rtl/common/pfr_sync.sv
rtl/part/pfr_part.sv
rtl/part/pfr_part_bank_queue.sv
rtl/part/pfr_part_counter_bank.sv
rtl/part/pfr_part_divider.sv
rtl/part/pfr_part_input_buffer.sv
rtl/part/pfr_part_list_merge.sv
rtl/part/pfr_part_list_output.sv
rtl/part/pfr_part_merge.sv
rtl/part/pfr_part_ranker.sv
rtl/part/pfr_part_sort_list.sv
rtl/part/pfr_part_window.sv
rtl/top/pfr_clock_unit.sv
rtl/top/pfr_feedback.sv
rtl/top/pfr_lane.sv
rtl/top/pfr_list_store.sv
rtl/top/pfr_part_port.sv
rtl/top/pfr_regfile.sv
rtl/top/pfr_top.sv
tb/macros/fakeram_256x64.v
tb/macros/fakeram_256x128.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
