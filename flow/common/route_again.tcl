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
