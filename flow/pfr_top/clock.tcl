# one tree from each group multiplexer at the crossing
set_wire_rc -clock -layer M5
set tree_bounds {}
if {[llength [info procs clock_tree_bounds]] > 0} {
  set tree_bounds [clock_tree_bounds $clock_skew]
}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -apply_ndr none {*}$tree_bounds
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin 6
detailed_placement
check_placement
