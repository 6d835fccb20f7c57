create_clock -name core_clk -period 741 [get_ports clk]

# the AXI gate passes every other core pulse, so axi_clk is high for the first half of alternate core cycles
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} [get_pins -hierarchical *u_axi_gate*/GCLK]

# forwarded AXI clock
create_generated_clock -name axi_aclk -source [get_pins -hierarchical *u_axi_gate*/GCLK] -master_clock axi_clk -divide_by 1 [get_ports axi_aclk]

set_clock_uncertainty -setup 22.23 [get_clocks core_clk]
set_clock_uncertainty -setup 44.46 [get_clocks {axi_clk axi_aclk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk axi_clk axi_aclk}]

# functional mode holds the test logic off
set_case_analysis 0 [get_ports test_mode]
# functional mode holds the scan enable low
set_case_analysis 0 [get_ports scan_en]
# the test clock is stopped in functional mode
set_case_analysis 0 [get_ports scan_clk]

source [file join [file dirname [info script]] pfr_top_common.sdc]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# record lanes, west edge
set_input_delay {*}$core -max 370 [get_ports {rec_valid[*] rec_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {rec_valid[*] rec_data[*]}]
set_output_delay {*}$core -max 370 [get_ports rec_credit[*]]
set_output_delay {*}$core -min 0 [get_ports rec_credit[*]]

# received lists and feedback messages, east edge
set_input_delay {*}$core -max 330 [get_ports {rl_valid rl_data[*] fb_ready}]
set_input_delay {*}$core -min 0 [get_ports {rl_valid rl_data[*] fb_ready}]
set_output_delay {*}$core -max 330 [get_ports {fb_valid fb_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {fb_valid fb_data[*]}]

# steering lookup, south edge
set steer_inputs [get_ports {steer_req_valid steer_req_leaf[*] steer_req_entropy[*] steer_req_tag[*]}]
set steer_outputs [get_ports {steer_req_ready steer_rsp_valid steer_rsp_path[*] steer_rsp_hit steer_rsp_tag[*]}]
set_input_delay {*}$core -max 300 $steer_inputs
set_input_delay {*}$core -min 0 $steer_inputs
set_output_delay {*}$core -max 300 $steer_outputs
set_output_delay {*}$core -min 0 $steer_outputs

# AXI4-Lite, north edge, against the forwarded clock at its pin
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_input_delay -clock axi_aclk -max 590 $axi_inputs
set_input_delay -clock axi_aclk -min 0 $axi_inputs
set_output_delay -clock axi_aclk -max 590 $axi_outputs
set_output_delay -clock axi_aclk -min 0 $axi_outputs

# The register file's handshake hold changes only at core edges that no AXI edge follows at the
# next core edge, as an assertion there checks, so its paths to the handshake ports take two core cycles.
set handshake_hold [get_pins -hierarchical *u_regfile.handshake_hold_q*/CLK]
if {[llength $handshake_hold] != 1} {
  error "expected one clock pin of the handshake hold, found [llength $handshake_hold]"
}
set handshake_ports [get_ports {axi_awready axi_wready axi_bvalid axi_arready axi_rvalid}]
set_multicycle_path 2 -setup -start -from $handshake_hold -to $handshake_ports
set_multicycle_path 1 -hold -start -from $handshake_hold -to $handshake_ports

# The tester holds scan_in in functional mode, so its capture paths get a short budget from the
# port registers' mean arrival.
set_input_delay {*}$core -max 50 [get_ports scan_in[*]]
set_input_delay {*}$core -min 0 [get_ports scan_in[*]]
set_output_delay {*}$core -max 100 [get_ports scan_out[*]]
set_output_delay {*}$core -min 0 [get_ports scan_out[*]]

# rst_n is asynchronous, and one core period reaches the first synchronizer stage
set_max_delay 741 -ignore_clock_latency -from [get_ports rst_n]
# the reset synchronizer has no hold requirement on rst_n
set_false_path -hold -from [get_ports rst_n]

# axi_aresetn is asynchronous and synchronized on the core clock
set_max_delay 741 -ignore_clock_latency -from [get_ports axi_aresetn]
# the reset synchronizer has no hold requirement on axi_aresetn
set_false_path -hold -from [get_ports axi_aresetn]
