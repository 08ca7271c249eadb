# ABSTRACT OF THE ROUTED LEVEL
# Signal layers are blocked over the whole outline. On the supply layers above
# them only the straps are blocked, less the pieces that are supply pins, so
# that the chip sees where its own wires may cross. The pins are written as the
# database holds them.
read_db $::env(ABE_ODB)
set lef $::env(ABE_LEF)
set supply_layers {M8 M9}
write_abstract_lef -bloat_occupied_layers $lef.bloat

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SUPPLY PIN SHAPES BY LAYER
set pins [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend pins [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# STRAP PIECES OUTSIDE THE PINS
# A pin covers its strap's full width, so a strap splits along its length.
proc strap_pieces {strap pin_boxes} {
  lassign $strap x0 y0 x1 y1
  set vertical [expr {($y1 - $y0) > ($x1 - $x0)}]
  set cuts {}
  foreach pin $pin_boxes {
    lassign $pin px0 py0 px1 py1
    if {$px1 <= $x0 || $px0 >= $x1 || $py1 <= $y0 || $py0 >= $y1} {
      continue
    }
    lappend cuts [expr {$vertical ? [list $py0 $py1] : [list $px0 $px1]}]
  }
  set start [expr {$vertical ? $y0 : $x0}]
  set end [expr {$vertical ? $y1 : $x1}]
  set pieces {}
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut low high
    if {$low > $start} {
      lappend pieces [list $start $low]
    }
    set start [expr {max($start, $high)}]
  }
  if {$start < $end} {
    lappend pieces [list $start $end]
  }
  set rects {}
  foreach piece $pieces {
    lassign $piece low high
    lappend rects [expr {$vertical ? [list $x0 $low $x1 $high] : [list $low $y0 $high $y1]}]
  }
  return $rects
}

set obstructions [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        continue
      }
      set layer [[$sbox getTechLayer] getName]
      if {$layer ni $supply_layers} {
        continue
      }
      set strap [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      set pin_boxes [expr {[dict exists $pins $layer] ? [dict get $pins $layer] : {}}]
      foreach rect [strap_pieces $strap $pin_boxes] {
        dict lappend obstructions $layer $rect
      }
    }
  }
}

# OBSTRUCTIONS REWRITTEN
set input [open $lef.bloat r]
set text [read $input]
close $input
file delete $lef.bloat
foreach layer $supply_layers {
  if {![dict exists $obstructions $layer]} {
    utl::error FLW 940 "abstract: no $layer strap outside the pins"
  }
  set lines {}
  foreach rect [dict get $obstructions $layer] {
    lappend lines [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}[lmap value $rect {expr {double($value) / $dbu}}]]
  }
  set pattern "(\n    LAYER $layer ;\n)     RECT \[^\n\]*;\n"
  if {![regsub $pattern $text "\\1[join $lines \n]\n" text]} {
    utl::error FLW 941 "abstract: no whole-outline obstruction on $layer to replace"
  }
  puts [format "abstract: %s blocked by %d strap pieces" $layer [llength $lines]]
}
set output [open $lef w]
puts -nonewline $output $text
close $output
