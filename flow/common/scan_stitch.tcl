# SCAN STITCH BY LOCATION
# Chains are cut per clock domain after global placement. A flop whose output
# feeds only the next flop's data pin, directly or through one inverter or
# buffer, is kept just ahead of that flop, so a synchronizer's first stage
# never feeds anything but its second stage. Each domain's flops are split
# into equal columns by x, and each chain runs up the west half of its column
# and back down the east half, so both of its ends lie near the south edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { return NULL }
  return [$iterm getNet]
}

# Loads of a net other than scan inputs.
proc data_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} continue
    lappend sinks $iterm
  }
  return $sinks
}

# The port at the root of a flop's clock, through buffers, inverters and clock gates.
proc clock_root {inst} {
  set net [net_of $inst CLK]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} { return "" }
    set input ""
    foreach pin {CLK A} {
      if {[$driver findITerm $pin] ne "NULL"} { set input $pin; break }
    }
    if {$input eq ""} { return "" }
    set net [net_of $driver $input]
  }
  return ""
}

proc is_scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

# The flop that alone reads this one's output, or NULL.
proc only_reader {inst} {
  set net [net_of $inst QN]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} { return NULL }
  set sinks [data_sinks $net]
  if {[llength $sinks] != 1} { return NULL }
  set sink [lindex $sinks 0]
  set reader [$sink getInst]
  if {[is_scan_flop $reader]} {
    return [expr {[[$sink getMTerm] getName] eq "D" ? $reader : "NULL"}]
  }
  if {![regexp {^(INV|BUF)} [[$reader getMaster] getName]]} { return NULL }
  set out NULL
  foreach iterm [$reader getITerms] {
    if {[$iterm isOutputSignal]} { set out [$iterm getNet] }
  }
  if {$out eq "NULL" || [llength [$out getBTerms]] > 0} { return NULL }
  set sinks [data_sinks $out]
  if {[llength $sinks] != 1} { return NULL }
  set sink [lindex $sinks 0]
  if {[is_scan_flop [$sink getInst]] && [[$sink getMTerm] getName] eq "D"} {
    return [$sink getInst]
  }
  return NULL
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    set others 0
    foreach iterm [$net getITerms] { incr others }
    if {[$bterm getIoType] eq "OUTPUT" && $others > 0} {
      $bterm disconnect
      set net NULL
    }
  }
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# An output port leaves the tie cell that held it low in the RTL.
proc connect_output {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old ne "NULL" && $old ne $net && [llength [$old getBTerms]] == 0} {
    set iterms [$old getITerms]
    if {[llength $iterms] == 1} {
      set tie [[lindex $iterms 0] getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    if {[llength [$old getITerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
}

# DOMAINS
set flops {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} { lappend flops $inst }
}
foreach flop $flops {
  [$flop findITerm SI] disconnect
}
set domains {}
foreach flop $flops {
  set root [clock_root $flop]
  if {$root eq ""} {
    utl::error FLW 902 "scan stitch: no clock port found for [$flop getName]"
  }
  dict lappend domains $root $flop
}

# STRINGS OF LINKED FLOPS
array unset next
array unset has_previous
foreach flop $flops {
  set reader [only_reader $flop]
  if {$reader ne "NULL" && $reader ne $flop && ![info exists has_previous($reader)]} {
    set next($flop) $reader
    set has_previous($reader) 1
  }
}

set chain_count 0
set chain_list {}
foreach {clock spec} $::env(ABE_SCAN_CHAINS) {
  if {![dict exists $domains $clock]} {
    utl::error FLW 903 "scan stitch: no flops on $clock"
  }
  set members [dict get $domains $clock]
  set strings {}
  array unset placed
  foreach flop $members {
    if {[info exists has_previous($flop)]} continue
    set string [list $flop]
    set placed($flop) 1
    set current $flop
    while {[info exists next($current)] && ![info exists placed($next($current))]} {
      set current $next($current)
      set placed($current) 1
      lappend string $current
    }
    lassign [[lindex $string 0] getLocation] x y
    lappend strings [list $x $y $string]
  }
  foreach flop $members {
    if {![info exists placed($flop)]} {
      lassign [$flop getLocation] x y
      lappend strings [list $x $y [list $flop]]
    }
  }

  # COLUMNS AND ORDER
  lassign $spec first count
  set total [llength $members]
  set per_chain [expr {double($total) / $count}]
  set by_x [lsort -integer -index 0 $strings]
  set columns {}
  set column {}
  set filled 0
  set index 0
  foreach item $by_x {
    lappend column $item
    incr filled [llength [lindex $item 2]]
    if {$filled >= ($index + 1) * $per_chain && $index < $count - 1} {
      lappend columns $column
      set column {}
      incr index
    }
  }
  lappend columns $column

  set index 0
  foreach column $columns {
    set xs [lmap item $column { lindex $item 0 }]
    set middle [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
    set up {}
    set down {}
    foreach item $column {
      if {[lindex $item 0] < $middle} { lappend up $item } else { lappend down $item }
    }
    set ordered [concat [lsort -integer -index 1 $up] [lsort -integer -decreasing -index 1 $down]]
    set chain {}
    foreach item $ordered {
      lappend chain {*}[lindex $item 2]
    }
    # A synchronizer's first stage may feed nothing but its second stage in
    # the functional modes, so it never ends a chain, where it would drive
    # the scan output. Such flops, which stand together, move to the front.
    set moved 0
    while {$moved < [llength $chain] - 1 && [string match {*sync.meta*} [[lindex $chain end] getName]]} {
      set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
      incr moved
    }

    # STITCH
    set bit [expr {$first + $index}]
    set previous [port_net "scan_in\[$bit\]"]
    foreach flop $chain {
      [$flop findITerm SI] connect $previous
      set previous [net_of $flop QN]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$flop getName]_scan_q"]
        [$flop findITerm QN] connect $previous
      }
    }
    connect_output "scan_out\[$bit\]" $previous
    lappend chain_list "scan_in\[$bit\] scan_out\[$bit\] [llength $chain] $clock"
    puts "scan stitch: chain $bit on $clock, [llength $chain] flops"
    if {[llength $chain] > $::env(ABE_SCAN_MAX_LENGTH)} {
      utl::warn FLW 904 "scan stitch: chain $bit holds [llength $chain] flops, over $::env(ABE_SCAN_MAX_LENGTH)"
    }
    incr index
    incr chain_count
  }
}
puts "scan stitch: $chain_count chains over [llength $flops] flops"

# TILE CHAINS
# A tile's chains pass straight between its pins and the top's scan ports.
if {[info exists ::env(ABE_TILE_CHAINS)]} {
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "abe_tile" && [regexp {\[(\d+)\\?\]} [$inst getName] -> index]} {
      dict set tiles $index $inst
    }
  }
  for {set tile 0} {$tile < 8} {incr tile} {
    if {![dict exists $tiles $tile]} {
      utl::error FLW 905 "scan stitch: no tile $tile"
    }
    set inst [dict get $tiles $tile]
    for {set chain 0} {$chain < $::env(ABE_TILE_CHAINS)} {incr chain} {
      set bit [expr {$tile * $::env(ABE_TILE_CHAINS) + $chain}]
      set input [$inst findITerm "scan_in\[$chain\]"]
      set output [$inst findITerm "scan_out\[$chain\]"]
      set in_net [port_net "scan_in\[$bit\]"]
      if {[$input getNet] ne $in_net} {
        $input disconnect
        $input connect $in_net
      }
      set out_net [$output getNet]
      if {$out_net eq "NULL"} {
        set out_net [odb::dbNet_create $block "u_tile_${tile}_scan_out_$chain"]
        $output connect $out_net
      }
      if {[[$block findBTerm "scan_out\[$bit\]"] getNet] ne $out_net} {
        connect_output "scan_out\[$bit\]" $out_net
      }
    }
  }
  puts "scan stitch: tile chains joined to the top's ports"

  # Each tile's chain k is the top's chain 18t + k, with the tile's length.
  set file [open $::env(ABE_TILE_CHAIN_LIST)]
  foreach line [split [read $file] \n] {
    if {![regexp {^scan_in\[(\d+)\] scan_out\[\d+\] (\d+) (\S+)$} $line -> chain length clock]} continue
    for {set tile 0} {$tile < 8} {incr tile} {
      set bit [expr {$tile * $::env(ABE_TILE_CHAINS) + $chain}]
      lappend chain_list "scan_in\[$bit\] scan_out\[$bit\] $length $clock"
    }
  }
  close $file
}

# CHAIN LIST
# One chain a line: scan input, scan output, flops and clock port, for the
# scan shift simulation.
set file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $file [join [lsort -dictionary $chain_list] \n]
close $file

# PORT BUFFERS
if {[info exists ::env(ABE_TRIM_PORT_BUFFERS)] && $::env(ABE_TRIM_PORT_BUFFERS)} {
  source [file join [file dirname [info script]] port_buffers.tcl]
}
