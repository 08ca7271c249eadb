# SCAN FLOP SWAP
# Each DFFHQN takes its SDFH twin of the same drive and Vt, under the same
# name. The enable joins scan_en, and the scan input loops back from the flop's
# own output until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
  set old_master [$inst getMaster]
  if {[$old_master isBlock]} {
    continue
  }
  if {![regexp {^DFFHQNx([123])_(ASAP7_75t_.*)$} [$old_master getName] -> drive suffix]} {
    continue
  }
  set new_master [$db findMaster SDFHx${drive}_$suffix]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $new_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  set output [dict get $nets QN]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_scan_q]
    [$scan_flop findITerm QN] connect $output
  }
  [$scan_flop findITerm SI] connect $output
  incr swapped
}
puts "scan swap: $swapped flops now scan flops"

set plain 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [[$inst getMaster] isSequential] && ![string match SDFH* [[$inst getMaster] getName]] && ![string match ICG* [[$inst getMaster] getName]]} {
    incr plain
    puts "scan swap: no scan twin for [$inst getName] ([[$inst getMaster] getName])"
  }
}
if {$plain > 0} {
  utl::error FLW 901 "$plain sequential cells have no scan twin"
}
