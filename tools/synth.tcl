# gatesyn tools/synth.tcl TOP OUT_DIR SDC FILE_LIST [BLACKBOX..]
lassign $argv top out sdc file_list
set blackboxes [lrange $argv 4 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out

set_thread_count 8

# LIBRARIES
# Slow corner, three Vt flavours. Macro views come last, since the first file sets the time unit.
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
foreach macro {fakeram7_64x256 fakeram7_256x256 fakeram7_128x64} {
  read_liberty $lib_dir/$macro.lib
}
if {[info exists ::env(ABE_TILE_LIB)] && $::env(ABE_TILE_LIB) ne ""} {
  read_liberty $::env(ABE_TILE_LIB)
}

# BARRED CELLS
# Registers map only to flops that have a scan twin (DFFHQN to SDFH), since the
# scan swap follows the floorplan. Clock gates stay as the RTL instantiates them.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* ASYNC_DFF* DHL* DLL* *DFFHQNV* *DFFHQNH*}
if {[info exists ::env(SYNTH_LEAK_PRICE)]} {
  set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]
}

# REGISTERS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# RTL
set files {}
foreach line [split [string trim [read [open $file_list]]] "\n"] {
  if {[string trim $line] ne ""} { lappend files [string trim $line] }
}
foreach box $blackboxes {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}$files

read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages

# REPORTS
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 20 > $out/paths.txt
report_wns > $out/wns.txt
report_self_check > $out/self_check.txt
write_netlist $out/$top.v
