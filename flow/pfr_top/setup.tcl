set design_name pfr_top
set netlist $::env(NETLIST)
set sdc_func $::env(SDC)
set partition_master pfr_part
set block_lefs [list $::env(PARTITION_DIR)/pfr_part.lef]
set block_libs [dict create]
foreach corner {SS TT FF} {
  dict set block_libs $corner [list $::env(PARTITION_DIR)/pfr_part.$corner.lib]
}

# floorplan
set core_margin 2.16
set west_band_width 9.018
set channel_width 11.88
set partition_halo 1.08
set east_band_width 52.92
set keepout_size 50.0
set south_region_height 60.48
set north_region_height 60.48
set starting_utilization 0.64
set macro_halo 2.0
set keepout_gap 2.16
set min_row_width 1.08
set list_store_macros {u_list_store.*}
set queue_macros {u_feedback.*}
set clock_unit_cells {u_clock.*}
set clock_unit_reach 2.0
set clock_unit_height 2.7

# pins by edge
set horizontal_pin_layers {M4 M6}
set vertical_pin_layers {M5}
set rec_pins {rec_*}
set list_pins {rl_*}
set feedback_pins {fb_*}
set steer_pins {steer_*}
set axi_pins {axi_*}
set axi_reach 40.0
set own_scan_reach 20.0
set clock_pins {clk rst_n scan_clk test_mode scan_en}
set scan_reach 40.0

# power grid
set supply_pin_layer M9
set rail_width 0.018
set strap_m5 {0.12 0.072 4.32 1.08}
set strap_m6 {0.288 0.096 4.32 2.16}
set strap_m7 {0.544 0.192 10.8 2.7}
set strap_m7_partitions {0.288 0.192 5.4 2.7}
set mesh_width 2.0
set mesh_spacing 1.0
set bump_pitch 50.0
set bump_pad 16.0

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set route_adjustments {M2-M7 0.1}

# Placement density: at 0.80 the lanes and their repair buffers crowded the channel
# crossing, and detailed routing left 45 violations there.
set place_density 0.70

# spare cells, about 1% of the placed cell area
set spare_pitch {70 70}
set spare_min_row_length 20

# clock tree, out of the 120 ps that the core clock may spread across the hierarchy
set clock_skew 40
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set macro_clock_buffer BUFx8_ASAP7_75t_SL

# Clock tree balancing: macro clock buffers later than the registers are fed from higher in
# the tree, and early branches are slowed by flavour on the extracted routes, toward the latest
# register less the margin and within a clock slew at the registers that keeps the 60 ps limit.
# The skew of the named clocks is reported with each stage.
set balance_clock core_clk
set clock_balance_margin 2
set clock_balance_slew 50
set clock_balance_protected {^pfr_part$}
set skew_clocks {shift_g4}
set forwarded_clock_port axi_aclk
set port_buffer BUFx4_ASAP7_75t_SL

# repair margins; hold keeps room for flat timing across the hierarchy
set setup_margin 5
set hold_margin 15

# The partitions' scan inputs need about 95 ps of hold at their pins, and their port paths
# lost up to 15 ps between the repair's estimate and the routed extraction. The shift
# sessions therefore read those inputs 15 ps early, so that their paths alone are repaired
# with 15 ps more than the margin; a larger margin on every shift path had doubled the
# hold buffers.
set partition_scan_groups {0 1 2 3}
set partition_scan_hold_extra 15
proc hold_session_constraints {sdc} {
  if {![string match *shift* [file tail $sdc]]} return
  foreach group $::partition_scan_groups {
    set first [expr {8 * $group}]
    set ports [get_ports [lmap chain {0 1 2 3 4 5 6 7} { format scan_in\[%d\] [expr {$first + $chain}] }]]
    set_input_delay {*}[at_mean_arrival shift_g$group] -min [expr {-$::partition_scan_hold_extra}] $ports
  }
  puts "hold session: scan inputs of groups $::partition_scan_groups read $::partition_scan_hold_extra ps early"
}

# Sign-off's extraction reads more wire capacitance than the flow's, and took
# 24.9 ps from the input path of scan_in[16] into u_part2 (launch tree and data
# about 870 ps). The slow-corner session after the hold buffers aims for this.
set slow_recovery_margin 35

# scan
set scan_enable_source {pin scan_en pfr_part}
# out of the chains: the stagger ring and its load enable on the test clock,
# the sampled scan enable and the first stages of the reset synchronizers
set scan_exclude_patterns {
  u_clock.ring_q* u_clock.load_enable_q*
  u_clock.sampled_scan_en_q*
  u_clock.u_core_reset_sync.stage1* u_clock.u_axi_reset_sync.stage1*
}
set scan_chains 8
set scan_group 4
set scan_first_port 32
