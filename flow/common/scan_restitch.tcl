# SCAN ORDER BY CLOCK LEAF
# The chains are stitched by location before the tree exists. A hop between
# flops on different leaves, and most of all under different clock gates,
# meets the skew between them and needed a hold buffer in one case of three,
# where a hop within one leaf never did. Once the tree is built, each chain
# keeps its flops and its ends, and its flops are regrouped by leaf: the
# leaves follow one another in the order of their mean place on the old
# chain, and the flops of one leaf keep their old order. A flop that feeds
# the next one's data pin stays just ahead of it. Each old link keeps its
# wiring and goes with the flop that drives it.
set block [ord::get_db_block]

proc restitch_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { return NULL }
  return [$iterm getNet]
}

# The net's driving instance, or NULL for a port or an undriven net.
proc restitch_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

# The scan flop whose SI pin sits on the net, or NULL.
proc restitch_next {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  return NULL
}

# The flop behind a link net, through the buffers and inverters that repair put on it.
proc restitch_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [restitch_driver $net]
    if {$driver eq "NULL"} { return NULL }
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master]} { return $driver }
    if {![regexp {^(BUF|INV)} $master]} { return NULL }
    set net [restitch_net $driver A]
    if {$net eq "NULL"} { return NULL }
  }
  return NULL
}

# Whether the flop's data pin reads the other flop, directly or through one buffer or inverter.
proc restitch_feeds {from to} {
  set net [restitch_net $to D]
  if {$net eq "NULL"} { return 0 }
  set driver [restitch_driver $net]
  if {$driver eq $from} { return 1 }
  if {$driver ne "NULL" && [regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
    return [expr {[restitch_source $net] eq $from}]
  }
  return 0
}

set moved_chains 0
set leaf_changes_before 0
set leaf_changes_after 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^scan_in\[(\d+)\]$} $name -> bit]} continue
  set out_bterm [$block findBTerm "scan_out\[$bit\]"]
  if {$out_bterm eq "NULL"} continue

  # FOLLOW THE CHAIN
  # start is the net at the first flop's SI, link(f) the net at the SI of
  # f's successor, and the last link the net that the scan output reads.
  set port_net [$bterm getNet]
  set start NULL
  set first [restitch_next $port_net]
  if {$first ne "NULL"} {
    set start $port_net
  } else {
    foreach iterm [$port_net getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        set out [restitch_net $inst Y]
        if {$out ne "NULL" && [restitch_next $out] ne "NULL"} {
          set start $out
          set first [restitch_next $out]
        }
      }
    }
  }
  if {$first eq "NULL"} continue

  set out_net [$out_bterm getNet]
  set out_reader NULL
  set end_net $out_net
  set driver [restitch_driver $out_net]
  if {$driver ne "NULL" && [regexp {^BUF} [[$driver getMaster] getName]]} {
    set out_reader [$driver findITerm A]
    set end_net [$out_reader getNet]
  }

  set chain {}
  array unset link
  set current $first
  set done 0
  while {!$done} {
    lappend chain $current
    # The successor's SI net is driven from this flop's QN, maybe through repair cells.
    set successor NULL
    set successor_net NULL
    set queue [list [restitch_net $current QN]]
    while {[llength $queue] > 0 && $successor eq "NULL"} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {$net eq "NULL"} continue
      if {$net eq $end_net} {
        set link($current) $net
        set done 1
        break
      }
      set candidate [restitch_next $net]
      if {$candidate ne "NULL"} {
        set successor $candidate
        set successor_net $net
        break
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && [$inst findITerm A] ne $out_reader} {
          lappend queue [restitch_net $inst Y]
        }
      }
    }
    if {$done} break
    if {$successor eq "NULL"} {
      utl::error FLW 910 "scan restitch: chain $bit breaks after [$current getName]"
    }
    set link($current) $successor_net
    set current $successor
    if {[llength $chain] > 100000} {
      utl::error FLW 911 "scan restitch: chain $bit does not end"
    }
  }

  # UNITS AND LEAVES
  set units {}
  set unit [list [lindex $chain 0]]
  for {set index 1} {$index < [llength $chain]} {incr index} {
    set flop [lindex $chain $index]
    if {[restitch_feeds [lindex $unit end] $flop]} {
      lappend unit $flop
    } else {
      lappend units $unit
      set unit [list $flop]
    }
  }
  lappend units $unit

  array unset leaf_sum
  array unset leaf_count
  set position 0
  set keyed {}
  foreach unit $units {
    set leaf [[restitch_net [lindex $unit 0] CLK] getName]
    if {![info exists leaf_sum($leaf)]} {
      set leaf_sum($leaf) 0
      set leaf_count($leaf) 0
    }
    incr leaf_sum($leaf) $position
    incr leaf_count($leaf)
    lappend keyed [list $leaf $position $unit]
    incr position
  }
  set sorted {}
  foreach item $keyed {
    lassign $item leaf position unit
    lappend sorted [list [expr {double($leaf_sum($leaf)) / $leaf_count($leaf)}] $leaf $position $unit]
  }
  set sorted [lsort -real -index 0 [lsort -integer -index 2 $sorted]]
  set order {}
  foreach item $sorted {
    lappend order {*}[lindex $item 3]
  }

  # A synchronizer's first stage never ends a chain.
  set turned 0
  while {$turned < [llength $order] - 1 && [string match {*sync.meta*} [[lindex $order end] getName]]} {
    set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
    incr turned
  }

  for {set index 1} {$index < [llength $chain]} {incr index} {
    if {[restitch_net [lindex $chain $index] CLK] ne [restitch_net [lindex $chain [expr {$index - 1}]] CLK]} {
      incr leaf_changes_before
    }
    if {[restitch_net [lindex $order $index] CLK] ne [restitch_net [lindex $order [expr {$index - 1}]] CLK]} {
      incr leaf_changes_after
    }
  }

  # STITCH AGAIN
  foreach flop $chain {
    [$flop findITerm SI] disconnect
  }
  set previous $start
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous $link($flop)
  }
  if {$previous ne $end_net} {
    if {$out_reader ne "NULL"} {
      # The scan ports' own buffers are dont_touch, which holds their pins too.
      set buffer [$out_reader getInst]
      set kept [$buffer isDoNotTouch]
      $buffer setDoNotTouch 0
      $out_reader disconnect
      $out_reader connect $previous
      $buffer setDoNotTouch $kept
    } else {
      utl::error FLW 912 "scan restitch: chain $bit ends on a port without a buffer"
    }
  }
  incr moved_chains
}
puts "scan restitch: $moved_chains chains, leaf changes along the chains $leaf_changes_before before and $leaf_changes_after after"
