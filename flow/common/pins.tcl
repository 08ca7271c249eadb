# PIN REGIONS
# The flow places the pins within these regions after the first global
# placement, on the layers that the level's configuration names.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

if {$::env(DESIGN_NAME) eq "abe_tile"} {
  # TILE
  # Every pin is on the south edge, which faces the band in both rows. The
  # groups stand in sections from west to east, each as wide as its share of
  # the pins, and keep their bit order. The memory data pins come first, over
  # the tile's memory group in the band.
  set groups [list \
    [ports qdo_rdata*] \
    [ports dq_rdata*] \
    [concat [ports dq_wvalid] [ports dq_wdata*]] \
    [concat [ports rst_n] [ports test_mode] [ports scan_en] [ports scan_in*] [ports scan_out*]] \
    [ports kv_rdata*] \
    [concat [ports kv_load_*] [ports qdo_load_valid] [ports seq_*] [ports bc_*] [ports part_*] [ports acc_*]] \
  ]
  set total 0
  foreach group $groups {
    incr total [llength $group]
  }
  set edge_start 1.0
  set edge_length [expr {$die_width - 2 * $edge_start}]
  set start $edge_start
  foreach group $groups {
    set end [expr {$start + $edge_length * [llength $group] / double($total)}]
    set_io_pin_constraint -pin_names $group -region [format "bottom:%.3f-%.3f" $start $end] -group -order
    set start $end
  }
  set_io_pin_constraint -pin_names [ports core_clk] -region [format "bottom:%.3f-%.3f" [expr {$die_width / 2 - 2}] [expr {$die_width / 2 + 2}]]
} else {
  # TOP
  # Link in stands on the west edge and link out on the east edge, both in the
  # logic strip between the memory rows. Test pins share those edges: west for
  # the western tile columns and the first half of each of the top's own
  # chain groups, east for the rest. A tile's scan ports stand in the channel
  # along that tile's pin edge. core_clk enters at the south-west corner,
  # where the clock spine drops it.
  set tile_master [[ord::get_db] findMaster abe_tile]
  set memory_master [[ord::get_db] findMaster fakeram7_64x256]
  set tile_height [expr {[$tile_master getHeight] / double($dbu)}]
  set memory_height [expr {[$memory_master getHeight] / double($dbu)}]
  set band_bottom [expr {$::env(ABE_DIE_MARGIN) + $tile_height}]
  set band_top [expr {$die_height - $::env(ABE_DIE_MARGIN) - $tile_height}]
  set strip_bottom [expr {$band_bottom + $::env(ABE_TILE_GAP_SOUTH) + $memory_height}]
  set strip_top [expr {$band_top - $::env(ABE_TILE_GAP_NORTH) - $memory_height}]
  set regions [dict create \
    strip [format "%.3f-%.3f" $strip_bottom $strip_top] \
    north [format "%.3f-%.3f" [expr {$band_top - $::env(ABE_TILE_GAP_NORTH)}] $band_top] \
    south [format "%.3f-%.3f" $band_bottom [expr {$band_bottom + $::env(ABE_TILE_GAP_SOUTH)}]]]

  set pins [dict create]
  foreach name [concat [ports link_in_*] [ports fab_clk] [ports fab_rst_n] [ports core_rst_n] \
                       [ports test_mode] [ports scan_en] [ports mbist_*]] {
    dict lappend pins "left strip" $name
  }
  foreach name [ports link_out_*] {
    dict lappend pins "right strip" $name
  }

  # The tiles' chains come first, tile by tile, then the top's own groups.
  set tile_chains $::env(ABE_TILE_CHAINS)
  foreach name [concat [ports scan_in*] [ports scan_out*]] {
    regexp {\[([0-9]+)\]} $name -> bit
    if {$bit < 8 * $tile_chains} {
      set tile [expr {$bit / $tile_chains}]
      set side [expr {$tile % 4 < 2 ? "left" : "right"}]
      dict lappend pins "$side [expr {$tile < 4 ? "north" : "south"}]" $name
      continue
    }
    foreach {clock spec} $::env(ABE_SCAN_CHAINS) {
      lassign $spec first count
      if {$bit >= $first && $bit < $first + $count} {
        dict lappend pins "[expr {$bit < $first + $count / 2 ? "left" : "right"}] strip" $name
      }
    }
  }
  dict for {key names} $pins {
    lassign $key side region
    set_io_pin_constraint -pin_names $names -region "$side:[dict get $regions $region]"
  }
  set_io_pin_constraint -pin_names [ports core_clk] -region "bottom:1.0-4.0"
}
