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
    # A cell with a second output, such as a full adder, stays while that
    # output is read.
    set used 0
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [has_loads [$output getNet]]} {
        set used 1
      }
    }
    if {$used} continue
    if {[dict exists $new_names [$inst getName]]} {
      error "eco: new cell [$inst getName] drives nothing"
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend lost_loads [[$input getNet] getName]
        lappend touched_nets [[$input getNet] getName]
      }
    }
    set outputs {}
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ne $net} {
        lappend outputs [[$output getNet] getName]
      }
    }
    lappend removed "[$inst getName] [$master getName]"
    odb::dbInst_destroy $inst
    foreach name $outputs {
      set other [$block findNet $name]
      if {[llength [$other getITerms]] == 0 && [llength [$other getBTerms]] == 0} {
        odb::dbNet_destroy $other
      }
    }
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
  set fields [split $line " "]
  if {[lindex $fields 0] eq $chain_input} {
    set length [expr {[lindex $fields 2] + [llength $new_registers]}]
    set line [join [lreplace $fields 2 2 $length] " "]
    puts "eco: chain $chain_input now holds $length flops"
  }
  puts $file $line
}
close $file

# CLOCK TAP
# The cone copy hangs the new clock gate on the leaf net of u_cfg.error. The
# gate and its bank then add about 110 ps to the leaf's arrival, which took
# the new flops past the insertion limit in a trial. The gate takes its clock
# two tree levels above that leaf instead, where the tree arrives about
# 55 ps earlier, as the builder did for the gates of abe_cfg, and it is the
# x3 size, since it drives 16 flops where the RTL's gates drive at most 8.
proc tree_parent {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set input [[$iterm getInst] findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        return [$input getNet]
      }
    }
  }
  error "eco: clock net [$net getName] has no buffer driver"
}

set leaf [[$beside findITerm CLK] getNet]
set tap [tree_parent [tree_parent $leaf]]
foreach inst $new_insts {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set clock [$inst findITerm CLK]
  if {[$clock getNet] ne $leaf} continue
  $clock disconnect
  $clock connect $tap
  lappend touched_nets [$leaf getName] [$tap getName]
  puts "eco: clock gate [$inst getName] on [$tap getName], two levels above [$leaf getName]"
  set stronger [$db findMaster [regsub {^ICGx1_} [[$inst getMaster] getName] ICGx3_]]
  if {$stronger ne "NULL"} {
    $inst swapMaster $stronger
  }
}

# PLACEMENT
# Each new cell starts at the mean place of the placed cells on its nets,
# and a cell that meets only new cells follows them. Clock, scan enable and
# scan input pins do not count, nor nets of over 24 pins, so that a new
# register stands by its logic and not by its chain. Legalization then moves
# only the new cells, since every start cell is locked.
proc neighbours_mean {inst placed} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > 24} continue
    if {[[$iterm getMTerm] getName] in {SE SI CLK}} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![dict exists $placed $other_inst]} continue
      if {[[$other getMTerm] getName] in {SE SI CLK}} continue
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
# A new register behind a new clock gate moves halfway to the gate, which
# keeps the gated net short.
foreach inst $new_registers {
  set gclk [[$inst findITerm CLK] getNet]
  foreach iterm [$gclk getITerms] {
    set gate [$iterm getInst]
    if {[$iterm isOutputSignal] && [dict exists $placed $gate] && [dict exists $placed $inst]} {
      lassign [dict get $placed $inst] x y
      lassign [dict get $placed $gate] gate_x gate_y
      dict set placed $inst [list [expr {($x + $gate_x) / 2}] [expr {($y + $gate_y) / 2}]]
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
  set place [dict get $placed $inst]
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

# BRANCH BUFFERS
# A start net whose new loads stand over 10 um from its driver gets one new
# buffer beside the driver, which drives those loads. The start net then
# sees one pin nearby and not the new wire, which cost the core reset
# synchronizer 195 ps in a trial without it.
set branch_buffers 0
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    if {[string match "eco_*" [$net getName]]} continue
    set source [driver_place $net]
    if {$source eq ""} continue
    set place [dict get $placed $inst]
    if {abs([lindex $source 0] - [lindex $place 0]) + abs([lindex $source 1] - [lindex $place 1]) <= 10000} continue
    dict lappend far_loads [$net getName] $iterm
  }
}
if {[info exists far_loads]} {
  foreach name [lsort [dict keys $far_loads]] {
    set net [$block findNet $name]
    set branch [odb::dbNet_create $block "eco_error_count_branch_net$branch_buffers"]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "eco_error_count_branch$branch_buffers"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    foreach iterm [dict get $far_loads $name] {
      $iterm disconnect
      $iterm connect $branch
    }
    $buffer setLocation {*}[driver_place $net]
    $buffer setPlacementStatus PLACED
    lappend new_insts $buffer
    dict set new_names [$buffer getName] 1
    dict set placed $buffer [driver_place $net]
    lappend touched_nets $name [$branch getName]
    incr branch_buffers
  }
}
puts "eco: $branch_buffers branch buffers beside start drivers"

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

orfs_write_db $::env(RESULTS_DIR)/6_0_routed.odb

# ROUTED REPAIR
# Timing on extracted wires before any repair, and the layout tool's repair
# where the new cells cost setup or hold.
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
puts "eco: timing before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 5 > $reports/eco_hold_before_repair.rpt
report_checks -path_delay max -group_path_count 5 > $reports/eco_setup_before_repair.rpt

# Start cells stay locked and untouched through the repair, and so do the
# start nets that the edits left alone, so it sizes and buffers only the new
# cells and the nets that the edit changed.
set touched_set {}
foreach name $touched_nets {
  dict set touched_set $name 1
}
foreach inst [$block getInsts] {
  if {[dict exists $new_names [$inst getName]]} continue
  $inst setDoNotTouch 1
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $touched_set [$net getName]] && ![string match "eco_*" [$net getName]]} {
    $net setDoNotTouch 1
  }
}
source $::env(ABE_ECO_REPAIR_TCL)
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $start_status $name] && [dict get $start_status $name] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# SLEW AND LOAD
# A new net over the constraints' slew limit, or a new driver over its load
# limit, gets a stronger driver of the same function and Vt, where its driver
# is a new cell. The slew limit is sign-off's 320 ps less 10%, for the
# difference between this extraction and sign-off's. Each round routes what
# it changed.
proc stronger_master {master} {
  if {![regexp {^([A-Z][A-Z0-9]*?)(x[0-9p]+f?)(_ASAP7_75t_[A-Z]+)$} [$master getName] -> kind drive vt]} {
    return ""
  }
  set best ""
  foreach lib [$::db getLibs] {
    foreach other [$lib getMasters] {
      if {![regexp "^${kind}x\[0-9p\]+f?${vt}\$" [$other getName]]} continue
      if {[$other getWidth] <= [$master getWidth]} continue
      if {[llength [$other getMTerms]] != [llength [$master getMTerms]]} continue
      if {$best eq "" || [$other getWidth] < [$best getWidth]} {
        set best $other
      }
    }
  }
  return $best
}

set_max_transition 288 [current_design]
set upsized {}
for {set round 0} {$round < 3} {incr round} {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  report_check_types -max_slew -max_capacitance -violators > $reports/eco_limits_$round.rpt
  set file [open $reports/eco_limits_$round.rpt]
  set drivers {}
  foreach line [split [read $file] \n] {
    if {![regexp {^(\S+)/(\S+)\s.*VIOLATED} $line -> inst_name pin_name]} continue
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} continue
    set net [[$inst findITerm $pin_name] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set drivers [[$iterm getInst] getName] 1
      }
    }
  }
  close $file
  set swaps {}
  foreach name [dict keys $drivers] {
    set inst [$block findInst $name]
    if {![dict exists $new_names $name] && [dict exists $start_master $name]} {
      puts "eco: limit missed behind start cell $name, which stays"
      continue
    }
    set master [stronger_master [$inst getMaster]]
    if {$master ne ""} {
      lappend swaps $inst $master
    }
  }
  puts "eco: limits round $round, [expr {[llength $swaps] / 2}] drivers made stronger"
  if {[llength $swaps] == 0} break
  global_route -start_incremental
  set swapped {}
  foreach {inst master} $swaps {
    lappend upsized "[$inst getName] [[$inst getMaster] getName] [$master getName]"
    $inst swapMaster $master
    lappend swapped $inst
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_master [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $start_status $name] && [dict get $start_status $name] eq "PLACED"} {
      $inst setPlacementStatus PLACED
    }
  }
  foreach inst $swapped {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route {*}$route_args
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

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
puts $file "new cells made stronger [llength $upsized]"
foreach line $upsized {
  puts $file "  ^ $line"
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
