# CORE CLOCK
create_clock -name core_clk -period 1176 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# FABRIC CLOCK
create_clock -name fab_clk -period 1000 [get_ports fab_clk]
set_clock_uncertainty -setup 30 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# FUNCTIONAL MODE
# Memory bypass and reset bypass off in functional mode.
set_case_analysis 0 [get_ports test_mode]
# The layout flow sets ABE_FREE_TEST_INPUTS, so that shift and BIST paths are
# repaired there too and scan_en gets its buffer tree. Sign-off reads this file without it.
if {![info exists ::env(ABE_FREE_TEST_INPUTS)]} {
  # No scan shift in functional mode.
  set_case_analysis 0 [get_ports scan_en]
  # The BIST is idle in functional mode.
  set_case_analysis 0 [get_ports mbist_en]
} else {
  # The free test inputs count from the core clock's mean arrival, which a
  # bound with the trees left out would charge to their fab_clk registers.
  # Every sign-off mode holds these inputs by case analysis, so the flow
  # leaves their fab_clk paths out too.
  set_false_path -from [get_ports {test_mode scan_en}] -to [get_clocks fab_clk]
}

source [file join [file dirname [info script]] abe_derates.tcl]
source [file join [file dirname [info script]] abe_top_ports.tcl]
