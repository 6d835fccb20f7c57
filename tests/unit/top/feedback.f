rtl/common/pfr_pkg.sv
rtl/common/pfr_sram.sv
rtl/top/pfr_part_port.sv
rtl/top/pfr_feedback.sv
tb/macros/fakeram_256x64.v
tests/unit/top/feedback_tb.sv
