# CORE CLOCK
create_clock -name core_clk -period 1176 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# FUNCTIONAL MODE
# Memory bypass and reset bypass off in functional mode.
set_case_analysis 0 [get_ports test_mode]
# The layout flow sets ABE_FREE_TEST_INPUTS, so that shift paths get their
# hold repair there and scan_en its buffer tree. Sign-off reads this file without it.
if {![info exists ::env(ABE_FREE_TEST_INPUTS)]} {
  # No scan shift in functional mode.
  set_case_analysis 0 [get_ports scan_en]
}

source [file join [file dirname [info script]] abe_derates.tcl]
source [file join [file dirname [info script]] abe_tile_ports.tcl]
