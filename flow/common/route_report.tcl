# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
set stage 5_1_grt
source [file join [file dirname [info script]] timing_report.tcl]
