rtl/common/pfr_sync.sv
rtl/common/pfr_clock_gate.sv
rtl/common/pfr_clock_mux.sv
rtl/top/pfr_clock_unit.sv
tests/unit/top/clock_tb.sv
