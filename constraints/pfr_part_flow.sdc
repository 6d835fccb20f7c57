create_clock -name core_clk -period 741 [get_ports clk]
set_clock_uncertainty -setup 22.23 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

source [file join [file dirname [info script]] pfr_part_common.sdc]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# top interface
set data_inputs [get_ports {rst rec_valid[*] rec_source[*] rec_path[*] rec_mark[*] list_ready cfg_*}]
set data_outputs [get_ports {rec_stop list_valid list_source[*] list_length[*] list_pass[*] list_path[*] list_fraction[*] stat_*}]
set_input_delay {*}$core -max 330 $data_inputs
set_input_delay {*}$core -min 0 $data_inputs
set_output_delay {*}$core -max 330 $data_outputs
set_output_delay {*}$core -min 0 $data_outputs

# scan enable is left free and timed on the core clock, which leaves it the 500 ps that the shift mode allows
set_input_delay {*}$core -max 220 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# scan chains
set_input_delay {*}$core -max 330 [get_ports scan_in[*]]
set_input_delay {*}$core -min 0 [get_ports scan_in[*]]
set_output_delay {*}$core -max 330 [get_ports scan_out[*]]
set_output_delay {*}$core -min 0 [get_ports scan_out[*]]
