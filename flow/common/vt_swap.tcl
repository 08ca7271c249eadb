# SETUP BY THRESHOLD SWAP
# Where the routed repair leaves setup under its margin, the LVT and RVT cells
# on the failing paths go to their SLVT twins. A twin has the same footprint
# and pins, so no wire moves and nothing is routed again. Spares and cells
# under dont_touch keep their masters. A round that takes hold lower and under
# the routed repair's 5 ps is taken back. The setup margin of 10 ps covers the
# difference between this extraction and sign-off's.
set swap_margin 10.0
set swap_hold_margin 5.0
set swap_rounds 8
set swap_paths 200
set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/5_route_swap.spef

proc swap_extract {spef} {
  catch {define_process_corner -ext_model_index 0 X}
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner [lmap scene [sta::scenes] { $scene name }] {
    read_spef -corner $corner $spef
  }
}

proc swap_worst {kind} {
  set path [lindex [find_timing_paths -path_delay $kind -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} { return 1e9 }
  return [get_property $path slack]
}

# Data path cells of the setup paths under the margin, as report_checks names them
proc swap_candidates {margin count} {
  sta::redirect_string_begin
  report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 -slack_max $margin \
    -format full -digits 3
  set text [sta::redirect_string_end]
  set names {}
  foreach line [split $text "\n"] {
    if {[regexp {[\^v] (\S+)/[A-Z0-9]+ \((\S+_ASAP7_75t_[LR])\)\s*$} $line -> name master]} {
      dict set names [string map {\\ {}} $name] $master
    }
  }
  return $names
}

swap_extract $spef
set setup [swap_worst max]
set hold [swap_worst min]
puts [format "vt swap: setup %.1f ps, hold %.1f ps before" $setup $hold]
set swapped 0
for {set round 1} {$round <= $swap_rounds && $setup < $swap_margin} {incr round} {
  set undo {}
  dict for {name master} [swap_candidates $swap_margin $swap_paths] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [string match spare_* $name] || [$inst isDoNotTouch]} continue
    set twin [string range $master 0 end-1]SL
    set twin_master [[ord::get_db] findMaster $twin]
    if {$twin_master eq "NULL" || [$twin_master getWidth] != [[$inst getMaster] getWidth]} continue
    replace_cell [get_cells $name] $twin
    lappend undo $name $master
  }
  if {![llength $undo]} {
    puts "vt swap: round $round found no cell to swap"
    break
  }
  set new_setup [swap_worst max]
  set new_hold [swap_worst min]
  if {$new_hold < $swap_hold_margin && $new_hold < $hold} {
    foreach {name master} $undo {
      replace_cell [get_cells $name] $master
    }
    puts [format "vt swap: round %d taken back, hold %.1f ps" $round $new_hold]
    break
  }
  incr swapped [expr {[llength $undo] / 2}]
  puts [format "vt swap: round %d swapped %d cells, setup %.1f ps, hold %.1f ps" \
    $round [expr {[llength $undo] / 2}] $new_setup $new_hold]
  set setup $new_setup
  set hold $new_hold
}
puts [format "vt swap: %d cells to SLVT, setup %.1f ps, hold %.1f ps after" $swapped $setup $hold]
file delete $spef
