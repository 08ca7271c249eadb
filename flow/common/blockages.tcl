# PLACEMENT BLOCKAGES
# The channels between tiles and the die margins beside the band are narrower
# than 14 um, where rows beside a macro get no taps, so they carry routing
# only. So do gaps under 6 um between two macros, which hold no useful row.
# The memory pin channels keep too few rows for taps once the halos are
# taken, so they carry routing only.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set narrow [expr {round(14.0 * $dbu)}]
set sliver [expr {round(6.0 * $dbu)}]

set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$inst getMaster] getName]]
  }
}

set blockage_count 0
foreach a $boxes {
  lassign $a ax0 ay0 ax1 ay1 a_master

  # GAP TO THE EAST
  set east [$core xMax]
  set neighbour ""
  foreach b $boxes {
    lassign $b bx0 by0 bx1 by1 b_master
    if {$by0 >= $ay1 || $by1 <= $ay0 || $bx0 < $ax1} continue
    if {$bx0 < $east} {
      set east $bx0
      set neighbour $b
    }
  }
  set gap [expr {$east - $ax1}]
  set blocked 0
  if {$neighbour eq ""} {
    set blocked [expr {$gap < $narrow}]
    set bottom $ay0
    set top $ay1
  } else {
    lassign $neighbour bx0 by0 bx1 by1 b_master
    set both_tiles [expr {$a_master eq "abe_tile" && $b_master eq "abe_tile"}]
    set blocked [expr {($both_tiles && $gap < $narrow) || $gap < $sliver}]
    set bottom [expr {max($ay0, $by0)}]
    set top [expr {min($ay1, $by1)}]
  }
  if {$blocked && $gap > 0} {
    odb::dbBlockage_create $block $ax1 $bottom $east $top
    incr blockage_count
  }

  # GAP TO THE WEST EDGE
  set west [$core xMin]
  foreach b $boxes {
    lassign $b bx0 by0 bx1 by1
    if {$by0 >= $ay1 || $by1 <= $ay0 || $bx1 > $ax0} continue
    set west [expr {max($west, $bx1)}]
  }
  if {$west == [$core xMin] && $ax0 - $west > 0 && $ax0 - $west < $narrow} {
    odb::dbBlockage_create $block $west $ay0 $ax0 $ay1
    incr blockage_count
  }
}
puts "blockages: $blockage_count placement blockages in channels and margins"
