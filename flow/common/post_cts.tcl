# SCAN ORDER
if {[info exists ::env(ABE_SCAN_RESTITCH)] && $::env(ABE_SCAN_RESTITCH)} {
  source [file join [file dirname [info script]] scan_restitch.tcl]
}

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival, which the sign-off helper
# finds only once the tree is built, so the constraints are read again here
# and the timing repaired against them.
set ::clock_tree_built 1
read_sdc $::env(ABE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement

set stage 4_cts
source [file join [file dirname [info script]] timing_report.tcl]
