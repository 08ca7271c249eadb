# TILE VIEWS
# One corner a session, so that each view gets its own corner's delays.
set corner $::env(ABE_CORNER)
set views $::env(ABE_VIEWS)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set flavour [dict get {slow SS typical TT fast FF} $corner]

foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${flavour}_nldm_*.lib.gz]
  }
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${flavour}_nldm_*.lib]
}
read_db results/3_place.odb
read_sdc $views/abe_tile.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name abe_tile_$corner $views/abe_tile_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/abe_tile.lef
}
