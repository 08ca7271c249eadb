# MACRO PLACEMENT
# Tiles stand in two rows of four. Tile t is in column t mod 4, counted from
# the west, and in the north row for t below 4. North tiles stand R0 and south
# tiles MX, so every tile's pin edge faces the central band.
#
# In the band, each tile's Q/dO and dQ macros stand side by side with their
# pin edges facing a shared channel, north tiles' macros in the north half and
# south tiles' in the south half. No macro is rotated, since all fakeram pins
# lie on M4 along one edge.
#
# The memory rows stand off the tiles' pin edges by a channel with rows of its
# own, where the tile pins leave on M2 to M4 and get their buffers. With the
# macros against the pin edge, those pins could leave only on M5 over the
# macros. The south channel is the wider, since the fakeram's read data pins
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
set group_gap $::env(ABE_GROUP_GAP)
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

proc place {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list [snap_down $x 0.054] [snap_down $y 0.27]] -orientation $orient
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
lassign [size_of [dict get $tiles 0]] tile_width tile_height
set band_bottom [expr {$margin + $tile_height}]
set band_top [expr {$die_height - $margin - $tile_height}]
for {set tile 0} {$tile < 8} {incr tile} {
  set column [expr {$tile % 4}]
  set x [expr {$margin + $column * ($tile_width + $channel)}]
  if {$tile < 4} {
    place [dict get $tiles $tile] $x $band_top R0
  } else {
    place [dict get $tiles $tile] $x $margin MX
  }
}

# MEMORY GROUPS
# A group is the Q/dO macro, mirrored so that its pins face east, the pin
# channel, and the dQ macro with its pins facing west. The groups of the two
# western columns are pushed west and those of the eastern columns east,
# which leaves the centre to the three block macros and the L/D macro.
lassign [size_of [dict get $qdo 0]] memory_width memory_height
set group_width [expr {2 * $memory_width + $pin_channel}]
set group_x [list \
  [expr {$margin + $band_gap}] \
  [expr {$margin + $band_gap + $group_width + $group_gap}] \
  [expr {$die_width - $margin - $band_gap - 2 * $group_width - $group_gap}] \
  [expr {$die_width - $margin - $band_gap - $group_width}]]
for {set tile 0} {$tile < 8} {incr tile} {
  set x [lindex $group_x [expr {$tile % 4}]]
  if {$tile < 4} {
    set y [expr {$band_top - $north_gap - $memory_height}]
  } else {
    set y [expr {$band_bottom + $south_gap}]
  }
  place [dict get $qdo $tile] $x $y MY
  place [dict get $dq $tile] [expr {$x + $memory_width + $pin_channel}] $y R0
}

# CENTRE
# The block macros span both halves of the band, and the L/D macro follows
# them level with the south memory row, so that the logic strip stays open.
# Each has its pin channel to the west, wide enough for tapped rows beside
# the halos.
lassign [size_of [lindex $blocks 0]] block_width block_height
lassign [size_of [lindex $ld 0]] ld_width ld_height
set centre_start [expr {[lindex $group_x 1] + $group_width}]
set centre_end [lindex $group_x 2]
set used [expr {3 * $block_width + $ld_width}]
set centre_channel [expr {($centre_end - $centre_start - $used) / 4.0}]
set band_middle [expr {($band_bottom + $band_top) / 2.0}]
set x $centre_start
foreach macro $blocks {
  set x [expr {$x + $centre_channel}]
  place $macro $x [expr {$band_middle - $block_height / 2.0}] R0
  set x [expr {$x + $block_width}]
}
place [lindex $ld 0] [expr {$x + $centre_channel}] [expr {$band_bottom + $south_gap + $memory_height - $ld_height}] R0
puts [format "macros: band %.2f to %.2f um, strip %.2f um, centre channels %.2f um" \
  $band_bottom $band_top [expr {$band_top - $band_bottom - $north_gap - $south_gap - 2 * $memory_height}] $centre_channel]

source [file join [file dirname [info script]] blockages.tcl]
