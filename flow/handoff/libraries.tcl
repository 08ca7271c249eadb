# CELL LIBRARIES OF ONE CORNER
# The kit's cells in the three Vt flavours that the flow uses, then the macro
# views that the session names.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set flavour [dict get {slow SS typical TT fast FF} $::env(ABE_CORNER)]
foreach vt {LVT RVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${flavour}_nldm_${release}.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${flavour}_nldm_220123.lib
}
foreach lib $::env(ABE_MACRO_LIBS) {
  read_liberty $lib
}
