# flat timing across the hierarchy: the top's routed netlist with all four
# partitions as their own routed netlists and parasitics, one mode and corner
# a session; env: MODE (func, shift), CORNER (SS, FF), REPORT
source [file join [file dirname [info script]] .. flow kit.tcl]

set root [file normalize [file join [file dirname [info script]] ..]]
set mode $::env(MODE)
set corner $::env(CORNER)
set report $::env(REPORT)

foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_verilog $root/build/pfr_part/final.v
read_verilog $root/build/pfr_top/final.v
link_design pfr_top

# parasitics of each copy of the partition under its instance
read_spef $root/build/pfr_top/final.spef
foreach instance [get_cells u_part*] {
  read_spef -path [get_full_name $instance] $root/build/pfr_part/final.spef
}

set ::clock_tree_built 1
read_sdc $root/constraints/pfr_top_$mode.sdc
set_propagated_clock [all_clocks]

# on-chip variation, as sign-off times it
set_timing_derate -early 0.95
set_timing_derate -late 1.05

set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_total [total_negative_slack -max]
set hold_total [total_negative_slack -min]

# group 4's select against its own pulse, which also clocks the top
if {$mode eq "shift"} {
  set select [get_pins -hierarchical *g_group?4?.u_group_mux.u_mux/B2]
  if {[llength $select] != 1} {
    error "expected one select pin on group 4's clock multiplexer, found [llength $select]"
  }
  set select_hold [get_property $select slack_min]
}

set out [open $report w]
puts $out "flat $mode $corner setup_wns_ps [format %.1f $setup] setup_tns_ps [format %.1f $setup_total] hold_wns_ps [format %.1f $hold] hold_tns_ps [format %.1f $hold_total]"
close $out

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
report_clock_skew -setup >> $report
report_clock_skew -hold >> $report
foreach clock [all_clocks] {
  report_clock_latency -clock $clock >> $report
}
report_check_types -violators >> $report

if {$mode eq "shift"} {
  set out [open $report a]
  puts $out "\ngroup 4 select hold_ps [format %.1f $select_hold]"
  close $out
  report_checks -to $select -path_delay min -format full_clock_expanded >> $report
  report_checks -to $select -path_delay max -format full_clock_expanded >> $report
  puts "flat $mode $corner group 4 select hold [format %.1f $select_hold] ps"
}
