# SPARES FIXED IN PLACE
# Once detailed placement has legalized them, every spare is fixed (FIRM,
# FIXED in DEF), so that no later legalization, tree step or repair moves it,
# and its place goes into results/spares_placed.tsv, against which the spare
# check compares the final layout. The stage fails if a planned spare is
# missing or has another master, if legalization took a spare more than
# ABE_SPARE_REACH um from its island's centre, or if a tie cell stands more
# than twice that from an input that it holds.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(ABE_SPARE_REACH) * $dbu}]

set stream [open $::env(RESULTS_DIR)/spares_plan.tsv r]
set planned [dict create]
foreach line [split [read $stream] "\n"] {
  if {$line eq "" || [string match "#*" $line] || [string match "island*" $line]} continue
  lassign [split $line "\t"] island column row field_x field_y centre_x centre_y name master tie_net
  dict set planned $name [list $island $master [expr {$centre_x * $dbu}] [expr {$centre_y * $dbu}] $tie_net]
}
close $stream

proc spare_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

set out [open $::env(RESULTS_DIR)/spares_placed.tsv w]
puts $out "# Spare cells after detailed placement, as flow/common/spare_lock.tcl fixed them: instance, master, island, lower-left x and y in um, orientation."
puts $out "instance\tmaster\tisland\tx\ty\torient"
set faults 0
set fixed 0
set farthest 0.0
set widest 0.0
dict for {name entry} $planned {
  lassign $entry island master centre_x centre_y tie_net
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "spares: $name is missing"
    incr faults
    continue
  }
  if {[[$inst getMaster] getName] ne $master} {
    puts "spares: $name is [[$inst getMaster] getName], planned $master"
    incr faults
  }
  lassign [spare_centre $inst] x y
  set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
  set farthest [expr {max($farthest, $distance)}]
  if {$distance > $reach} {
    puts [format "spares: %s stands %.2f um from its island's centre" $name [expr {$distance / $dbu}]]
    incr faults
  }
  # TIE SPAN
  set tie [$block findNet $tie_net]
  if {$tie eq "NULL"} {
    puts "spares: $name has no tie net $tie_net"
    incr faults
  } else {
    foreach iterm [$tie getITerms] {
      lassign [spare_centre [$iterm getInst]] tx ty
      if {[$iterm isOutputSignal]} {
        set span [expr {hypot($x - $tx, $y - $ty)}]
        set widest [expr {max($widest, $span)}]
        if {$span > 2 * $reach} {
          puts [format "spares: %s stands %.2f um from its tie cell" $name [expr {$span / $dbu}]]
          incr faults
        }
      }
    }
  }
  $inst setPlacementStatus FIRM
  incr fixed
  lassign [$inst getLocation] lx ly
  puts $out [format "%s\t%s\t%s\t%.3f\t%.3f\t%s" $name $master $island [expr {double($lx) / $dbu}] \
    [expr {double($ly) / $dbu}] [$inst getOrient]]
}
close $out
if {[catch {check_placement -verbose} message]} {
  puts "spares: placement is not legal: $message"
  incr faults
}
if {$faults > 0} {
  utl::error FLW 943 "spares: $faults faults after detailed placement"
}
puts [format "spares: %d spares fixed in place, the farthest %.2f um from its island's centre, the widest tie span %.2f um" \
  $fixed [expr {$farthest / $dbu}] [expr {$widest / $dbu}]]
