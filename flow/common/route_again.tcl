# SECOND DETAILED ROUTE
# The router stops once its count of violations no longer falls. A second
# call starts from the wires of the first and cleared 13 of 86 on the first
# routed top, so it runs whenever violations are left.
upvar #0 all_args route_args
set report $::env(REPORTS_DIR)/5_route_drc.rpt
set violations 0
if {[file exists $report]} {
  set file [open $report]
  set violations [regexp -all -line {^violation type} [read $file]]
  close $file
}
puts "route again: $violations violations after the first call"
if {$violations > 0} {
  detailed_route {*}$route_args
}

# REPAIR ON THE ROUTED WIRES
# The last timing repair runs on global-route estimates, which read up to
# 23.5 ps more hold slack at FF than sign-off (record top-timing-trace). The
# routed layout is extracted and repaired once more, and the router mends
# only the nets that the repair changed. Each end keeps 5 ps for the
# difference between this extraction and sign-off's.
repair_routed_timing -setup_margin 5 -hold_margin 5 \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] -route_args $route_args
