# SPARES FIXED IN PLACE
# Sourced after detailed placement has legalized the spares. Every spare is
# then fixed (FIRM, FIXED in DEF), so that no later legalization, tree step or repair moves it,
# and its legal place goes into results/spares_placed.tsv, against which the
# spare check compares the final layout. The stage fails if a planned spare
# is missing, has another master or is not placed legally.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set plan_file $::env(RESULTS_DIR)/spares_plan.tsv
set stream [open $plan_file r]
set planned [dict create]
foreach line [split [read $stream] "\n"] {
  if {$line eq "" || [string match "#*" $line] || [string match "island*" $line]} continue
  set fields [split $line "\t"]
  dict set planned [lindex $fields 7] [list [lindex $fields 0] [lindex $fields 8]]
}
close $stream

set out [open $::env(RESULTS_DIR)/spares_placed.tsv w]
puts $out "# Spare cells after detailed placement, as spare_lock.tcl fixed them: instance, master, island, lower-left x and y in um, orientation."
puts $out "instance\tmaster\tisland\tx\ty\torient"
set faults 0
set fixed 0
set moved 0.0
dict for {name entry} $planned {
  lassign $entry island master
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
  $inst setPlacementStatus FIRM
  incr fixed
  lassign [$inst getLocation] x y
  puts $out [format "%s\t%s\t%s\t%.3f\t%.3f\t%s" $name $master $island [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}] [$inst getOrient]]
}
close $out
if {[catch {check_placement -verbose} message]} {
  puts "spares: placement is not legal: $message"
  incr faults
}
if {$faults > 0} {
  utl::error FLW 943 "spares: $faults faults after detailed placement"
}
puts "spares: $fixed spares fixed in place"
