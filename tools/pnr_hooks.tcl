# commands of laypnr's own, which the flow calls only where they are defined

# failing paths grouped by register, with their shares of logic, wire and skew
proc report_by_register {report} {
  report_failing_paths >> $report
}

# bound on the skew that the tree builder may spend on timing
proc clock_tree_bounds {skew} {
  # register clock pins sharp enough for the 60 ps clock slew limit at TT, judged at SS
  return [list -max_skew $skew -max_sink_slew 55]
}

# Repair on extracted routes: each round extracts, repairs, routes again and is
# undone if it lost. The router's own antenna cure runs with it.
proc repair_on_routes {setup_margin hold_margin} {
  global rcx_rules
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rcx_rules]
}
