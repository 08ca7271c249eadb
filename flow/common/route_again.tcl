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

# TEST MODE TREE
# Under the functional case analysis the nets behind test_mode are constant,
# so the repair below would size their buffers for nothing. On the first
# gated top it took them down to HB1xp67, and sign-off, which judges slew in
# every mode, read 0.437 ns against 0.32 ns. The tree's buffers and nets keep
# what the repair at global route gave them.
set block [ord::get_db_block]
set test_nets [list [[$block findBTerm test_mode] getNet]]
set test_cells {}
for {set index 0} {$index < [llength $test_nets]} {incr index} {
  foreach iterm [[lindex $test_nets $index] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
    lappend test_cells [$inst getName]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend test_nets [$output getNet]
      }
    }
  }
}
set test_net_names [lmap net $test_nets { $net getName }]
puts "route again: test_mode tree of [llength $test_cells] buffers kept"
set_dont_touch [get_cells $test_cells]
set_dont_touch [get_nets $test_net_names]

# REPAIR ON THE ROUTED WIRES
# The last timing repair runs on global-route estimates, which read up to
# 23.5 ps more hold slack at FF than sign-off (record top-timing-trace). The
# routed layout is extracted and repaired once more, and the router mends
# only the nets that the repair changed. Each end keeps 5 ps for the
# difference between this extraction and sign-off's. The command is the
# layout tool's own, so it stands in the tools' folder.
source $::env(ABE_ROUTED_REPAIR_TCL)
source [file join [file dirname [info script]] vt_swap.tcl]

unset_dont_touch [get_cells $test_cells]
unset_dont_touch [get_nets $test_net_names]
