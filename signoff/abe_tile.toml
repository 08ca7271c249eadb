include = "signoff/abe_tile.limits.toml"
design = "designs/abe_tile.json"

# POWER RUN
# Power and drop are taken on the workload's two steady steps by default. The
# virus run is chosen with -D power_run=test=virus -D power_from=run_start_ns
# -D power_to=run_end_ns, which windows it from its start packet to its
# end-of-run status. Both windows are figures that the bench prints.
[vars]
power_run = "test=workload"
power_from = "steady_start_ns"
power_to = "steady_end_ns"

[power]
workload = "$power_run"
from_ns = "$power_from"
to_ns = "$power_to"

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
reason = "scan flops replace the plain flops after the floorplan, and the chains are stitched by location after global placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile holds no memory whose outputs test mode would bypass, so its test_mode port is read by nothing"
