# TIMING OF THE ROUTED LEVEL
# Each corner reads the final parasitics.
foreach corner [lmap scene [sta::scenes] { $scene name }] {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set stage 6_final
source [file join [file dirname [info script]] timing_report.tcl]
