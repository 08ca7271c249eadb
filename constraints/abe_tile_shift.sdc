# CORE CLOCK
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# SCAN SHIFT
# Shift holds the scan enable high.
set_case_analysis 1 [get_ports scan_en]
# Test mode is static during shift.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] abe_derates.tcl]
source [file join [file dirname [info script]] abe_tile_ports.tcl]
