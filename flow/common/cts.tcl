# CLOCK WIRE VALUES
# The tree is built and timed with M5's values (19 ohm/um) in place of the
# platform's 51 ohm/um for clock wires. The routed tree takes M2 to M6 in the
# tile and M2 to M7 in the top, about 22 and 24 ohm/um over its length.
set_wire_rc -clock -layer M5

# CLOCK GATES IN SLVT
# The RTL's clock gates come as RVT ICGx1, which repair may not touch. Their
# SLVT twins take 14 ps off every gated branch at the slow corner. In the top
# these are the memory wrappers' gates, which carry the macros' clocks, and
# the gates of the holding registers. The spare islands' clock gates keep
# their master, since no stage may resize a spare.
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  if {[regexp {^(ICGx[0-9]+_ASAP7_75t_)R$} $master -> stem]} {
    replace_cell [get_cells [$inst getName]] ${stem}SL
    incr gates
  }
}
puts "cts: $gates clock gates in SLVT"

# SCAN PORT BUFFERS
# This step and the next mend the stitched netlist, not the tree.
# The chains are stitched after the flow has buffered the ports, so a scan
# port can meet a flop pin or an inverter directly. Each such port gets a
# buffer of its own, kept by dont_touch, as every other port has one. The
# port stays on its net, whose name the netlist gives the port, and the
# cells move to a new net behind the buffer.
proc lone_buffer {net} {
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} { return 0 }
  set master [[[lindex $iterms 0] getInst] getMaster]
  string match BUF* [$master getName]
}

set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set core_bottom [[$block getCoreArea] yMin]
set buffered 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match {scan_in*} $name] && ![string match {scan_out*} $name]} continue
  set port_net [$bterm getNet]
  if {$port_net eq "NULL" || [lone_buffer $port_net]} continue
  set stem [string map {[ _ ] {}} $name]
  set cell_net [odb::dbNet_create $block ${stem}_cells]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $cell_net
  }
  set buffer [odb::dbInst_create $block $master ${stem}_port_buffer]
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $cell_net
  } else {
    [$buffer findITerm A] connect $cell_net
    [$buffer findITerm Y] connect $port_net
  }
  $buffer setLocation [[$bterm getBBox] xMin] $core_bottom
  $buffer setPlacementStatus PLACED
  set_dont_touch [get_cells [$buffer getName]]
  incr buffered
}
global_connect
puts "cts: $buffered scan ports buffered"

# NETS NAMED AFTER PORTS
# A tie net that fed a scan output in the RTL and also feeds a flop keeps the
# port's name after the stitch. The netlist would write it as the port, with
# two drivers, so it gets a name of its own.
set renamed 0
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    $net rename [string map {[ _ ] {}} [$bterm getName]]_inner
    incr renamed
  }
}
puts "cts: $renamed inner nets renamed"
