# Muar-ABE

Muar-ABE is the ring-attention backward engine of a training accelerator:
one engine per attention core, taken from RTL to GDS in the ASAP7 kit at
850 MHz. It keeps 64 query rows resident and updates blocks of 16 keys, with
their values and FP32 gradient accumulators, as they pass around a ring of
engines. One logic-only compute tile (`abe_tile`) is hardened once and placed
eight times under the top (`abe_top`), with 20 SRAM macros in the top's
central band.

![The routed top: eight tiles in two rows, the memory groups and the block memories in the central band](doc/images/abe_top.png)

The picture is the routed top of run 28 in `runs/top-route.rst` (tiles as
abstracts). `doc/images/abe_tile.png` shows the routed tile.

The tile is signed off (SIGNOFF PASS, `runs/tile-signoff.rst`). The top is
routed to GDS with no router violation and has had six whole sign-off
runs, the first five stopped once their failures were understood and fixed
in the next route (`runs/top-signoff.rst`); it is not signed off. Its open items stand
in `signoff/pending` with the run that last judged each, and the misses of
the project's own checks are listed below.

## Targets and results

Figures come from the runs named; `runs/README.rst` has the table of all
runs. SS is 0.63 V and 100 C, FF the fast corner.

| Target (specification) | Measured | Run |
|---|---|---|
| Core clock 850 MHz at SS, tile | setup +57.6 ps, hold +6.2 ps at FF, extracted; SIGNOFF PASS | `tile-signoff` |
| Core clock 850 MHz at SS, top | setup and hold met in all three modes at SS, TT and FF at sign-off; two pins over the slew limit (0.498 ns against 0.32 ns) | `top-signoff`, run 6 on route run 33 |
| Fabric clock 1.0 GHz, link budgets 450 / 500 ps | met at sign-off | `top-signoff`, run 6 |
| Core clock insertion at most 595 ps, skew at most 100 ps across top and tiles | 514.0 ps, 48.9 ps skew over 58,891 register clock pins (flat, func, SS) | own clock tree check on route run 33 |
| SLVT at most 28% of cells | tile 5.3%, top 5.9%, 5.5% of all 281,366 routed cells | own SLVT check on run 28 |
| Utilization: tiles 58%, top 52% | tile 61.0% routed (58.2% placed); top 51.1% routed (50.5% placed) | own utilization check on run 28 |
| Channels between tiles at most 10 um | 9.94 um, under placement blockages | floorplan check on run 28 |
| Static IR drop at most 3% at 1.25 x virus power, both levels | 0.256% by the own check, which finds no top node over the tiles and so counts the top's drop there near zero; bounded by hand at 0.757% with the top's worst drop (2.81 mV) and the tile's (1.43 mV) | own drop check and virus runs on route run 33 |
| Virus power at least 1.2 x workload | tile 8.75 mW against 8.31 mW (1.05); top's own logic and memories 31.5 mW against 33.2 mW (0.95); fails | own power ratio check on route run 33 |
| Chains of at most 400 flops | 176 chains; longest 368 in the tile, 317 in the top's own logic; none ends on a synchronizer's first stage from route run 33 | floorplan check on run 29 |
| Block of 64 x 16 pairs in 10,240 core cycles | `FIGURE block_cycles 10240`, from two steady steps | bench, workload run |
| Block move in 1,536 fabric cycles each way | 1,537 from header to last word, each way | bench, virus and workload runs |
| Loop through the top at most 20 cycles | 19 cycles to the tile's port, 20 with its input register (RTL assertion) | `SOFTMAX_LATENCY` |
| Memory BIST of all 20 macros | passes on the final netlists of both levels in 2,570 core cycles, `mbist_fail` low | own BIST check on route run 33 |
| Cells: about 28,000 a tile and 18,000 of the top's own | tile 19,369 at `LANES` = 4; top own 49,722 at synthesis | synthesis of run 28 |

## Own checks

`make own-checks` on route run 33 and its sign-off outputs:

| Check | Verdict |
|---|---|
| Flat timing, 3 modes at SS and FF | pass, worst +6.2 ps (hold, func, FF); func SS setup +33.4 ps, hold +25.9 ps |
| Clock tree across top and tiles | pass, 514.0 ps insertion, 48.9 ps skew |
| SLVT share | pass, 5.3% tile, 5.9% top |
| Utilization | pass, tile 61.0%, top 51.1% |
| Scan shift | pass, 176 of 176 chains, longest 368 flops |
| Reset, no unknown control output | pass, 516 core cycles on the netlists |
| Memory BIST on the netlists | pass, 2,570 core cycles |
| Drop over both levels at 1.25 x virus power | pass at 0.256%, with the weakness in the table above |
| Virus to workload power | fails, 0.95 at the top and 1.05 at the tile |

## RTL freeze

The RTL is frozen at the commit that takes the registered `link_in_ready`
back out ("Receive side: link_in_ready as before"), with the dQ read-out in
two halves. The outline that the measured cell areas and the
specification's utilization give is a die of 539.136 x 270.0 um (2:1), with
tiles of 126.144 x 55.08 um: the tile placed at 56% reads 61.0% routed
against 58%, and the top 51.2% routed against 52%. Later RTL changes need a
reason from a report, a review or a failing test, and are recorded with it.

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

runs the model tests, the project's own check tests and the unit benches
(with the synchronizer jitter runs), the sign-off of the sources, the
testbench, coverage and mutants at the top, the tile's flow through
placement, equivalence of that netlist with the RTL, the early sign-off of
both levels and the floorplan check. The top's bench runs all eight tile
copies as RTL. The tile's own bench, coverage and mutants are left to
`make signoff`: in the tile's last whole sign-off run at eight threads they
ended 18, 17 and 25 minutes in, which would take CI from about 13 minutes
to well over the 20 that it is kept near. `make signoff` builds both
levels to GDS, runs the whole sign-off of the tile and then of the top, and
runs the project's own checks (`make own-checks`, listed in
`doc/own_checks.rst`).
