source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_start.odb 6_start.sdc
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(REPORTS_DIR)
set start_count [llength [$block getInsts]]

# Every start cell is held in place while the new ones are legalized.
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  dict set start_master [$inst getName] [[$inst getMaster] getName]
}

# Incremental global routing opens before the netlist changes.
remove_fillers
global_route -start_incremental

# EDITS
# The edits come from the cone copy. A new register becomes the scan flop of
# the same drive, as at the floorplan, and its SE and SI are stitched below.
set touched_nets {}
set new_insts {}
set new_names {}
set new_registers {}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "eco: net $name is not in the layout"
  }
  return $net
}

proc edit_net {kind name} {
  if {$kind eq "net"} {
    return [find_net $name]
  }
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

proc eco_register {name master} {
  set scan_master [regsub {^DFFHQN} $master SDFH]
  set inst [odb::dbInst_create $::block [$::db findMaster $scan_master] [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "eco: register $name not created"
  }
  lappend ::new_insts $inst
  dict set ::new_names [$inst getName] 1
  if {[string match SDFH* $scan_master]} {
    lappend ::new_registers $inst
  }
}

proc eco_cell {name master} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco: cell $name of $master not created"
  }
  lappend ::new_insts $inst
  dict set ::new_names $name 1
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: instance $name is not in the layout"
  }
  return $inst
}

proc eco_connect {inst_name pin kind net_name} {
  set net [edit_net $kind $net_name]
  [[find_inst $inst_name] findITerm $pin] connect $net
  lappend ::touched_nets [$net getName]
}

proc eco_reconnect {inst_name pin kind net_name} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  lappend ::touched_nets [$old getName]
  lappend ::lost_loads [$old getName]
  set net [edit_net $kind $net_name]
  $iterm connect $net
  lappend ::touched_nets [$net getName]
}

set lost_loads {}
source $::env(ABE_ECO_EDITS)
puts "eco: [llength $new_insts] cells added, [llength $new_registers] of them scan flops"

# SWEEP
# A gate whose output no longer reaches anything is removed, and then the
# gates that fed only it.
proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set removed {}
while {[llength $lost_loads] > 0} {
  set net [$block findNet [lindex $lost_loads 0]]
  set lost_loads [lrange $lost_loads 1 end]
  if {$net eq "NULL" || [$net isSpecial] || [has_loads $net]} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL|TAP|FILL|DECAP)} [$master getName]]} {
      continue
    }
    if {[dict exists $new_names [$inst getName]]} {
      error "eco: new cell [$inst getName] drives nothing"
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend lost_loads [[$input getNet] getName]
        lappend touched_nets [[$input getNet] getName]
      }
    }
    lappend removed "[$inst getName] [$master getName]"
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "eco: [llength $removed] cells removed"

# SCAN
# The new flops go into the chain of the register beside them, ahead of it,
# so the chain keeps its ends. Each flop adds one inversion, as every SDFH
# does.
set beside [find_inst $::env(ABE_ECO_BESIDE)]
set beside_si [$beside findITerm SI]
set previous [$beside_si getNet]
set scan_enable [[$beside findITerm SE] getNet]
$beside_si disconnect
foreach flop $new_registers {
  [$flop findITerm SI] connect $previous
  [$flop findITerm SE] connect $scan_enable
  lappend touched_nets [$previous getName]
  set previous [[$flop findITerm QN] getNet]
}
$beside_si connect $previous
lappend touched_nets [$previous getName] [$scan_enable getName]

# The chain's scan input, found back through flops and buffers.
set net [$beside_si getNet]
set chain_input ""
while {$chain_input eq ""} {
  if {[llength [$net getBTerms]] > 0} {
    set chain_input [[lindex [$net getBTerms] 0] getName]
    break
  }
  set source ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set source [$iterm getInst]
    }
  }
  if {$source eq ""} {
    error "eco: the scan chain of [$beside getName] has no input"
  }
  if {[$source findITerm SI] ne "NULL"} {
    set net [[$source findITerm SI] getNet]
  } else {
    set net [[$source findITerm A] getNet]
  }
}
set file [open $::env(ABE_ECO_START_CHAINS)]
set chains [split [string trim [read $file]] \n]
close $file
set file [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach line $chains {
  if {[lindex $line 0] eq $chain_input} {
    set line [lreplace $line 2 2 [expr {[lindex $line 2] + [llength $new_registers]}]]
    puts "eco: chain $chain_input now holds [lindex $line 2] flops"
  }
  puts $file $line
}
close $file

# PLACEMENT
# Each new cell starts at the mean place of the placed cells on its nets,
# and a cell that meets only new cells follows them. Legalization then moves
# only the new cells, since every start cell is locked.
proc neighbours_mean {inst placed} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > 24} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![dict exists $placed $other_inst]} continue
      lappend xs [lindex [dict get $placed $other_inst] 0]
      lappend ys [lindex [dict get $placed $other_inst] 1]
    }
  }
  if {[llength $xs] == 0} {
    return ""
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
               [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

set placed {}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]]} {
    dict set placed $inst [$inst getLocation]
  }
}
for {set round 0} {$round < 10} {incr round} {
  foreach inst $new_insts {
    set mean [neighbours_mean $inst $placed]
    if {$mean ne ""} {
      dict set next $inst $mean
    }
  }
  foreach inst $new_insts {
    if {[dict exists $next $inst]} {
      dict set placed $inst [dict get $next $inst]
    }
  }
}
foreach inst $new_insts {
  if {![dict exists $placed $inst]} {
    error "eco: no place found for [$inst getName]"
  }
  $inst setLocation {*}[dict get $placed $inst]
  $inst setPlacementStatus PLACED
}

foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [dict get $start_status [$inst getName]] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# BUFFER TREES
# A new cell that reads the root of a start buffer tree reads instead the
# net of that tree whose driver stands nearest, as a repair would have done.
# Hold buffers stay out, since they delay on purpose.
proc tree_nets {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  return $nets
}

proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return ""
}

set retapped 0
foreach inst $new_insts {
  set place [$inst getLocation]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    set best $net
    set best_distance ""
    foreach candidate [tree_nets $net] {
      set source [driver_place $candidate]
      if {$source eq ""} continue
      set distance [expr {abs([lindex $source 0] - [lindex $place 0]) + abs([lindex $source 1] - [lindex $place 1])}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      lappend touched_nets [$net getName] [$best getName]
      incr retapped
    }
  }
}
puts "eco: $retapped inputs of new cells moved to a nearer net of their buffer tree"

set moved 0
foreach inst $new_insts {
  set mean [dict get $placed $inst]
  set location [$inst getLocation]
  set moved [expr {max($moved, abs([lindex $location 0] - [lindex $mean 0]) + abs([lindex $location 1] - [lindex $mean 1]))}]
}
puts "eco: new cells legalized within [expr {$moved / 1000.0}] um of their mean places"

# ROUTING
# Only the nets that the edits touched lose their wires. Global routing then
# closes its incremental session, and the detailed router routes those nets.
set touched_names {}
foreach name [lsort -unique $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend touched_names $name
}
set touched_names [lsort -unique $touched_names]
puts "eco: [llength $touched_names] nets to route"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

set route_args [list -output_drc $reports/eco_route_drc.rpt -verbose 1]
detailed_route {*}$route_args

# Antenna repair and a second route, where the new wires need them.
if {[check_antennas -report_file $reports/eco_antennas.rpt] > 0} {
  repair_antennas
  detailed_route {*}$route_args
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_0_routed.odb

# ROUTED REPAIR
# Timing on extracted wires before any repair, and the layout tool's repair
# where the new cells cost setup or hold.
extract_parasitics -ext_model_file $::env(RCX_RULES)
puts "eco: timing before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 5 > $reports/eco_hold_before_repair.rpt
report_checks -path_delay max -group_path_count 5 > $reports/eco_setup_before_repair.rpt
source $::env(ABE_ECO_REPAIR_TCL)

# RECORD
set file [open $reports/eco_changes.txt w]
puts $file "added [dict size $new_names]"
foreach name [dict keys $new_names] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts $file "  + $name (removed by repair)"
  } else {
    puts $file "  + $name [[$inst getMaster] getName]"
  }
}
puts $file "removed [llength $removed]"
foreach line $removed {
  puts $file "  - $line"
}
set resized {}
set later {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_master $name]} {
    set master [[$inst getMaster] getName]
    if {![regexp {^(FILL|DECAP|TAP)} $master] && ![dict exists $new_names $name]} {
      lappend later "$name $master"
    }
    continue
  }
  if {[regexp {^(FILL|DECAP)} [dict get $start_master $name]]} continue
  if {[dict get $start_master $name] ne [[$inst getMaster] getName]} {
    lappend resized "$name [dict get $start_master $name] [[$inst getMaster] getName]"
  }
}
puts $file "added by repair [llength $later]"
foreach line $later {
  puts $file "  + $line"
}
puts $file "resized [llength $resized]"
foreach line $resized {
  puts $file "  ~ $line"
}
puts $file "nets routed [llength $touched_names]"
foreach name $touched_names {
  puts $file "  $name"
}
close $file
puts "eco: [dict size $new_names] added, [llength $removed] removed, [llength $later] added by repair, [llength $resized] resized"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
