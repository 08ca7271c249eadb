# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# MEMORY READ DATA
# The top's share covers the macro access with its 10% derate, the wire to
# this edge and the test bypass. The tile keeps about 390 ps to its input
# registers.
set memory_inputs [get_ports {qdo_rdata[*] dq_rdata[*]}]
set_input_delay {*}$core -max 750 $memory_inputs
set_input_delay {*}$core -min 100 $memory_inputs

# SEQUENCER AND OPERAND LOADS
# kv_rdata comes from the top's kv bus register, with no gate after it.
set sequencer_inputs [get_ports {seq_* kv_load_* qdo_load_valid kv_rdata[*]}]
set_input_delay {*}$core -max 600 $sequencer_inputs
set_input_delay {*}$core -min 40 $sequencer_inputs

# BROADCAST
set broadcast_inputs [get_ports {bc_valid bc_p[*] bc_ds[*]}]
set_input_delay {*}$core -max 600 $broadcast_inputs
set_input_delay {*}$core -min 40 $broadcast_inputs

# RESET AND TEST
set control_inputs [get_ports {rst_n test_mode scan_en scan_in[*]}]
set_input_delay {*}$core -max 600 $control_inputs
set_input_delay {*}$core -min 40 $control_inputs

# PARTIALS, WRITE-BACK AND DQ
set result_outputs [get_ports {part_valid part_s[*] part_dp[*] acc_valid acc_wdata[*] dq_wvalid dq_wdata[*]}]
set_output_delay {*}$core -max 800 $result_outputs
set_output_delay {*}$core -min 0 $result_outputs

# SCAN OUT
set_output_delay {*}$core -max 800 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
