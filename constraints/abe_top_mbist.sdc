# CORE CLOCK
create_clock -name core_clk -period 1176 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# FABRIC CLOCK
create_clock -name fab_clk -period 1000 [get_ports fab_clk]
set_clock_uncertainty -setup 30 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# MEMORY BIST
# mbist_en is left free, since it rises and falls with both clocks running.
# This mode therefore times the BIST with the function paths and the
# enable's synchronizers.
# No scan shift during the BIST.
set_case_analysis 0 [get_ports scan_en]
# The BIST reads the macros, so the memory bypass is off.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] abe_derates.tcl]
source [file join [file dirname [info script]] abe_top_ports.tcl]
