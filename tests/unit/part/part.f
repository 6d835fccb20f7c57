../../../rtl/common/pfr_pkg.sv
../../../rtl/common/pfr_sram.sv
../../../rtl/common/pfr_clock_gate.sv
../../../tb/macros/fakeram_256x64.v
../../../tb/macros/fakeram_256x128.v
../../../rtl/part/pfr_part_bank_queue.sv
../../../rtl/part/pfr_part_counter_bank.sv
../../../rtl/part/pfr_part_input_buffer.sv
../../../rtl/part/pfr_part_merge.sv
../../../rtl/part/pfr_part_window.sv
../../../rtl/part/pfr_part_divider.sv
../../../rtl/part/pfr_part_sort_list.sv
../../../rtl/part/pfr_part_list_merge.sv
../../../rtl/part/pfr_part_list_output.sv
../../../rtl/part/pfr_part_ranker.sv
../../../rtl/part/pfr_part.sv
${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
