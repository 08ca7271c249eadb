# SPARE-CELL ISLANDS
# Runs after the scan stitch, so that no spare joins a chain. The flops and
# the clock gate stay free of dont_touch until the tree is built, since the
# tree builder has stopped on a dont_touch flop; their clock pins are tied,
# so nothing times or buffers them meanwhile.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set ::spare_prefix spare_

# MIX
set mix_file [file join [file dirname [info script]] spare_mix.tsv]
set stream [open $mix_file r]
set ::spare_mix {}
foreach line [split [read $stream] "\n"] {
  if {$line eq "" || [string match "#*" $line] || [string match "role*" $line]} continue
  lassign [split $line "\t"] role master tie
  if {[$db findMaster $master] eq "NULL"} {
    utl::error FLW 940 "spares: no master $master for role $role"
  }
  lappend ::spare_mix [list $role $master $tie]
}
close $stream

# AREA TO COVER
set core [$block getCoreArea]
set x0 [$core xMin]
set x1 [$core xMax]
set y0 [$core yMin]
set y1 [$core yMax]
set macros {}
set tiles_below {}
set tiles_above {}
set mid [expr {($y0 + $y1) / 2}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[[$inst getMaster] getName] eq "abe_tile"} {
    if {[$box yMax] <= $mid} { lappend tiles_below [$box yMax] } else { lappend tiles_above [$box yMin] }
  }
}
if {[llength $tiles_below] > 0 && [llength $tiles_above] > 0} {
  set y0 [tcl::mathfunc::max {*}$tiles_below]
  set y1 [tcl::mathfunc::min {*}$tiles_above]
}
puts [format "spares: area %.2f %.2f to %.2f %.2f um" [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
  [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]

# FREE ROWS, BLOCKAGES AND MACRO HALOS
# Row pieces of one height are merged, so that a box is free where one piece
# spans it.
set row_pieces [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_pieces [$box yMin] [list [$box xMin] [$box xMax]]
}
set ::spare_rows [dict create]
dict for {y pieces} $row_pieces {
  set merged {}
  foreach piece [lsort -integer -index 0 $pieces] {
    lassign $piece a b
    if {[llength $merged] > 0 && $a <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $b)}]
    } else {
      lappend merged [list $a $b]
    }
  }
  dict set ::spare_rows $y $merged
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halo [expr {round(1.0 * $dbu)}]
set ::spare_keepout {}
foreach box $macros {
  lassign $box a b c d
  lappend ::spare_keepout [list [expr {$a - $halo}] [expr {$b - $halo}] [expr {$c + $halo}] [expr {$d + $halo}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend ::spare_keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# The keep-out box of an island: room for detailed placement to legalize its
# cells among the logic, in whole rows.
set ::spare_box_w [expr {round($::env(ABE_SPARE_BOX_WIDTH) * $dbu)}]
set ::spare_box_rows $::env(ABE_SPARE_BOX_ROWS)

proc spare_box_free {cx cy row_height x0 y0 x1 y1} {
  set w $::spare_box_w
  set bx0 [expr {$cx - $w / 2}]
  set bx1 [expr {$cx + $w / 2}]
  set by0 [expr {$cy - ($::spare_box_rows / 2) * $row_height}]
  set by1 [expr {$by0 + $::spare_box_rows * $row_height}]
  if {$bx0 < $x0 || $bx1 > $x1 || $by0 < $y0 || $by1 > $y1} { return 0 }
  for {set y $by0} {$y < $by1} {incr y $row_height} {
    if {![dict exists $::spare_rows $y]} { return 0 }
    set spanned 0
    foreach piece [dict get $::spare_rows $y] {
      lassign $piece a b
      if {$a <= $bx0 && $b >= $bx1} { set spanned 1; break }
    }
    if {!$spanned} { return 0 }
  }
  foreach box $::spare_keepout {
    lassign $box a b c d
    if {$a < $bx1 && $c > $bx0 && $b < $by1 && $d > $by0} { return 0 }
  }
  return 1
}

# ISLAND SITES
# Each island goes to its field's centre or, where a macro, its halo, a
# blockage or the end of the rows lies there, to the nearest point within
# ABE_SPARE_SHIFT um whose keep-out box is free. A field without one gets no
# island, and the count must equal ABE_SPARE_ISLANDS.
set columns $::env(ABE_SPARE_COLUMNS)
set rows $::env(ABE_SPARE_ROWS)
set shift [expr {round($::env(ABE_SPARE_SHIFT) * $dbu)}]
set site_w [[[lindex [$block getRows] 0] getSite] getWidth]
set step_x [expr {$site_w * 10}]
set candidates {}
for {set dy [expr {-$shift / $row_height}]} {$dy <= $shift / $row_height} {incr dy 2} {
  for {set dx [expr {-$shift / $step_x}]} {$dx <= $shift / $step_x} {incr dx} {
    set ox [expr {$dx * $step_x}]
    set oy [expr {$dy * $row_height}]
    set dist [expr {hypot($ox, $oy)}]
    if {$dist <= $shift} { lappend candidates [list $dist $ox $oy] }
  }
}
set candidates [lsort -real -index 0 $candidates]

set field_w [expr {double($x1 - $x0) / $columns}]
set field_h [expr {double($y1 - $y0) / $rows}]
set sites {}
set dropped {}
for {set j 0} {$j < $rows} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set gx [expr {round($x0 + ($i + 0.5) * $field_w)}]
    set gy [expr {round($y0 + ($j + 0.5) * $field_h)}]
    # Centres sit on a row edge and a site.
    set gy [expr {$y0 + round(double($gy - $y0) / $row_height) * $row_height}]
    set gx [expr {$x0 + round(double($gx - $x0) / $site_w) * $site_w}]
    set found 0
    foreach candidate $candidates {
      lassign $candidate dist ox oy
      set cx [expr {$gx + $ox}]
      set cy [expr {$gy + $oy}]
      if {[spare_box_free $cx $cy $row_height $x0 $y0 $x1 $y1]} {
        lappend sites [list $i $j $gx $gy $cx $cy]
        set found 1
        break
      }
    }
    if {!$found} { lappend dropped "$i,$j" }
  }
}
puts "spares: [llength $sites] islands on a $columns x $rows grid, fields [format %.1f [expr {$field_w / $dbu}]] x [format %.1f [expr {$field_h / $dbu}]] um; fields without an island: [expr {[llength $dropped] ? $dropped : {none}}]"
if {[llength $sites] != $::env(ABE_SPARE_ISLANDS)} {
  utl::error FLW 941 "spares: [llength $sites] islands, the plan holds $::env(ABE_SPARE_ISLANDS)"
}

# CELLS
# An island's cells are laid in four rows from the centre, the widest first,
# each into the row that is shortest so far; detailed placement then
# legalizes them among the logic nearby.
set plan_file $::env(RESULTS_DIR)/spares_plan.tsv
set plan [open $plan_file w]
puts $plan "# Spare cells as inserted after global placement by flow/common/spare_cells.tcl: island, grid field, field centre and island centre in um, instance, master, tie net of its inputs."
puts $plan "island\tcolumn\trow\tfield_x\tfield_y\tcentre_x\tcentre_y\tinstance\tmaster\ttie_net"
set order {}
foreach entry $::spare_mix {
  lassign $entry role master tie
  lappend order [list [[$db findMaster $master] getWidth] $role $master $tie]
}
set order [lsort -integer -decreasing -index 0 $order]
set created 0
set number 0
set touch_none {}
set tie_nets {}
foreach site $sites {
  lassign $site i j gx gy cx cy
  set island [format "i%02d" $number]
  incr number
  set stem "$::spare_prefix${island}_"
  # Tie cells and their nets first.
  set nets [dict create]
  foreach entry $::spare_mix {
    lassign $entry role master tie
    if {$tie ne "-"} continue
    set net [odb::dbNet_create $block "${stem}${role}_net"]
    dict set nets $role $net
  }
  set widths {0 0 0 0}
  foreach entry $order {
    lassign $entry width role master tie
    set inst [odb::dbInst_create $block [$db findMaster $master] "${stem}$role"]
    if {$inst eq "NULL"} {
      utl::error FLW 942 "spares: ${stem}$role not created"
    }
    set row [lsearch -exact $widths [tcl::mathfunc::min {*}$widths]]
    set x [expr {$cx - $::spare_box_w / 4 + [lindex $widths $row]}]
    set x [expr {$x - ($x - $x0) % $site_w}]
    set y [expr {$cy + ($row - 2) * $row_height}]
    lset widths $row [expr {[lindex $widths $row] + $width}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      if {$tie eq "-"} {
        if {[$iterm isOutputSignal]} { $iterm connect [dict get $nets $role] }
      } elseif {[$iterm isInputSignal]} {
        $iterm connect [dict get $nets $tie]
      }
    }
    if {![regexp {^(SDFH|ICG)} $master]} {
      lappend touch_none $inst
    }
    set tie_net [expr {$tie eq "-" ? "${stem}${role}_net" : "${stem}${tie}_net"}]
    puts $plan [format "%s\t%d\t%d\t%.3f\t%.3f\t%.3f\t%.3f\t%s\t%s\t%s" $island $i $j \
      [expr {double($gx) / $dbu}] [expr {double($gy) / $dbu}] [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}] \
      "${stem}$role" $master $tie_net]
    incr created
  }
  lappend tie_nets {*}[dict values $nets]
}
close $plan
# dont_touch is set once every pin is connected, since a dont_touch net or
# cell takes no new connection.
foreach inst $touch_none { $inst setDoNotTouch 1 }
foreach net $tie_nets { $net setDoNotTouch 1 }
global_connect
puts "spares: $created cells in [llength $sites] islands, plan in $plan_file"
