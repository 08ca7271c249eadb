# TIMING REPAIR AT GLOBAL ROUTE
# Where the flow's own repair here is skipped, setup and hold are repaired
# on the global routes without the repair of slew and load, and the moved
# cells' nets are routed again.
if {$::env(SKIP_INCREMENTAL_REPAIR)} {
  estimate_parasitics -global_routing
  repair_timing_helper
  # The timing repair's new buffers can drive long nets (568 um at 0.75 ns
  # of slew on the first routed top). Slew and load are repaired on
  # placement estimates, where nets over the tiles take no tighter edges.
  # Nets behind test_mode are constant under the functional case analysis and
  # get neither wire estimates nor slew, while sign-off judges slew in every
  # mode (an INVx1 on a 150 um reset-bypass net at 0.498 ns). Slew and load
  # are repaired with test_mode free, released before the estimate.
  unset_case_analysis [get_ports test_mode]
  estimate_parasitics -placement
  repair_design_helper
  set_case_analysis 0 [get_ports test_mode]
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
}

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
set stage 5_1_grt
source [file join [file dirname [info script]] timing_report.tcl]
