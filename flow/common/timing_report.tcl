# TIMING BY CORNER
# Sourced by the hooks after the tree, with stage set to the stage's name.
set ::clock_tree_built 1
if {[info commands mean_clock_arrival] eq ""} {
  source /opt/signoff/sdc.tcl
}
set corners [lmap scene [sta::scenes] { $scene name }]
set lines {}
foreach corner $corners {
  foreach {side check} {max setup min hold} {
    # The search gives one path for each path group, in the order of the
    # groups, so the paths are sorted to take the worst of all groups.
    set path [lindex [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack] 0]
    lappend lines [format "%-5s %-6s worst slack %8.1f" $corner $check [sta::time_sta_ui [$path slack]]]
  }
}
foreach corner $corners {
  lappend lines [format "%-5s mean clock arrival %.1f" $corner [mean_clock_arrival core_clk $corner]]
}
with_output_to_variable totals {
  report_tns -max -digits 1
  report_tns -min -digits 1
}
lappend lines $totals
puts [join $lines \n]

# DETAIL
with_output_to_variable detail {
  report_clock_latency -digits 1
  report_clock_skew -digits 1
  report_clock_skew -hold -digits 1
  report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1
  report_checks -path_delay min -group_path_count 5 -digits 1
}
set stream [open $::env(REPORTS_DIR)/${stage}_timing.rpt w]
puts $stream [join $lines \n]
puts $stream $detail
close $stream
