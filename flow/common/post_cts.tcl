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
# A level may aim its repair after the tree at a setup margin of its own.
if {[info exists ::env(ABE_CTS_SETUP_MARGIN)]} {
  repair_timing_helper -setup_margin $::env(ABE_CTS_SETUP_MARGIN)
} else {
  repair_timing_helper
}
detailed_placement
estimate_parasitics -placement

# SPARES
# The tree is built, so the spare flops and clock gates now take dont_touch
# as the other spares did at insertion.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch 1 }
}

set stage 4_cts
source [file join [file dirname [info script]] timing_report.tcl]
