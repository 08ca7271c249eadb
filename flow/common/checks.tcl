# PLACEMENT CHECKS
# The stage fails on an unconstrained endpoint, an illegal macro or an
# unconnected supply. Constraints that match nothing are caught in the logs.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults 0

# UNCONSTRAINED ENDPOINTS
# The spare flops' clock pins are tied low by design, so they may stand in
# the list of unclocked register pins, and only there. Every line is read:
# a pin of another cell or under another warning is a fault, and so is a
# line of any other form.
with_output_to_variable report { check_setup -verbose -unconstrained_endpoints -no_clock }
puts $report
set spare_pins 0
set other_pins 0
set unread 0
set warning ""
foreach line [split $report "\n"] {
  if {[string trim $line] eq ""} continue
  if {[regexp {^Warning: There (is|are) \d+ (.*)$} $line -> verb warning]} continue
  if {[regexp {^\s+(\S+)$} $line -> pin]} {
    if {[regexp {^spare_i\d+_sdfh\d+/CLK$} $pin] && [string match "unclocked register/latch pin*" $warning]} {
      incr spare_pins
    } else {
      incr other_pins
    }
    continue
  }
  puts "checks: unread line of the constraint check: $line"
  incr unread
}
if {$other_pins > 0 || $unread > 0} {
  puts "checks: unconstrained or unclocked endpoints: $other_pins pins outside the spare flops' clocks, $unread unread lines"
  incr faults
}
puts "checks: $spare_pins unclocked clock pins of spare flops left out"

# STANDARD CELLS
if {[catch {check_placement -verbose} message]} {
  puts "checks: placement is not legal: $message"
  incr faults
}

# MACROS
set allowed {R0 MX MY}
set die [$block getDieArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "checks: macro $name is [$inst getPlacementStatus], not fixed"
    incr faults
  }
  set orient_allowed $allowed
  if {[[$inst getMaster] getName] eq "abe_tile"} {
    # A tile in the south-east stands mirrored in both axes.
    lappend orient_allowed R180
  }
  if {[$inst getOrient] ni $orient_allowed} {
    puts "checks: macro $name stands [$inst getOrient]"
    incr faults
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    puts "checks: macro $name leaves the die"
    incr faults
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    puts "checks: macro $name is off the manufacturing grid"
    incr faults
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "checks: macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
      incr faults
    }
  }
}

# SUPPLIES
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      if {$loose < 20} {
        puts "checks: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
      }
      incr loose
    }
  }
}
if {$loose > 0} {
  puts "checks: $loose supply pins unconnected"
  incr faults
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "checks: grid of $net: $message"
    incr faults
  }
}

if {$faults > 0} {
  utl::error FLW 910 "placement checks found $faults faults"
}
puts "checks: placement, macros, supplies and constraints clean"

# TIMING AT PLACEMENT
set report_file $::env(REPORTS_DIR)/3_place_timing.rpt
with_output_to_variable summary {
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
}
puts $summary
set stream [open $report_file w]
puts $stream $summary
close $stream
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 >> $report_file
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report_file
