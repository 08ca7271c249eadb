# SIZE FROM THE NETLIST
# The outline follows from the synthesized cell area, counted with each flop
# as the scan flop that replaces it after the floorplan.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_(ASAP7_75t_.*)$} $master_name -> drive suffix]} {
    return SDFHx${drive}_$suffix
  }
  return ""
}

proc snap {value grid} {
  expr {ceil($value / $grid - 1e-9) * $grid}
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.27

set cell_area 0.0
set macro_area 0.0
set tiles {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getName] eq "abe_tile"} {
    lappend tiles $inst
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.1f um2 with scan flops, macros %.1f um2, %d tiles" $cell_area $macro_area [llength $tiles]]

if {$::env(DESIGN_NAME) eq "abe_tile"} {
  # TILE
  # The core holds the cells at the planned utilization. Its height over its
  # width is fixed by the top, where four tiles and three channels span the die.
  set core_area [expr {$cell_area / $::env(ABE_TILE_UTILIZATION)}]
  set core_width [snap [expr {sqrt($core_area / $::env(ABE_TILE_ASPECT))}] 0.432]
  set core_height [snap [expr {$core_area / $core_width}] [expr {2 * $row_height}]]
  set margin_x 0.432
  set margin_y 0.54
  # Once the outline is frozen, the netlist no longer moves it, and the
  # figure above is only reported.
  if {[info exists ::env(ABE_TILE_OUTLINE)]} {
    puts [format "floorplan: the netlist asks for a core of %.3f x %.3f um" $core_width $core_height]
    lassign $::env(ABE_TILE_OUTLINE) frozen_width frozen_height
    set core_width [expr {$frozen_width - 2 * $margin_x}]
    set core_height [expr {$frozen_height - 2 * $margin_y}]
  }
  set die_width [expr {$core_width + 2 * $margin_x}]
  set die_height [expr {$core_height + 2 * $margin_y}]
  set ::env(DIE_AREA) "0 0 $die_width $die_height"
  set ::env(CORE_AREA) "$margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]"
} else {
  # TOP
  # Four tiles and three channels span the die, which is twice as wide as
  # tall. What the two tile rows leave of the height is the central band.
  set tile_master [[lindex $tiles 0] getMaster]
  set tile_width [expr {[$tile_master getWidth] / double($dbu)}]
  set tile_height [expr {[$tile_master getHeight] / double($dbu)}]
  set channel $::env(ABE_CHANNEL)
  set margin $::env(ABE_DIE_MARGIN)
  set die_width [snap [expr {4 * $tile_width + 3 * $channel + 2 * $margin}] 0.432]
  set die_height [snap [expr {$die_width / 2}] [expr {2 * $row_height}]]
  set band [expr {$die_height - 2 * $tile_height - 2 * $margin}]
  set core_top [expr {$margin + floor(($die_height - 2 * $margin) / (2 * $row_height)) * 2 * $row_height}]
  set ::env(DIE_AREA) "0 0 $die_width $die_height"
  set ::env(CORE_AREA) "$margin $margin [expr {$die_width - $margin}] $core_top"
  set free_area [expr {$die_width * $die_height - 8 * $tile_width * $tile_height}]
  puts [format "floorplan: band %.2f um, top utilization %.1f%% of the die less the tiles" \
    $band [expr {100 * ($cell_area + $macro_area) / $free_area}]]
}
puts "floorplan: die $::env(DIE_AREA), core $::env(CORE_AREA)"
