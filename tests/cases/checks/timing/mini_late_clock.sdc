create_clock -name core_clk -period 500 [get_ports core_clk]
set_clock_latency -source 600 [get_clocks core_clk]
set_input_delay 700 -clock core_clk [get_ports din]
set_output_delay 50 -clock core_clk [get_ports dout]
