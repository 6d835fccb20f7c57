rtl/common/pfr_pkg.sv
rtl/top/pfr_regfile.sv
tests/unit/top/regfile_tb.sv
