kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 2.1

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_64x256 = 3.0, fakeram7_256x256 = 5.0, fakeram7_128x64 = 1.5 }

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "mbist"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["fab_clk"]
modes = ["func", "mbist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["fab_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["link_in_valid", "link_in_data", "link_out_ready"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["link_out_valid", "link_out_data", "link_in_ready"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.5]

[[goal]]
figure = "bench_block_cycles"
max = 10240

# Outline at RTL freeze: 539.136 x 270.0 um (2:1), within 1%.
[[goal]]
figure = "die_area_um2"
min = 144111
max = 147022
