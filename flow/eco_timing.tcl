proc hold_endpoints { corner margin } {
  set pins {}
  foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $margin \
      -group_path_count 100000 -endpoint_path_count 1] {
    lappend pins [get_full_name [$path pin]]
  }
  return [lsort -unique $pins]
}

proc report_eco { stage } {
  foreach corner $::env(CORNERS) {
    puts [format "eco %s %s: worst hold slack %.1f ps, %d hold endpoints below 0" $stage $corner \
      [sta::worst_slack -min -corner $corner] [llength [hold_endpoints $corner 0]]]
  }
  puts [format "eco %s: %d slew and %d capacitance violations, worst slew slack %.1f ps" $stage \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_slew_check_slack]]
}
