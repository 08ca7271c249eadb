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
  # the pins, and keep their bit order.
  set groups [list \
    [concat [ports rst_n] [ports test_mode] [ports scan_en] [ports scan_in*] [ports scan_out*]] \
    [ports qdo_rdata*] \
    [ports dq_rdata*] \
    [concat [ports dq_wvalid] [ports dq_wdata*]] \
    [ports kv_rdata*] \
    [concat [ports kv_load_*] [ports seq_*] [ports bc_*] [ports part_*] [ports acc_*]] \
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
  # band. Test pins share those edges: west for the western tile columns and
  # the top's first chains, east for the rest. core_clk enters at the
  # south-west corner, where the clock spine drops it.
  set tile_master [[ord::get_db] findMaster abe_tile]
  set tile_height [expr {[$tile_master getHeight] / double($dbu)}]
  set band_bottom [expr {$::env(ABE_DIE_MARGIN) + $tile_height}]
  set band_top [expr {$die_height - $::env(ABE_DIE_MARGIN) - $tile_height}]
  set west {}
  set east {}
  foreach name [concat [ports link_in_*] [ports fab_clk] [ports fab_rst_n] [ports core_rst_n] \
                       [ports test_mode] [ports scan_en] [ports mbist_*]] {
    lappend west $name
  }
  foreach name [ports link_out_*] {
    lappend east $name
  }
  foreach name [concat [ports scan_in*] [ports scan_out*]] {
    regexp {\[([0-9]+)\]} $name -> bit
    if {$bit < 128} {
      set column [expr {($bit / 16) % 4}]
      set side [expr {$column < 2 ? "west" : "east"}]
    } elseif {$bit < 152} {
      set side [expr {$bit < 140 ? "west" : "east"}]
    } else {
      set side [expr {$bit < 156 ? "west" : "east"}]
    }
    lappend $side $name
  }
  set_io_pin_constraint -pin_names $west -region [format "left:%.3f-%.3f" $band_bottom $band_top]
  set_io_pin_constraint -pin_names $east -region [format "right:%.3f-%.3f" $band_bottom $band_top]
  set_io_pin_constraint -pin_names [ports core_clk] -region "bottom:1.0-4.0"
}
