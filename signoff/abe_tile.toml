include = "signoff/abe_tile.limits.toml"
design = "designs/abe_tile.json"

# POWER RUN
# Power and drop are taken on the workload's two steady steps by default. The
# virus run is chosen with -D power_run=test=virus -D power_from=steady_start_ns
# -D power_to=steady_end_ns, which windows it over its own steps 1 and 2. Both
# windows are figures that the bench prints.
[vars]
power_run = "test=workload"
power_from = "steady_start_ns"
power_to = "steady_end_ns"

[power]
workload = "$power_run"
from_ns = "$power_from"
to_ns = "$power_to"

# FEED POINTS
# The top joins the tile's M6 pins only where its M7 straps cross them, so the
# tile is fed at those crossings alone, in the tile's own coordinates. These
# are the crossings over u_tile[2] and u_tile[6], 11 a pin, the fewest of the
# four tile columns. Fed at each column's own crossings, the tile's virus drop
# was highest here at VDD (0.231%) and within 0.003% of the highest at VSS.
# The points move with the top's M7 pitch and offset and with the tile columns.
sources.VDD = [
  ["M6", 7.536, 1.437], ["M6", 18.336, 1.437], ["M6", 29.136, 1.437], ["M6", 39.936, 1.437], ["M6", 50.736, 1.437], ["M6", 61.536, 1.437], ["M6", 72.336, 1.437], ["M6", 83.136, 1.437], ["M6", 93.936, 1.437], ["M6", 104.736, 1.437], ["M6", 115.536, 1.437],
  ["M6", 7.536, 6.837], ["M6", 18.336, 6.837], ["M6", 29.136, 6.837], ["M6", 39.936, 6.837], ["M6", 50.736, 6.837], ["M6", 61.536, 6.837], ["M6", 72.336, 6.837], ["M6", 83.136, 6.837], ["M6", 93.936, 6.837], ["M6", 104.736, 6.837], ["M6", 115.536, 6.837],
  ["M6", 7.536, 12.237], ["M6", 18.336, 12.237], ["M6", 29.136, 12.237], ["M6", 39.936, 12.237], ["M6", 50.736, 12.237], ["M6", 61.536, 12.237], ["M6", 72.336, 12.237], ["M6", 83.136, 12.237], ["M6", 93.936, 12.237], ["M6", 104.736, 12.237], ["M6", 115.536, 12.237],
  ["M6", 7.536, 17.637], ["M6", 18.336, 17.637], ["M6", 29.136, 17.637], ["M6", 39.936, 17.637], ["M6", 50.736, 17.637], ["M6", 61.536, 17.637], ["M6", 72.336, 17.637], ["M6", 83.136, 17.637], ["M6", 93.936, 17.637], ["M6", 104.736, 17.637], ["M6", 115.536, 17.637],
  ["M6", 7.536, 23.037], ["M6", 18.336, 23.037], ["M6", 29.136, 23.037], ["M6", 39.936, 23.037], ["M6", 50.736, 23.037], ["M6", 61.536, 23.037], ["M6", 72.336, 23.037], ["M6", 83.136, 23.037], ["M6", 93.936, 23.037], ["M6", 104.736, 23.037], ["M6", 115.536, 23.037],
  ["M6", 7.536, 28.437], ["M6", 18.336, 28.437], ["M6", 29.136, 28.437], ["M6", 39.936, 28.437], ["M6", 50.736, 28.437], ["M6", 61.536, 28.437], ["M6", 72.336, 28.437], ["M6", 83.136, 28.437], ["M6", 93.936, 28.437], ["M6", 104.736, 28.437], ["M6", 115.536, 28.437],
  ["M6", 7.536, 33.837], ["M6", 18.336, 33.837], ["M6", 29.136, 33.837], ["M6", 39.936, 33.837], ["M6", 50.736, 33.837], ["M6", 61.536, 33.837], ["M6", 72.336, 33.837], ["M6", 83.136, 33.837], ["M6", 93.936, 33.837], ["M6", 104.736, 33.837], ["M6", 115.536, 33.837],
  ["M6", 7.536, 39.237], ["M6", 18.336, 39.237], ["M6", 29.136, 39.237], ["M6", 39.936, 39.237], ["M6", 50.736, 39.237], ["M6", 61.536, 39.237], ["M6", 72.336, 39.237], ["M6", 83.136, 39.237], ["M6", 93.936, 39.237], ["M6", 104.736, 39.237], ["M6", 115.536, 39.237],
  ["M6", 7.536, 44.637], ["M6", 18.336, 44.637], ["M6", 29.136, 44.637], ["M6", 39.936, 44.637], ["M6", 50.736, 44.637], ["M6", 61.536, 44.637], ["M6", 72.336, 44.637], ["M6", 83.136, 44.637], ["M6", 93.936, 44.637], ["M6", 104.736, 44.637], ["M6", 115.536, 44.637],
  ["M6", 7.536, 50.037], ["M6", 18.336, 50.037], ["M6", 29.136, 50.037], ["M6", 39.936, 50.037], ["M6", 50.736, 50.037], ["M6", 61.536, 50.037], ["M6", 72.336, 50.037], ["M6", 83.136, 50.037], ["M6", 93.936, 50.037], ["M6", 104.736, 50.037], ["M6", 115.536, 50.037],
]
sources.VSS = [
  ["M6", 8.528, 1.053], ["M6", 19.328, 1.053], ["M6", 30.128, 1.053], ["M6", 40.928, 1.053], ["M6", 51.728, 1.053], ["M6", 62.528, 1.053], ["M6", 73.328, 1.053], ["M6", 84.128, 1.053], ["M6", 94.928, 1.053], ["M6", 105.728, 1.053], ["M6", 116.528, 1.053],
  ["M6", 8.528, 6.453], ["M6", 19.328, 6.453], ["M6", 30.128, 6.453], ["M6", 40.928, 6.453], ["M6", 51.728, 6.453], ["M6", 62.528, 6.453], ["M6", 73.328, 6.453], ["M6", 84.128, 6.453], ["M6", 94.928, 6.453], ["M6", 105.728, 6.453], ["M6", 116.528, 6.453],
  ["M6", 8.528, 11.853], ["M6", 19.328, 11.853], ["M6", 30.128, 11.853], ["M6", 40.928, 11.853], ["M6", 51.728, 11.853], ["M6", 62.528, 11.853], ["M6", 73.328, 11.853], ["M6", 84.128, 11.853], ["M6", 94.928, 11.853], ["M6", 105.728, 11.853], ["M6", 116.528, 11.853],
  ["M6", 8.528, 17.253], ["M6", 19.328, 17.253], ["M6", 30.128, 17.253], ["M6", 40.928, 17.253], ["M6", 51.728, 17.253], ["M6", 62.528, 17.253], ["M6", 73.328, 17.253], ["M6", 84.128, 17.253], ["M6", 94.928, 17.253], ["M6", 105.728, 17.253], ["M6", 116.528, 17.253],
  ["M6", 8.528, 22.653], ["M6", 19.328, 22.653], ["M6", 30.128, 22.653], ["M6", 40.928, 22.653], ["M6", 51.728, 22.653], ["M6", 62.528, 22.653], ["M6", 73.328, 22.653], ["M6", 84.128, 22.653], ["M6", 94.928, 22.653], ["M6", 105.728, 22.653], ["M6", 116.528, 22.653],
  ["M6", 8.528, 28.053], ["M6", 19.328, 28.053], ["M6", 30.128, 28.053], ["M6", 40.928, 28.053], ["M6", 51.728, 28.053], ["M6", 62.528, 28.053], ["M6", 73.328, 28.053], ["M6", 84.128, 28.053], ["M6", 94.928, 28.053], ["M6", 105.728, 28.053], ["M6", 116.528, 28.053],
  ["M6", 8.528, 33.453], ["M6", 19.328, 33.453], ["M6", 30.128, 33.453], ["M6", 40.928, 33.453], ["M6", 51.728, 33.453], ["M6", 62.528, 33.453], ["M6", 73.328, 33.453], ["M6", 84.128, 33.453], ["M6", 94.928, 33.453], ["M6", 105.728, 33.453], ["M6", 116.528, 33.453],
  ["M6", 8.528, 38.853], ["M6", 19.328, 38.853], ["M6", 30.128, 38.853], ["M6", 40.928, 38.853], ["M6", 51.728, 38.853], ["M6", 62.528, 38.853], ["M6", 73.328, 38.853], ["M6", 84.128, 38.853], ["M6", 94.928, 38.853], ["M6", 105.728, 38.853], ["M6", 116.528, 38.853],
  ["M6", 8.528, 44.253], ["M6", 19.328, 44.253], ["M6", 30.128, 44.253], ["M6", 40.928, 44.253], ["M6", 51.728, 44.253], ["M6", 62.528, 44.253], ["M6", 73.328, 44.253], ["M6", 84.128, 44.253], ["M6", 94.928, 44.253], ["M6", 105.728, 44.253], ["M6", 116.528, 44.253],
  ["M6", 8.528, 49.653], ["M6", 19.328, 49.653], ["M6", 30.128, 49.653], ["M6", 40.928, 49.653], ["M6", 51.728, 49.653], ["M6", 62.528, 49.653], ["M6", 73.328, 49.653], ["M6", 84.128, 49.653], ["M6", 94.928, 49.653], ["M6", 105.728, 49.653], ["M6", 116.528, 49.653],
]

[files]
synth = "build/abe_tile/synth/abe_tile.v"
def = "build/abe_tile/results/6_final.def"
gds = "build/abe_tile/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/abe_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/abe_tile_shift.sdc"]

# PORT BUDGETS
# The top's share of each tile path, as the constraints give it. Memory read
# data leaves the top the macro access, the wire to the tile and two gates.
[[timing.port]]
name = ["qdo_rdata", "dq_rdata"]
input_ns = [0.1, 0.75]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["seq_*", "kv_load_*", "qdo_load_valid", "kv_rdata", "bc_*", "rst_n", "test_mode", "scan_en", "scan_in"]
input_ns = [0.04, 0.6]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["core_clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["part_*", "acc_*", "dq_wvalid", "dq_wdata", "scan_out"]
output_ns = [0.0, 0.8]
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan, the chains are stitched by location after global placement, and the tile puts each chain in clock-leaf order once the tree is built"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile holds no memory whose outputs test mode would bypass, so its test_mode port is read by nothing"
