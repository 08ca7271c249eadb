# BUMP PINS
# The supply pins become the pieces of the M9 straps under each bump pad, so
# that sign-off and the abstract feed each rail at its bumps alone. The grid
# measures its offset to the centre of the first strap, a VSS strap, so each
# bump row and column stands half a strap pitch further on, over the centre
# of its M8 or M9 pair.
set bump_pitch 50.0
set pad_size 16.0
set pair_centre [expr {(2.0 + 1.125) / 2}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m9 [[ord::get_db_tech] findLayer M9]
set die [$block getDieArea]
set first_x [expr {$::env(ABE_DIE_MARGIN) + $::env(ABE_BUMP_OFFSET_X) + $pair_centre}]
set first_y [expr {$::env(ABE_DIE_MARGIN) + $::env(ABE_BUMP_OFFSET_Y) + $pair_centre}]
set half_pad [expr {round($pad_size * $dbu / 2)}]

# M9 STRAPS BY NET
set straps [dict create VDD {} VSS {}]
foreach name {VDD VSS} {
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9} {
        dict lappend straps $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {[llength [dict get $straps $name]] == 0} {
    utl::error FLW 930 "bump pins: $name has no M9 strap"
  }
}

# OLD PINS
foreach name {VDD VSS} {
  foreach term [[$block findNet $name] getBTerms] {
    foreach pin [$term getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}

# ONE PIN A BUMP
# VDD takes the bumps whose row and column add up to an even number. A pad
# takes only the straps that lie across its whole width, so that a strap it
# covers in part adds no feed.
set counts [dict create VDD 0 VSS 0]
set shapes [dict create VDD 0 VSS 0]
for {set row 0} {1} {incr row} {
  set centre_y [expr {round(($first_y + $row * $bump_pitch) * $dbu)}]
  if {$centre_y + $half_pad > [$die yMax]} {
    break
  }
  for {set column 0} {1} {incr column} {
    set centre_x [expr {round(($first_x + $column * $bump_pitch) * $dbu)}]
    if {$centre_x + $half_pad > [$die xMax]} {
      break
    }
    set name [expr {($row + $column) % 2 == 0 ? "VDD" : "VSS"}]
    set left [expr {$centre_x - $half_pad}]
    set right [expr {$centre_x + $half_pad}]
    set bottom [expr {$centre_y - $half_pad}]
    set top [expr {$centre_y + $half_pad}]
    set pieces {}
    foreach strap [dict get $straps $name] {
      lassign $strap x0 y0 x1 y1
      if {$x0 >= $left && $x1 <= $right && $y0 <= $bottom && $y1 >= $top} {
        lappend pieces [list $x0 $bottom $x1 $top]
      }
    }
    set where [format "(%.3f, %.3f)" [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}]]
    if {[llength $pieces] == 0} {
      utl::error FLW 931 "bump pins: no $name strap lies under the pad at $where"
    }

    set pin [odb::dbBPin_create [lindex [[$block findNet $name] getBTerms] 0]]
    foreach piece $pieces {
      odb::dbBox_create $pin $m9 {*}$piece
    }
    $pin setPlacementStatus FIRM
    dict incr counts $name
    dict incr shapes $name [llength $pieces]
    puts "bump pins: $name bump at $where, [llength $pieces] strap pieces"
  }
}

foreach name {VDD VSS} {
  puts [format "bump pins: %s has %d bumps and %d pin shapes on M9, pads of %.1f um at %.1f um pitch" \
    $name [dict get $counts $name] [dict get $shapes $name] $pad_size $bump_pitch]
}
