# commands of laypnr's own, which the flow calls only where they are defined

# failing paths grouped by register, with their shares of logic, wire and skew
proc report_by_register {report} {
  report_failing_paths >> $report
}

# bound on the skew that the tree builder may spend on timing
proc clock_tree_bounds {skew} {
  return [list -max_skew $skew]
}
