# the group clock is one 1 ns scan_clk pulse in every 10 ns
create_clock -name shift_clk -period 10000 -waveform {0 1000} [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks shift_clk]
set_clock_uncertainty -hold 8 [get_clocks shift_clk]

source [file join [file dirname [info script]] pfr_part_common.sdc]

source /opt/signoff/sdc.tcl
set shift [at_mean_arrival shift_clk]

# the top's copy registers pulse with group 4, 8 ns after group 0 and 2 ns before its next edge
set data_inputs [get_ports {rst rec_valid[*] rec_source[*] rec_path[*] rec_mark[*] list_ready cfg_*}]
set data_outputs [get_ports {rec_stop list_valid list_source[*] list_length[*] list_pass[*] list_path[*] list_fraction[*] stat_*}]
set_input_delay {*}$shift -max 8200 $data_inputs
set_input_delay {*}$shift -min 0 $data_inputs
set_output_delay {*}$shift -max 8200 $data_outputs
set_output_delay {*}$shift -min 0 $data_outputs

# the sampled scan enable changes at the scan_clk fall that ends group 4's pulse, 9 ns after group 0's edge
set_input_delay {*}$shift -max 9200 [get_ports scan_en]
set_input_delay {*}$shift -min 0 [get_ports scan_en]

# chains run straight from and to the top's scan ports
set_input_delay {*}$shift -max 4500 [get_ports scan_in[*]]
set_input_delay {*}$shift -min 0 [get_ports scan_in[*]]
set_output_delay {*}$shift -max 4500 [get_ports scan_out[*]]
set_output_delay {*}$shift -min 0 [get_ports scan_out[*]]
