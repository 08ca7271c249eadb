# ROUTED TILE VIEWS
# One corner a session, so that each view gets its own corner's delays, with
# the parasitics extracted from the final layout.
set corner $::env(ABE_CORNER)
set views $::env(ABE_VIEWS)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set flavour [dict get {slow SS typical TT fast FF} $corner]

# The libraries that the flow reads for this corner
foreach vt {LVT RVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${flavour}_nldm_${release}.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${flavour}_nldm_220123.lib
}
read_db results/6_final.odb
read_sdc $views/abe_tile.sdc
set_propagated_clock [all_clocks]
read_spef results/6_final.spef

write_timing_model -library_name abe_tile_$corner $views/abe_tile_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/abe_tile.lef
}
