# Muar-ABE

Muar-ABE is the ring-attention backward engine of a training accelerator:
one engine per attention core, taken from RTL to GDS in the ASAP7 kit at
850 MHz. It keeps 64 query rows resident and updates blocks of 16 keys, with
their values and FP32 gradient accumulators, as they pass around a ring of
engines. One logic-only compute tile (`abe_tile`) is hardened once and placed
eight times under the top (`abe_top`), with 20 SRAM macros in the top's
central band.

![The placed top: eight tiles in two rows, the memory groups and the block memories in the central band](doc/images/abe_top.png)

The picture is the placed top of run 19 in `runs/top-band.rst` (tiles as
abstracts). `doc/images/abe_tile.png` shows the routed tile.

The design is **not signed off**. The tile is routed to GDS and its sign-off
is open on two items; the top is placed but does not route yet. The open
items stand in `signoff/pending` with their figures.

## Targets and results

Figures come from the runs named; `runs/README.rst` has the table of all
runs. SS is 0.63 V and 100 C, FF the fast corner.

| Target (specification) | Measured | Run |
|---|---|---|
| Core clock 850 MHz at SS, tile | setup +25.7 ps after extraction, hold +8.0 ps at FF | `tile-signoff`, sign-off run 2 |
| Core clock 850 MHz at SS, top | setup +28.9 ps, hold +36.3 ps, placed, ideal clocks | `top-band`, run 19 |
| Fabric clock 1.0 GHz, link budgets 450 / 500 ps | constrained; met at top placement | `top-band`, run 19 |
| Core clock insertion at most 595 ps, skew at most 100 ps across top and tiles | tile alone: 141 ps mean insertion, 22.7 ps skew; top tree not built | `tile-clock-tree` |
| SLVT at most 28% of cells | tile 4.74% (routed), top 3.06% (placed), 4.18% of all 294,135 cells | own SLVT check on `tile-route` and `top-band` run 19 |
| Utilization: tiles 58%, top 52% | tile 60.2% placed, 63% routed; top 57.4% placed | `top-band`, `tile-route` |
| Channels between tiles at most 10 um | 10 um, under placement blockages | floorplan check on `top-band` run 19 |
| Static IR drop at most 3% at 1.25 x virus power, both levels | tile alone 0.158% (limit 0.3%); top not routed | `tile-signoff` |
| Virus power at least 1.2 x workload | not measured yet | |
| Chains of at most 400 flops | 176 chains; longest 379 in the tile, 308 in the top's own logic | floorplan check on `top-band` run 19 |
| Block of 64 x 16 pairs in 10,240 core cycles | `FIGURE block_cycles 10240` | bench, workload run |
| Loop through the top at most 20 cycles | 19 cycles to the tile's port, 20 with its input register (RTL assertion) | `SOFTMAX_LATENCY` |
| Memory BIST of all 20 macros | passes on the RTL in 2,570 core cycles; netlist run not done | bench, bist run |
| Cells: about 28,000 a tile and 18,000 of the top's own | tile 20,630 at `LANES` = 4; top own 49,235 | `doc/plan.rst`, Sizes and margins |
| Global route of the top | overflows by 162,275 tracks (M6 at 68%) | `top-band`, run 19 |

The figures of this table come from commit 14c6588 and the runs named.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file; `rtl/macros/` holds the memory models |
| `tb/` | the self-checking testbench (runs listed in `tb/README.rst`) |
| `model/` | the bit-exact reference model and the generator of `tests/cases/` |
| `murphi/` | protocol models of the ring exchange and the compute pipeline (`make model`) |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, pins, power grid, scan and placement scripts and settings |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/` | the project's own checks |
| `doc/` | plan, interface, microarchitecture, design review, protocol models |
| `runs/` | the run table and the records of runs that decided something |

## Tools

The project needs the `signoff` command, which is its sign-off of both
levels (only SIGNOFF PASS is signed off), and the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, with Verilator,
Yosys, OpenROAD and OpenROAD-flow-scripts, KLayout and Python 3 with pytest.
`make model` also needs Debian's rumur, which `scripts/install_model_tools.sh`
installs.

## Test command

    bash .ci/run

runs the model tests and the project's own check tests, the sign-off of
the sources, the testbench, coverage and mutants, the tile's flow through
placement, equivalence of that netlist with the RTL, the early sign-off of
both levels and the floorplan check. `make signoff-tile` runs the tile's
whole sign-off on its routed layout.
