# CORE CLOCK
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# FABRIC CLOCK
create_clock -name fab_clk -period 10000 [get_ports fab_clk]
set_clock_uncertainty -setup 30 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# SCAN SHIFT
# Shift holds the scan enable high.
set_case_analysis 1 [get_ports scan_en]
# Test mode is static during shift.
set_case_analysis 1 [get_ports test_mode]
# The BIST is idle during shift.
set_case_analysis 0 [get_ports mbist_en]
# Both resets are held inactive in shift, and in test mode they bypass their synchronizers.
set_case_analysis 1 [get_ports core_rst_n]
set_case_analysis 1 [get_ports fab_rst_n]

source [file join [file dirname [info script]] abe_derates.tcl]
source [file join [file dirname [info script]] abe_top_ports.tcl]
