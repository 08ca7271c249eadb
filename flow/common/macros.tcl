# MACRO PLACEMENT
# Tiles stand in two rows of four. Tile t is in column t mod 4, counted from
# the west, and in the north row for t below 4. North tiles stand R0 and south
# tiles MX, mirrored again in the eastern columns, so every tile's pin edge
# faces the central band.
#
# In the band, each tile's Q/dO and dQ macros stand side by side with their
# pin edges facing a shared channel, north tiles' macros in the north half and
# south tiles' in the south half. No macro is rotated, since all fakeram pins
# lie on M4 along one edge.
#
# The memory rows stand off the tiles' pin edges by a gap with rows of its
# own, where the tile pins leave and get their buffers. With the macros
# against the pin edge, those pins could leave only over the macros. The south channel is the wider, since the fakeram's read data pins
# lie at the south end of its pin edge and the south row's read data all
# leaves into it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set margin $::env(ABE_DIE_MARGIN)
set channel $::env(ABE_CHANNEL)
set pin_channel $::env(ABE_PIN_CHANNEL)
set block_channel $::env(ABE_BLOCK_CHANNEL)
set band_gap $::env(ABE_BAND_GAP)
set north_gap $::env(ABE_TILE_GAP_NORTH)
set south_gap $::env(ABE_TILE_GAP_SOUTH)

proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-9) * $grid}
}

proc index_of {inst} {
  if {![regexp {\[(\d+)\\?\]} [$inst getName] -> index]} {
    utl::error FLW 920 "no index in the name of [$inst getName]"
  }
  return $index
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

proc place {inst x y orient {grid 0.054}} {
  place_macro -macro_name [$inst getName] -location [list [snap_down $x $grid] [snap_down $y 0.27]] -orientation $orient
  $inst setPlacementStatus FIRM
}

# FIND BY QUERY
set tiles {}
set qdo {}
set dq {}
set blocks {}
set ld {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  switch -glob -- $master {
    abe_tile { dict set tiles [index_of $inst] $inst }
    fakeram7_256x256 { lappend blocks $inst }
    fakeram7_128x64 { lappend ld $inst }
    fakeram7_64x256 {
      if {[regexp {^u_qdo} $name]} {
        dict set qdo [index_of $inst] $inst
      } elseif {[regexp {^u_dq} $name]} {
        dict set dq [index_of $inst] $inst
      } else {
        utl::error FLW 921 "64x256 macro $name belongs to no tile"
      }
    }
  }
}
if {[dict size $tiles] != 8 || [dict size $qdo] != 8 || [dict size $dq] != 8 || [llength $blocks] != 3 || [llength $ld] != 1} {
  utl::error FLW 922 "expected 8 tiles, 8 + 8 memories of 64x256, 3 of 256x256 and 1 of 128x64"
}
set blocks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $blocks]

# TILES
# The eastern two columns are mirrored, so that their memory pins stand at the
# east end of the tile and the two middle columns' memory groups leave the
# centre of the band free for the block macros.
lassign [size_of [dict get $tiles 0]] tile_width tile_height
set band_bottom [expr {$margin + $tile_height}]
set band_top [expr {$die_height - $margin - $tile_height}]
# Each column starts on a 0.432 um grid, common to the sites and the M5
# tracks. The tile's pins lie on M5 tracks, which start 0.012 um from its
# edge, so a mirrored tile moves 0.024 um east to keep them on the top's.
set tile_x {}
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$margin + [snap_down [expr {$column * ($tile_width + $channel)}] 0.432]}]
  if {$column >= 2} {
    set x [expr {$x + 0.024}]
  }
  lappend tile_x $x
}
for {set tile 0} {$tile < 8} {incr tile} {
  set column [expr {$tile % 4}]
  set east [expr {$column >= 2}]
  if {$tile < 4} {
    place [dict get $tiles $tile] [lindex $tile_x $column] $band_top [expr {$east ? "MY" : "R0"}] 0.001
  } else {
    place [dict get $tiles $tile] [lindex $tile_x $column] $margin [expr {$east ? "R180" : "MX"}] 0.001
  }
}

# MEMORY GROUPS
# A group is the Q/dO macro and the dQ macro with their pin edges facing a
# shared channel. Each group stands under its tile's memory pins, the Q/dO
# macro on the side of the tile's qdo_rdata pins, so the 768 data wires of a
# tile leave its pin channel straight towards the tile.
lassign [size_of [dict get $qdo 0]] memory_width memory_height
set group_width [expr {2 * $memory_width + $pin_channel}]
set group_x {}
for {set column 0} {$column < 4} {incr column} {
  if {$column < 2} {
    lappend group_x [expr {[lindex $tile_x $column] + $band_gap}]
  } else {
    lappend group_x [expr {[lindex $tile_x $column] + $tile_width - $band_gap - $group_width}]
  }
}
for {set tile 0} {$tile < 8} {incr tile} {
  set column [expr {$tile % 4}]
  set x [lindex $group_x $column]
  if {$tile < 4} {
    set y [expr {$band_top - $north_gap - $memory_height}]
  } else {
    set y [expr {$band_bottom + $south_gap}]
  }
  if {$column < 2} {
    place [dict get $qdo $tile] $x $y MY
    place [dict get $dq $tile] [expr {$x + $memory_width + $pin_channel}] $y R0
  } else {
    place [dict get $dq $tile] $x $y MY
    place [dict get $qdo $tile] [expr {$x + $memory_width + $pin_channel}] $y R0
  }
}

# BLOCK MACROS
# Two block macros face each other across a shared pin channel in the centre
# of the band, between the middle columns' groups. The third stands after the
# first group with its pin channel to the west, and the L/D macro after the
# third group, level with the south memory row.
lassign [size_of [lindex $blocks 0]] block_width block_height
lassign [size_of [lindex $ld 0]] ld_width ld_height
set band_middle [expr {($band_bottom + $band_top) / 2.0}]
set block_y [expr {$band_middle - $block_height / 2.0}]
set centre_start [expr {[lindex $group_x 1] + $group_width}]
set centre_end [lindex $group_x 2]
set pair_width [expr {2 * $block_width + $block_channel}]
set x [expr {($centre_start + $centre_end - $pair_width) / 2.0}]
place [lindex $blocks 0] $x $block_y MY
place [lindex $blocks 1] [expr {$x + $block_width + $block_channel}] $block_y R0
# The third block macro stands mirrored, so that its read data pins face
# the strip and not the south row. Its read data runs to the centre, and
# along the south row it met the south tiles' memory wires.
place [lindex $blocks 2] [expr {[lindex $group_x 0] + $group_width + $block_channel}] $block_y MX
place [lindex $ld 0] [expr {[lindex $group_x 2] + $group_width + $block_channel}] \
  [expr {$band_bottom + $south_gap + $memory_height - $ld_height}] R0
puts [format "macros: band %.2f to %.2f um, strip %.2f um, centre %.2f um for the block pair of %.2f um" \
  $band_bottom $band_top [expr {$band_top - $band_bottom - $north_gap - $south_gap - 2 * $memory_height}] \
  [expr {$centre_end - $centre_start}] $pair_width]

source [file join [file dirname [info script]] blockages.tcl]
