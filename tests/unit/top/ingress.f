rtl/common/pfr_pkg.sv
rtl/common/pfr_sync.sv
rtl/common/pfr_clock_gate.sv
rtl/common/pfr_clock_mux.sv
rtl/common/pfr_sram.sv
rtl/top/pfr_lane.sv
rtl/top/pfr_part_port.sv
rtl/top/pfr_feedback.sv
rtl/top/pfr_list_store.sv
rtl/top/pfr_regfile.sv
rtl/top/pfr_clock_unit.sv
rtl/top/pfr_top.sv
tb/macros/fakeram_256x64.v
tests/unit/top/ingress_tb.sv
