# ERROR COUNT ECO
# Release 1.3 is the routed top of release 1.2 with the error count in the
# status word, added by an ECO on that database (runs/eco-error-count.rst).
# The limits are the top's. files.synth is the patched RTL's netlist, against
# which equivalence compares the final one.
include = "signoff/abe_top.limits.toml"
design = "build/eco/error_count/src/design.json"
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
synth = "build/eco/error_count/synth/abe_top.v"
def = "build/eco/error_count/results/6_final.def"
gds = "build/eco/error_count/results/6_final.gds"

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
# The link budgets are the specification's, in every mode. Test and BIST
# ports take 200 ps at the inputs and 400 ps at the outputs.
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
name = ["scan_in", "scan_en", "test_mode", "mbist_en"]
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

# FROZEN
# Release 1.2's routed top, which make rebuilds from the frozen sources, is the
# start. Unchanged cells keep their places, and the tiles, macros, grid, pins
# and outline stay. The clock tree keeps its cells and places.
[frozen]
start = "build/abe_top/results/6_final.def"
keep = ["placement", "clock_tree", "pins", "outline", "ports"]
# The grid's top layers carry no signal, so their wires and vias stay whole.
layers = ["M8", "V8", "M9"]
# The new flops and their clock gate join the clock tree beside u_cfg.error.
# The gates, repair and hold buffers of the old cones of status bits [31:16]
# are removed, as build/eco/error_count/reports/eco_changes.txt lists them.
except = [
  "u_cfg.error_count*", "u_cfg.u_error_count_gate*",
  "_073580_", "_073581_", "_073582_", "_073583_", "_073584_", "_073585_",
  "_073586_", "_073587_", "_073588_", "_073589_", "_073590_", "_073591_",
  "_073592_", "_073593_", "_073594_", "_073595_", "_073596_", "_073597_",
  "_073598_", "_073599_", "_073600_", "_073601_", "_073602_", "_073603_",
  "_073604_", "_073605_", "_073606_", "_073607_", "_073608_", "_073609_",
  "_073610_", "_073611_", "hold111183", "hold111184", "hold111462",
  "hold111463", "hold115451", "hold116977", "load_slew73745",
  "load_slew73746", "rebuffer13709", "rebuffer63927", "rebuffer67674",
  "rebuffer77915", "rebuffer77916", "rebuffer82537", "rebuffer82591"
]
reason = "the error count is added on release 1.2's routed top: its flops and clock gate are new sinks of the tree, and the old cones of status bits [31:16] are removed"

# ECO TARGETS
[[goal]]
figure = "eco_instances"
value = "cells_added + cells_removed + cells_resized"
max = 400

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"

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
from = ["test_mode", "mbist_en"]
reason = "static test and BIST controls, set before the clocks start"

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
