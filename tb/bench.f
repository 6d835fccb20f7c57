tb/pfr_model.sv
tb/pfr_tb.sv
