create_clock -name core_clk -period 741 [get_ports clk]

# the AXI gate passes every other core pulse, so axi_clk is high for the first half of alternate core cycles
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} [get_pins -hierarchical *u_axi_gate*/GCLK]

# forwarded AXI clock
create_generated_clock -name axi_aclk -source [get_pins -hierarchical *u_axi_gate*/GCLK] -master_clock axi_clk -divide_by 1 [get_ports axi_aclk]

create_clock -name scan_clk -period 2000 [get_ports scan_clk]

# group clocks, one scan_clk pulse in five from each pulse gate, group g starting 2g ns into the 10 ns frame
foreach group {0 1 2 3 4} {
  set edge [expr {1 + 2 * $group}]
  # group clock at the output of its pulse gate
  create_generated_clock -name shift_g$group -source [get_ports scan_clk] -edges [list $edge [expr {$edge + 1}] [expr {$edge + 10}]] [get_pins -hierarchical *g_group?$group?.u_pulse_gate*/GCLK]
}

# the sampled scan enable register is a rising-edge flop behind an inverter, so its clock pin rises at the scan_clk fall that ends group 4's pulse; it loads once in five cycles, as an assertion in the clock unit checks
create_generated_clock -name shift_load -source [get_ports scan_clk] -edges {10 11 20} [get_pins -hierarchical *sampled_scan_en_q*/CLK]

set_clock_uncertainty -setup 22.23 [get_clocks core_clk]
set_clock_uncertainty -setup 44.46 [get_clocks {axi_clk axi_aclk}]
set_clock_uncertainty -setup 60 [get_clocks scan_clk]
set_clock_uncertainty -setup 300 [get_clocks {shift_g* shift_load}]
set_clock_uncertainty -hold 8 [all_clocks]

# the tester runs either the core clocks or the test clocks, never both, and the group multiplexers choose between them
set_clock_groups -physically_exclusive -group [get_clocks {core_clk axi_clk axi_aclk}] -group [get_clocks {scan_clk shift_g* shift_load}]

# group clock multiplexers
foreach mux [get_cells -hierarchical *u_group_mux.u_mux] {
  set name [get_full_name $mux]
  # not every timer infers a gating check on an and-or cell, so the select must settle before the shift pulse rises
  set_data_check -rise_from [get_pins $name/B1] -to [get_pins $name/B2] -setup 0
  # select held past the fall of the shift pulse
  set_data_check -fall_from [get_pins $name/B1] -to [get_pins $name/B2] -hold 0
  # a data check is timed on one edge, so setup moves to the next rising edge of the shift pulse
  set_multicycle_path 1 -setup -through [get_pins $name/B2]
}

# Group 4's pulse falls on the scan_clk fall that changes the select, and a select that rises
# first gives group 4's clock a runt pulse. The data check pairs that change with the fall one
# frame earlier, so its hold edge moves up by one frame for this multiplexer alone. A timer that
# infers a gating check on the and-or cell would move that check too, so none is inferred here.
set group_four_select [get_pins -hierarchical *g_group?4?.u_group_mux.u_mux/B2]
if {[llength $group_four_select] != 1} {
  error "expected one select pin on group 4's clock multiplexer, found [llength $group_four_select]"
}
set_multicycle_path -1 -hold -through $group_four_select
set_disable_inferred_clock_gating $group_four_select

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

# scan chains, in capture against the core clock and in shift against their own group clock
set_input_delay {*}$core -max 50 [get_ports scan_in[*]]
set_input_delay {*}$core -min 0 [get_ports scan_in[*]]
set_output_delay {*}$core -max 100 [get_ports scan_out[*]]
set_output_delay {*}$core -min 0 [get_ports scan_out[*]]
foreach group {0 1 2 3 4} {
  set group_clock [at_mean_arrival shift_g$group]
  set first [expr {8 * $group}]
  set chain_inputs [get_ports [lmap chain {0 1 2 3 4 5 6 7} { format scan_in\[%d\] [expr {$first + $chain}] }]]
  set chain_outputs [get_ports [lmap chain {0 1 2 3 4 5 6 7} { format scan_out\[%d\] [expr {$first + $chain}] }]]
  set_input_delay {*}$group_clock -max 4000 -add_delay $chain_inputs
  set_input_delay {*}$group_clock -min 0 -add_delay $chain_inputs
  set_output_delay {*}$group_clock -max 4000 -add_delay $chain_outputs
  set_output_delay {*}$group_clock -min 0 -add_delay $chain_outputs
}

# functional ports in shift, held by the tester against the group 4 registers behind them, so that hold is repaired in both modes
set shift_inputs [get_ports {rec_valid[*] rec_data[*] rl_valid rl_data[*] fb_ready steer_req_valid steer_req_leaf[*] steer_req_entropy[*] steer_req_tag[*] axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set shift_outputs [get_ports {rec_credit[*] fb_valid fb_data[*] steer_req_ready steer_rsp_valid steer_rsp_path[*] steer_rsp_hit steer_rsp_tag[*] axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set top_group [at_mean_arrival shift_g4]
set_input_delay {*}$top_group -max 4000 -add_delay $shift_inputs
set_input_delay {*}$top_group -min 0 -add_delay $shift_inputs
set_output_delay {*}$top_group -max 4000 -add_delay $shift_outputs
set_output_delay {*}$top_group -min 0 -add_delay $shift_outputs

# scan enable, sampled in the clock unit
set_input_delay {*}[at_mean_arrival scan_clk] -max 4000 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 [get_ports scan_en]

# scan_en is sampled once in five scan_clk cycles, 9 ns into the frame, so setup counts five test clock cycles back from the load
set_multicycle_path 5 -setup -start -from [get_ports scan_en]
# hold stays at the load before, one frame earlier
set_multicycle_path 4 -hold -start -from [get_ports scan_en]

# test_mode is static, set before any clock runs, and left free here so that both modes are repaired
set_false_path -from [get_ports test_mode]

# rst_n is asynchronous, and one core period reaches the first synchronizer stage
set_max_delay 741 -ignore_clock_latency -from [get_ports rst_n]
# the reset synchronizer has no hold requirement on rst_n
set_false_path -hold -from [get_ports rst_n]

# axi_aresetn is asynchronous and synchronized on the core clock
set_max_delay 741 -ignore_clock_latency -from [get_ports axi_aresetn]
# the reset synchronizer has no hold requirement on axi_aresetn
set_false_path -hold -from [get_ports axi_aresetn]
