# OUTPUT BUFFERS THAT SERVE NO LOAD
# Placement buffers every port. Where an output's buffer is the only load of
# an inverter or a buffer, that cell meets the port directly and is sized by
# repair for the port's load, as a port buffer would be. Inputs keep their
# buffers, since sign-off asks for a buffer or pad at every input that
# switches, and no cell ahead of the register would stand in for it.
set block [ord::get_db_block]
set redundant {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^output\d+$} $name]} continue
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set in_net [[$inst findITerm A] getNet]
  if {$in_net eq "NULL" || [llength [$in_net getBTerms]] != 0} continue
  set terms [$in_net getITerms]
  if {[llength $terms] != 2} continue
  set driver [lindex $terms [expr {[lindex $terms 0] eq [$inst findITerm A] ? 1 : 0}]]
  if {![$driver isOutputSignal]} continue
  if {![regexp {^(INV|BUF)} [[[$driver getInst] getMaster] getName]]} continue
  lappend redundant $name
}

# An empty or unmatched list would strip every buffer, so the count is held.
set before [llength [$block getInsts]]
if {[llength $redundant] > 0} {
  remove_buffers {*}$redundant
}
if {[llength [$block getInsts]] != $before - [llength $redundant]} {
  utl::error FLW 920 "port buffers: [expr {$before - [llength [$block getInsts]]}] cells removed, [llength $redundant] meant"
}
puts "port buffers: [llength $redundant] output buffers removed"
