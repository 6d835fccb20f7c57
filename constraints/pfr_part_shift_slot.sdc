# power model of the shift slot, timed by no check
create_clock -name shift_clk -period 2000 -waveform {0 1000} [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks shift_clk]
set_clock_uncertainty -hold 8 [get_clocks shift_clk]

source [file join [file dirname [info script]] pfr_part_common.sdc]
