# One tree for each group multiplexer at the crossing. The partitions' clock pins are sinks
# with the insertion delay of their timing view, so the top's registers balance against them.
set_wire_rc -clock -layer M5
set detached [detach_macro_clocks]
set forwarded [detach_clock_port $forwarded_clock_port]
set tree_bounds {}
if {[llength [info procs clock_tree_bounds]] > 0} {
  set tree_bounds [clock_tree_bounds $clock_skew]
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -apply_ndr none {*}$tree_bounds
hang_macro_clocks $detached
estimate_parasitics -placement
advance_late_macro_clocks $balance_clock $clock_balance_margin
hang_clock_port $forwarded $port_buffer

# port budgets move with the tree, so the constraints are read again before repair
read_tree_constraints $sdc_func
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
