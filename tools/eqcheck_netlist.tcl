# ABE_ODB=IN.odb ABE_NETLIST=OUT.v laypnr -exit eqcheck_netlist.tcl
# The copy for the equivalence check drops scan_out, which the reference lacks,
# and the tap and fill cells, which have no function.
set odb $::env(ABE_ODB)
set netlist $::env(ABE_NETLIST)
read_db $odb
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    set net [$bterm getNet]
    odb::dbBTerm_destroy $bterm
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $netlist
