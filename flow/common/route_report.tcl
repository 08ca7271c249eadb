# TIMING REPAIR AT GLOBAL ROUTE
# Where the flow's own repair here is skipped, setup and hold are repaired
# on the global routes without the repair of slew and load, and the moved
# cells' nets are routed again.
if {$::env(SKIP_INCREMENTAL_REPAIR)} {
  estimate_parasitics -global_routing
  repair_timing_helper
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
}

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
set stage 5_1_grt
source [file join [file dirname [info script]] timing_report.tcl]
