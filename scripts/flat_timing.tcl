# LIBERTY
foreach liberty $::env(ABE_FLAT_LIBERTY) {
  read_liberty $liberty
}

# NETLISTS
foreach netlist $::env(ABE_FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(ABE_FLAT_TOP)

set tiles [get_cells -quiet -filter "ref_name == $::env(ABE_FLAT_TILE)" *]
puts "FLAT tiles [llength $tiles]"
foreach tile $tiles {
  puts "FLAT tile [get_full_name $tile]"
}

# PARASITICS
# Each tile's extraction is read once for every placement, under that
# instance's path.
if {$::env(ABE_FLAT_TOP_SPEF) ne ""} {
  read_spef $::env(ABE_FLAT_TOP_SPEF)
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(ABE_FLAT_TILE_SPEF)
  }
  puts "FLAT parasitics extracted"
} else {
  puts "FLAT parasitics none"
}

# CONSTRAINTS
# With extracted parasitics the trees are built, so the port budgets count
# from the mean clock arrival, as in sign-off. The helper that the
# constraints source reads that from this flag.
if {$::env(ABE_FLAT_TOP_SPEF) ne ""} {
  set ::clock_tree_built 1
}
read_sdc $::env(ABE_FLAT_SDC)
if {$::env(ABE_FLAT_TOP_SPEF) ne ""} {
  set_propagated_clock [all_clocks]
}

# SLACK
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# CLOCK ARRIVALS
# The insertion and skew limits are the registers', so macro clock pins are
# left out. Spare registers are on no clock and so never listed here.
if {$::env(ABE_FLAT_ARRIVALS) ne ""} {
  set clock [get_clocks $::env(ABE_FLAT_CLOCK)]
  set out [open $::env(ABE_FLAT_ARRIVALS) w]
  puts $out "pin\tlate_ps\tearly_ps"
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match $::env(ABE_FLAT_MACROS) [get_property $cell ref_name]]} continue
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    puts $out "[get_full_name $pin]\t$late\t$early"
  }
  close $out
  puts "FLAT arrivals written"
}

# SPARE CELLS
# Spares are found by the prefix spare_ of their own instance name. Their
# clock pins sit on a tie net, so they are counted here and must carry no
# clock. A spare pin on any clock is listed and fails the clock tree check.
# This run counts no unconstrained endpoints, so nothing else leaves them out.
set spare_pins 0
foreach pin [all_registers -clock_pins] {
  if {[string match spare_* [get_name [get_cells -of_objects $pin]]]} {
    incr spare_pins
  }
}
puts "FLAT spare register clock pins $spare_pins"
foreach cell [get_cells -quiet -hierarchical spare_*] {
  foreach pin [get_pins -of_objects $cell] {
    foreach clock [get_property $pin clocks] {
      puts "FLAT spare on clock [get_name $clock] [get_full_name $pin]"
    }
  }
}

# DETAIL
if {$::env(ABE_FLAT_PATHS) ne ""} {
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(ABE_FLAT_PATHS)
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $::env(ABE_FLAT_PATHS)
}
puts "FLAT done"
