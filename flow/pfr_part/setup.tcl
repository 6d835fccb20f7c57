set design_name pfr_part
set netlist $::env(NETLIST)
set sdc_func $::env(SDC)
set block_lefs {}
set block_libs {SS {} TT {} FF {}}

# floorplan
set core_rows 666
set core_sites 3415
set bank_pattern {bank\D{0,3}(\d+)}
set bank_columns 4
set bank_channel_width 33.48
set bank_gap [expr {12 * $macro_track_pitch}]
set macro_halo 2.0
set min_row_width 1.08
set pin_layer M5
# stretches of the north edge in um from its middle, where the clock pin stands
set pin_regions {
  {rec_*}            -33.45 -6.70
  {cfg_* rst}        -6.70 -0.85
  {scan_* stat_*}    0.85 5.00
  {list_*}           5.00 36.75
}
set centre_pins {clk}

# abstract: windows in the pin layer's obstruction, so that the top reaches the pins
set pin_window_margin 0.1
set pin_window_depth 0.3

# power grid
set supply_pin_layer M6
set rail_width 0.018
set strap_m5 {0.12 0.072 2.16 1.08}
set strap_m6 {0.288 0.096 4.32 2.16}

# routing
set signal_layers M2-M6
set clock_layers M4-M6
set route_adjustments {M2-M3 0.3 M4-M6 0.2}

# placement
set place_density 0.62

# spare cells, about 1% of the placed cell area
set spare_pitch {25 25}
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
set clock_balance_protected {^$}
set skew_clocks {core_clk}

# repair margins; hold keeps room for flat timing across the hierarchy
set setup_margin 5
set hold_margin 6

# scan
set scan_enable_source {port scan_en}
set scan_exclude_patterns {}
set scan_chains 8
set scan_group {N, in u_partN}
set scan_first_port 0
