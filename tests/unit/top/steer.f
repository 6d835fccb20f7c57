rtl/common/pfr_pkg.sv
rtl/common/pfr_sram.sv
rtl/top/pfr_list_store.sv
tb/macros/fakeram_256x64.v
tests/unit/top/steer_tb.sv
