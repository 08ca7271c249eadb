include = "signoff/abe_top.limits.toml"
design = "design.json"
patience = 3

# POWER RUN
# As at the tile, power and drop are taken on the workload's two steady steps
# by default, and on the virus run's own steps 1 and 2 with
# -D power_run=test=virus -D power_from=steady_start_ns
# -D power_to=steady_end_ns. Each tile copy counts the power of the tile's run
# in the folder tile_run, so the virus run also names the tile's virus run
# there.
[vars]
power_run = "test=workload"
power_from = "steady_start_ns"
power_to = "steady_end_ns"
tile_run = "build/signoff/abe_tile"

[power]
workload = "$power_run"
from_ns = "$power_from"
to_ns = "$power_to"

[files]
synth = "build/abe_top/synth/abe_top.v"
def = "build/abe_top/results/6_final.def"
gds = "build/abe_top/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/abe_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/abe_top_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/abe_top_mbist.sdc"]

# PORT BUDGETS
# The link budgets are the specification's, in every mode. Test ports take
# 200 ps at the inputs, and test and BIST outputs 400 ps. mbist_en is
# asynchronous, like the resets.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["link_in_valid", "link_in_data", "link_out_ready"]
modes = ["shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["link_out_valid", "link_out_data", "link_in_ready"]
modes = ["shift"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_in", "scan_en", "test_mode"]
input_ns = [0.02, 0.2]

[[timing.port]]
name = ["scan_out", "mbist_done", "mbist_fail"]
output_ns = [0.0, 0.4]

# MACROS
# The fakeram views are typical only. Sign-off reads a copy of each view
# without internal power, so that every macro counts exactly the power that
# [power] gives it.
[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "build/views/fakeram7_64x256.lib" }
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x256.lef"
lib = { typical = "build/views/fakeram7_256x256.lib" }
model = ["rtl/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = { typical = "build/views/fakeram7_128x64.lib" }
model = ["rtl/macros/fakeram7_128x64.sv"]

# The tile is hardened once and placed eight times.
[[macro]]
name = "abe_tile"
lef = "build/abe_tile/abstract/abe_tile.lef"
gds = "build/abe_tile/results/6_final.gds"
lib = { slow = "build/abe_tile/abstract/abe_tile_slow.lib", typical = "build/abe_tile/abstract/abe_tile_typical.lib", fast = "build/abe_tile/abstract/abe_tile_fast.lib" }
report = "$tile_run/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan, and the chains are stitched by location after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
modes = ["func", "mbist"]
reason = "asynchronous resets, each synchronized into its own domain"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "test mode select, changed only while both resets are low and fixed by case analysis in every mode"

[[crossing]]
scheme = "synchroniser"
from = ["mbist_en"]
reason = "the BIST enable changes with both clocks running and enters each domain through a two-flop synchronizer"

# Names below are the synthesized netlist's. The crossings check has not run
# on them yet, since it needs a routed layout.
[[crossing]]
scheme = "synchroniser"
from = ["u_link_rx.u_fifo.wgray", "u_link_rx.u_fifo.rgray", "u_link_tx.u_fifo.wgray", "u_link_tx.u_fifo.rgray"]
gated_by = ["u_link_rx.u_fifo.u_wflush.open_q", "u_link_rx.u_fifo.u_rflush.open_q", "u_link_tx.u_fifo.u_wflush.open_q", "u_link_tx.u_fifo.u_rflush.open_q"]
reason = "Gray-coded FIFO pointers, each copy held at zero while its side of the FIFO is closed"

[[crossing]]
scheme = "synchroniser"
from = ["u_link_rx.u_fifo.u_wflush.req", "u_link_rx.u_fifo.u_wflush.ack", "u_link_rx.u_fifo.u_rflush.req", "u_link_rx.u_fifo.u_rflush.ack", "u_link_tx.u_fifo.u_wflush.req", "u_link_tx.u_fifo.u_wflush.ack", "u_link_tx.u_fifo.u_rflush.req", "u_link_tx.u_fifo.u_rflush.ack"]
reason = "level handshake that flushes both sides of a FIFO after a reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_link_tx.pad_flag"]
reason = "the padded flag of the transmit side reaches the core side through the flush handshake's info synchronizer, and is taken there only with the handshake's acknowledge, after it has been held for the whole handshake"

[[crossing]]
scheme = "qualified"
from = ["u_link_rx.u_fifo.g_entry*.storage", "u_link_tx.u_fifo.g_entry*.storage"]
reason = "FIFO entries, read only behind the synchronized write pointer"
