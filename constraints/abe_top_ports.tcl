# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# MEMORY MACROS
# The fakeram views are typical only, so they take a 10% derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_*]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fab_clk]

# LINK IN
set link_inputs [get_ports {link_in_valid link_in_data[*] link_out_ready}]
set_input_delay {*}$fabric -max 450 $link_inputs
set_input_delay {*}$fabric -min 0 $link_inputs

# LINK OUT
set link_outputs [get_ports {link_out_valid link_out_data[*] link_in_ready}]
set_output_delay {*}$fabric -max 500 $link_outputs
set_output_delay {*}$fabric -min 0 $link_outputs

# TEST CONTROLS
set static_inputs [get_ports {test_mode scan_en}]
set_input_delay {*}$core -max 200 $static_inputs
set_input_delay {*}$core -min 20 $static_inputs

# MEMORY BIST
# mbist_en is asynchronous and enters a two-flop synchronizer in each domain.
# Like the resets it starts at the core clock's edge and is bounded to one
# fabric period with the trees left out, without a hold check.
set_input_delay -clock core_clk 0 [get_ports mbist_en]
set_max_delay -ignore_clock_latency 1000 -from [get_ports mbist_en]
set_false_path -hold -from [get_ports mbist_en]
set_output_delay {*}$core -max 400 [get_ports {mbist_done mbist_fail}]
set_output_delay {*}$core -min 0 [get_ports {mbist_done mbist_fail}]

# SCAN CHAINS
# Bits 0 to 167 are the tiles' and the top's core_clk chains, bits 168 to 175 the fab_clk chains.
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 168} {incr bit} {
  lappend core_scan_in "scan_in\[$bit\]"
  lappend core_scan_out "scan_out\[$bit\]"
}
set fabric_scan_in {}
set fabric_scan_out {}
for {set bit 168} {$bit < 176} {incr bit} {
  lappend fabric_scan_in "scan_in\[$bit\]"
  lappend fabric_scan_out "scan_out\[$bit\]"
}
set_input_delay {*}$core -max 200 [get_ports $core_scan_in]
set_input_delay {*}$core -min 20 [get_ports $core_scan_in]
set_output_delay {*}$core -max 400 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$fabric -max 200 [get_ports $fabric_scan_in]
set_input_delay {*}$fabric -min 20 [get_ports $fabric_scan_in]
set_output_delay {*}$fabric -max 400 [get_ports $fabric_scan_out]
set_output_delay {*}$fabric -min 0 [get_ports $fabric_scan_out]

# RESETS
# Both resets are asynchronous and enter through synchronizers. Each starts
# at its clock's edge, not at the mean arrival of the registers, and is
# bounded to one fabric period with the tree left out, without a hold check.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock fab_clk 0 [get_ports fab_rst_n]
set_max_delay -ignore_clock_latency 1000 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency 1000 -from [get_ports fab_rst_n]
set_false_path -hold -from [get_ports fab_rst_n]

# CLOCK DOMAIN CROSSINGS
# The link FIFOs carry Gray pointers and held entries between the asynchronous
# clocks. Each crossing is bounded to one fabric period with the clock trees left
# out, and its hold check is dropped because the clocks have no phase relation.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
