# Muar-ABE

Muar-ABE is the ring-attention backward engine of a training accelerator:
one engine per attention core, taken from RTL to GDS in the ASAP7 kit at
850 MHz. It keeps 64 query rows resident and updates blocks of 16 keys, with
their values and FP32 gradient accumulators, as they pass around a ring of
engines. One logic-only compute tile (`abe_tile`) is hardened once and placed
eight times under the top (`abe_top`), with 20 SRAM macros in the top's
central band.

![The routed top: eight tiles in two rows, the memory groups and the block memories in the central band](doc/images/abe_top.png)

The picture is the routed top of release 1.5 (sign-off run 13, tiles as
abstracts). `doc/images/abe_tile.png` shows the routed tile.

The design is not signed off. Both levels of release 1.5 have SIGNOFF PASS,
but one own check misses the specification's target: the power virus draws
1.001 times the workload's power at the top and 1.080 times in the tile,
against 1.2 (`runs/virus-power.rst`). It stands in `signoff/pending` with
its figures.

Release 1.5 is the commit 9d47c4c, "Sign-off run 13 from a clean checkout:
the figures of release 1.5". It mends release 1.4 and lays the top out
again from synthesis; the tile's layout is unchanged:

* A packet dropped for its type or length with a length of 4,093 to 4,095
  words no longer sets the `discarded` status bit. The link's payload
  entry counts are 11 bits, and the link bench's `long_drops` test covers
  lengths 4,092 to 4,095 (`tb/README.rst`).
* `mbist_en` enters a two-flop synchronizer on the core side as on the
  fabric side. The constraints bound it like the resets, the `mbist` mode
  leaves it free, and sign-off's crossing check takes it as a synchronized
  input (`doc/integration.rst`, port budgets).
* The tile's shift constraints time `rst_n`, which takes scan data in
  shift, instead of holding it at 1.
* The floorplan check runs on both levels' final layouts in `make signoff`
  (own check `floorplan`), judges every channel between tiles, and fails
  when a layout it needs is missing.
* After the routed repair, the top's cells on setup paths under 10 ps go to
  their SLVT twins in place (`doc/plan.rst`, `runs/top-signoff.rst` run 13).

`make signoff` in a clean checkout gave SIGNOFF PASS at `abe_tile` (27
checks) and at `abe_top` (29 checks), sign-off run 13 in
`runs/top-signoff.rst`, and `signoff run --release` passed at both levels
(`runs/release.rst`).

Release 1.4 is the commit d7c4c94, "Sign-off run 12 from a clean checkout:
the figures of release 1.4". It moved the error count of release 1.3 into
the RTL and the testbench and added islands of spare cells at both levels
(plan, section "Spare cells"; `runs/spare-cells.rst`). Release 1.3 is built
again by checking out its commit 69b8a10 in a fresh clone and running
`make signoff` there: its ECO configuration, patches and layout script
stand in that commit.

Release 1.3 is the commit 69b8a10, "Sign-off run 11 from a clean checkout:
the figures of release 1.3". It added the error count to the status word
(bits 31:16) as an ECO on the routed top of release 1.2, which stayed
frozen: the RTL and bench changes were patches that the build applied to a
copy, and a scripted stage copied the changed registers' cones into release
1.2's routed database (`doc/eco_error_count.rst`,
`runs/eco-error-count.rst`). `make signoff` in a clean checkout gave
SIGNOFF PASS at `abe_tile` (27 checks), at `abe_top` (29 checks, release
1.2's top built again) and at `abe_top_error_count` (30 checks, the ECO'd
top with its frozen check), sign-off run 11, and `signoff run --release`
passed on the tile and on the ECO.

Release 1.2 is the commit 394f83d, "Sign-off run 10 from a clean checkout:
the figures of release 1.2". It brings the routed tile from 60.1% to 58.4%
utilization on its frozen outline (`runs/tile-area.rst`): each tile scan
chain is put in clock-leaf order once the tree is built, which took the
tile's hold buffers from 100.6 to 12.0 um2, and the buffers behind the
outputs' inverters are gone. `make signoff` in a clean checkout of the
commit before it gave SIGNOFF PASS at `abe_tile` (27 checks) and at
`abe_top` (29 checks), sign-off run 10 in `runs/top-signoff.rst`, and on
394f83d `signoff run --release` passed at both levels (`runs/release.rst`).

Release 1.1 is the commit 4a10c89, "Sign-off run 9 from a clean checkout:
the figures of release 1.1". It gives every register bank that holds its
value under an enable a clock gate in place of its hold muxes, the link
FIFO entries and the tile's input registers first (`runs/clock-gating.rst`).
The tile's workload power falls from 8.37 to 7.41 mW and the top's own
logic and memories from 33.13 to 25.23 mW. `make signoff` in a clean
checkout of the commit before it gave SIGNOFF PASS at `abe_tile` (27
checks) and at `abe_top` (29 checks), sign-off run 9 in
`runs/top-signoff.rst`, and on 4a10c89 `signoff run --release` passed at
both levels (`runs/release.rst`).

Release 1.0 is the commit 91b9be5, "Sign-off run 8 from a clean checkout",
built and judged in the same way (Releases, below). Its own utilization
check allowed four points either side of the target and passed the tile at
61.0%.

## Targets and results

Figures come from the runs named; `runs/README.rst` has the table of all
runs. SS is 0.63 V and 100 C, FF the fast corner. "Run 13" is sign-off run
13 on the layouts of release 1.5, from a clean checkout, "run 12" that of
release 1.4.

| Target (specification) | Measured | Run |
|---|---|---|
| Core clock 850 MHz at SS, tile | setup +68.5 ps at SS, hold +10.2 ps at FF, extracted; SIGNOFF PASS | run 13, tile |
| Core clock 850 MHz at SS, top | setup +14.3 ps at SS (link input ports; +33.2 ps on `core_clk` paths), hold +7.4 ps at FF in func, shift and mbist; slew, load and fanout met; SIGNOFF PASS | run 13, top |
| Fabric clock 1.0 GHz, link budgets 450 / 500 ps | met at SS, TT and FF in every mode | run 13, top |
| Core clock insertion at most 595 ps, skew at most 100 ps across top and tiles | 537.8 ps, 64.1 ps skew over 58,911 register clock pins (flat, func, SS); the 250 spare flops' clock pins carry no clock | own clock tree check, run 13 |
| SLVT at most 28% of cells | tile 7.08%, top 6.03%, engine 6.68% of 275,195 cells, spares counted | own SLVT check, run 13 |
| Utilization: tiles 58%, top 52%, within one point | tile 58.8% routed (3,980.8 um2 of cells, 24.0 of them spares, over 6,765.1 um2 of rows); top 51.6% routed (12,805.3 um2 of cells, 183.2 of them spares) | own utilization check, run 13 |
| Spare cells, about 1% of each level's cells, every cell within about 25 um of an island | tile 192 (0.90%), farthest cell 20.5 um; top 1,464 (1.41%), farthest 24.3 um; every spare tied, unloaded, off the chains and the trees, fixed where placed | own spare check, run 13 |
| Channels between tiles at most 10 um | 9.936 to 9.960 um over the six channels, each under a placement blockage | own floorplan check on the final top, run 13 |
| Outline frozen at RTL freeze, within 1% | tile 6,948 um2 (126.144 x 55.08 um), top 145,567 um2 (539.136 x 270.0 um) | die area goals, run 13 |
| Static IR drop at most 3% per rail at 1.25 x virus power, at every tile placement | worst 1.849% on `VDD` (at `u_tile[7]`) and 1.637% on `VSS` (at `u_tile[5]`), top fed at its bump pads and tile at the top's M7 crossings; per placement in `doc/ir/tiles.csv` | own drop check on the virus runs, run 13 |
| Virus power at least 1.2 x workload | tile 1.080 (8.08 against 7.48 mW), top's own logic and memories 1.001 (25.24 against 25.21 mW); misses, pending. The engine sends one block a step each way and forwards nothing in a run, so its links cannot both run at full rate (`runs/virus-power.rst`) | own power ratio check, run 13 |
| Chains of at most 400 flops | 176 chains; longest 368 in the tile and 317 in the top; none ends on a synchronizer's first stage; no spare on a chain | own floorplan and scan shift checks, run 13 |
| Block of 64 x 16 pairs in 10,240 core cycles | `FIGURE block_cycles 10240`, from two steady steps | run 13, bench goal |
| Block move in 1,536 fabric cycles each way | 1,537 from header to last word, each way | run 13, bench |
| Loop through the top at most 20 cycles | 19 cycles to the tile's port, 20 with its input register (RTL assertion) | `SOFTMAX_LATENCY` |
| Each reset alone in mid-traffic, and an access in the first cycle after it ends | bench runs `resets`, `count_core_reset` and `count_fab_reset` (core and fabric resets in mid-packet, a status request in the first cycle after each) and `reset_state` pass on the RTL and on the final netlists from four start states | run 13, bench and gate-level checks |
| Memory BIST of all 20 macros | passes on the final netlists of both levels in 2,571 core cycles, `mbist_fail` low | own BIST check, run 13 |
| Cells: about 28,000 a tile and 18,000 of the top's own | tile 19,189 at `LANES` = 4; top own 40,592 at synthesis; planned sizes corrected in `doc/plan.rst` | run 13 |

## Release 1.4 against release 1.5

Release 1.5 keeps release 1.4's tile and lays the top out again from
synthesis (`runs/top-signoff.rst`, run 13).

| Figure | Release 1.4 (run 12) | Release 1.5 (run 13) |
|---|---|---|
| Status after a dropped packet of 4,093 to 4,095 words | error and `discarded` | error |
| `mbist_en` into the core domain | one flop, held by case analysis in every mode | two-flop synchronizer, free in `mbist` |
| Setup at SS, tile / top | +68.5 / +37.1 ps | +68.5 / +14.3 ps |
| Hold at FF, tile / top | +10.2 / +4.9 ps | +10.2 / +7.4 ps |
| Utilization, tile / top | 58.8% / 51.1% | 58.8% / 51.6% |
| Cell area, tile / top's own | 3,980.8 / 12,299.4 um2 | 3,980.8 / 12,805.3 um2 |
| Cells at synthesis, top's own | 40,912 | 40,592 |
| Routed cells without fill, decap and taps, top's own | 97,167 | 103,635 |
| Top cells swapped to SLVT after the routed repair | none | 231 |
| SLVT, tile / top | 7.08% / 4.56% | 7.08% / 6.03% |
| Spares in the top, share of its cells | 1.51% | 1.41% |
| Engine power, workload's steady steps, TT | 143.25 mW | 143.98 mW |
| Top's own logic and memories, workload / virus | 24.44 / 24.43 mW | 25.21 / 25.24 mW |
| Drop at 1.25 x virus power, `VDD` / `VSS` | 1.849% / 1.636% | 1.849% / 1.637% |
| `core_clk` insertion and skew, flat | 517.6 ps, 65.2 ps | 537.8 ps, 64.1 ps |
| Wire length, top's own | 1,864.5 mm | 1,896.4 mm |
| BIST, core cycles to `mbist_done` | 2,570 | 2,571 |
| Own checks | 9 passed, 1 failed | 10 passed (with `floorplan`), 1 failed |

## Release 1.3 against release 1.4

Release 1.4 rebuilds both levels from synthesis, with the error count in
the RTL and the spare islands (`runs/spare-cells.rst`).

| Figure | Release 1.3 (run 11) | Release 1.4 (run 12) |
|---|---|---|
| Setup at SS, tile / top | +53.6 / +21.0 ps | +68.5 / +37.1 ps |
| Hold at FF, tile / top | +8.9 / +6.4 ps | +10.2 / +4.9 ps |
| Utilization, tile / top | 58.4% / 51.4% | 58.8% / 51.1% |
| Cell area, tile / top's own | 3,949.4 / 12,628.6 um2 | 3,980.8 / 12,299.4 um2 |
| Cells at synthesis, tile / top's own | 19,189 / 42,121 | 19,189 / 40,912 |
| Routed cells without fill, decap and taps, tile / top's own | 21,196 / 101,999 | 21,445 / 97,167 |
| Spares, tile / top (islands) | none | 192 (8) / 1,464 (61) |
| Spare area, tile / top | none | 24.0 / 183.2 um2 |
| Hold buffers at the top | 15,595 (release 1.2's top) | 10,990 |
| Engine power, workload's steady steps, TT | 143.62 mW | 143.25 mW |
| Tile, workload; top's own logic and memories, workload / virus | 7.41; 25.42 / 25.36 mW | 7.48; 24.44 / 24.43 mW |
| Drop at 1.25 x virus power, `VDD` / `VSS` | 1.837% / 1.648% | 1.849% / 1.636% |
| `core_clk` insertion and skew, flat | 531.1 ps, 59.4 ps | 517.6 ps, 65.2 ps |
| SLVT, tile / top | 7.01% / 5.62% | 7.08% / 4.56% |
| Wire length, top's own | 1,914.9 mm | 1,864.5 mm |

The top's hold at FF was 1.5 ps below release 1.3's, and its repair put in 4,605 fewer hold buffers against
the new tile's views. Release 1.3's routed cells of the top are release
1.2's 101,800 with the ECO's 246 added and 47 removed.

## Open items

What release 1.5 leaves open; `signoff/pending` holds the first, the only
target that a check fails.

* Virus power: 1.001 times the workload at the top's own logic and
  memories and 1.080 in the tile, against 1.2 (`runs/virus-power.rst`).
  Releases 1.0 to 1.5 read 0.998 to 1.002 at the top.
* The top's setup at SS is +14.3 ps, 22.8 ps below release 1.4's, on the
  link input ports and `link_in_ready`. The flow's final timing refers
  `link_in_ready` to another register than sign-off does and read it at
  -14.5 ps, so the flow's repair worked against a path that sign-off
  passes. Which change moved the top's placement was not traced.
* The top carries 1.41% of its cells as spares, over the 1% aimed at: with
  52 islands a trial of release 1.4 read 50.95%, under its utilization
  band, and its farthest cell stood 26.0 um from an island
  (`runs/spare-cells.rst`).
* The tile sits 0.2 points under its band's upper edge (58.8%); its own
  repair moved it by up to 0.4 points from one trial to the next, so any
  later change to the tile must be checked against the band again.
* The spare check holds the DEF and the netlist each to the rules, not to
  each other, and does not check that an island stands at its grid place.
  Spares are found by their prefix alone, so a spare that a later fix puts
  to use must be renamed, or the clock tree, scan and cell area checks will
  still take it for a spare.
* The transmit side's wider entry count is reached by no bench, since it
  counts only forwarded packets, whose lengths are 1,536 words or less.
* The top-level BIST bench's `+fault=noreset` run needs a four-state
  simulator and is not run.
* The error count's saturation and a clear in the cycle of an event are
  reached only by the unit bench of the status word, which sign-off's
  mutants do not run. The mutant survivors are those of release 1.2.
* The ring exchange model lets a late abort act at once, where the design
  waits until idle (`doc/protocol_models.rst`).
* Review rows 54, 55 and 57 (`doc/design_review.rst`): the link can take a
  word in the two or three fabric cycles after `mbist_en` rises, so
  `mbist_en` must rise in reset or with the link idle; a synchronizer's
  first stage can feed the next flop's scan input where a reset gate stands
  before its second stage; and the threshold swap also reads the capture
  clock pin's line of a path, which swapped one register that was on no
  failing path.
* Review row 27: no check or run places two engines side by side on the
  chip's bump grid.

## Release 1.2 against release 1.3

Release 1.3 keeps release 1.2's tile and top and adds the error count by an
ECO (`runs/eco-error-count.rst`). The ECO's stages took 2.0 minutes against 9.5
for the top's own build from synthesis to GDS, at 8 threads.

| Figure | Release 1.2 (run 10) | Release 1.3 (run 11) |
|---|---|---|
| Status bits 31:16 | 0 | error count, saturating at 65,535 |
| Setup at SS, top | +23.1 ps | +21.0 ps |
| Hold at FF, top | +6.5 ps | +6.4 ps |
| Top's own cell area, routed / utilization | 12,607.3 um2 / 51.4% | 12,628.6 um2 / 51.4% |
| Cells added, removed, resized, moved by the ECO | | 246, 47, 0, 0 |
| Nets rerouted (detoured by the router) | | 936 (496) |
| Wire length, top's own | 1,903.4 mm | 1,914.9 mm |
| Engine power, workload's steady steps, TT | 143.61 mW | 143.62 mW |
| Top's own logic and memories, workload / virus | 25.41 / 25.35 mW | 25.42 / 25.36 mW |
| `core_clk` insertion and skew, flat | 531.0 ps, 59.2 ps | 531.1 ps, 59.4 ps |
| Drop at 1.25 x virus power, `VDD` / `VSS` | 1.837% / 1.648% | 1.837% / 1.648% |
| SLVT, top | 5.62% | 5.62% |
| Scan chains, longest at the top | 176, 317 | 176, 317 (chain 158 from 247 to 263) |
| Bench runs at the top | 7 | 10 (`error_count`, `count_core_reset`, `count_fab_reset`) |

## Release 1.1 against release 1.2

The tile's cell area by class comes from `make cell-area` on each routed
tile (`runs/tile-area.rst`).

| Figure | Release 1.1 (run 9) | Release 1.2 (run 10) |
|---|---|---|
| Tile utilization, routed | 60.1% | 58.4% (target 58% within one point) |
| Tile cell area | 4,063.2 um2 | 3,949.4 um2 |
| of which flops and clock gates | 2,430.6 um2 | 2,430.6 um2 |
| logic at synthesized size, remapped by repair, upsizing | 1,309.1, 0, 3.3 um2 | 1,290.4, 25.3, 5.5 um2 |
| timing repair buffers | 78.0 um2 | 71.8 um2 |
| hold buffers | 100.6 um2 (1,366) | 12.0 um2 (161) |
| port buffers | 75.4 um2 (1,010) | 50.3 um2 (688) |
| clock tree | 66.1 um2 | 63.6 um2 |
| Cells at synthesis, tile / top's own | 19,189 / 40,847 | 19,189 / 40,983 |
| Routed cells without fill and taps, tile / top's own | 22,600 / 100,790 | 21,196 / 101,800 |
| Setup at SS, tile / top | +24.6 / +9.0 ps | +53.6 / +23.1 ps |
| Hold at FF, tile / top | +5.0 / +4.5 ps | +8.9 / +6.5 ps |
| Workload power, tile (steady window, TT) | 7.41 mW | 7.41 mW |
| Workload power, top's own logic and memories | 25.23 mW | 25.41 mW |
| `core_clk` insertion and skew, flat | 533.4 ps, 62.5 ps | 531.0 ps, 59.2 ps |
| Drop at 1.25 x virus power, `VDD` / `VSS` | 1.805% / 1.635% | 1.837% / 1.648% |

## Release 1.0 against release 1.1

| Figure | Release 1.0 (run 8) | Release 1.1 (run 9) |
|---|---|---|
| Workload power, tile (steady window, TT) | 8.37 mW | 7.41 mW (target 7.85 mW) |
| Workload power, top's own logic and memories | 33.13 mW | 25.23 mW (target 29.5 mW) |
| Engine with its eight tiles | 159.0 mW | 143.4 mW |
| Drop at 1.25 x virus power, `VDD` / `VSS` | 2.079% / 1.825% | 1.805% / 1.635% |
| Setup at SS, tile / top | +57.6 / +43.4 ps | +24.6 / +9.0 ps |
| Hold at FF, tile / top | +6.2 / +11.0 ps | +5.0 / +4.5 ps |
| Cells at synthesis, tile / top's own | 19,369 / 50,539 | 19,189 / 40,847 |
| Routed cell area, tile / top's own | 4,124 / 12,359 um2 | 4,063 / 12,676 um2 |
| Clock gates, tile / top | 64 / 20 | 70 / 77 |
| `core_clk` insertion and skew, flat | 514.1 ps, 49.4 ps | 533.4 ps, 62.5 ps |
| Die, tile / top | 6,948 / 145,567 um2 | 6,948 / 145,567 um2 |

## Own checks

`make own-checks` in sign-off run 13, the `make signoff` of release 1.5
(`doc/own_checks.rst` describes each check): 10 passed, 1 failed.

| Check | Verdict |
|---|---|
| Flat timing, 3 modes at SS and FF | pass, worst +7.4 ps (hold, FF); setup +14.3 ps (func SS) |
| Clock tree across top and tiles | pass, 537.8 ps insertion, 64.1 ps skew; 250 spare flop clock pins on no clock |
| SLVT share | pass, 7.08% tile, 6.03% top, 6.68% over the engine |
| Utilization, within one point | pass, tile 58.8%, top 51.6%, spares counted |
| Scan shift | pass, 176 of 176 chains, longest 368 flops, 432 shift cycles; spare flops on no chain (16 in the tile, 122 in the top) |
| Reset, no unknown control output | pass, 516 core cycles on the netlists |
| Memory BIST on the netlists | pass, 2,571 core cycles |
| Drop over both levels at 1.25 x virus power, per rail at every placement | pass, 1.849% (`VDD`), 1.637% (`VSS`) |
| Spare cells on both routed levels | pass, 192 in the tile and 1,464 in the top as planned, farthest cell 20.5 and 24.3 um from an island |
| Floorplan of both final layouts | pass, tile 6 of 6 items, top 7 of 7; channels between tiles 9.936 to 9.960 um |
| Virus to workload power | fails, 1.001 at the top (own logic and memories, 25.24 against 25.21 mW); 1.080 at the tile (8.08 against 7.48 mW); pending |

## Hand-off views

`make handoff` writes the views for chip integration into `build/handoff`
from the routed databases of both levels and the sign-off outputs, and
rebuilds nothing (`doc/integration.rst` tells how to place and connect the
engine, what release 1.5 changes for integration, and how a later fix uses
the spares):

| View | Files |
|---|---|
| GDS of both levels (the top's holds the tile's; the fakerams stay empty cells) | `abe_tile.gds`, `abe_top.gds` |
| LEF abstracts; the top's with its supply pins at the bump pads, M1 to M7 blocked and the M8 and M9 straps | `abe_tile.lef`, `abe_top.lef` |
| Liberty at SS, TT and FF, one corner a session, with the clock insertion | `abe_tile_{slow,typical,fast}.lib`, `abe_top_{slow,typical,fast}.lib` |
| Netlists with scan | `abe_tile.v`, `abe_top.v` |
| SPEF at the slow and fast extraction corners | `abe_tile_{slow,fast}.spef`, `abe_top_{slow,fast}.spef` |
| SDC by mode | `abe_tile_{func,shift}.sdc`, `abe_top_{func,shift,mbist}.sdc` |
| Power virus: the bench and the case that its virus run reads | `virus/abe_tb.sv`, `virus/case/` |
| Virus activity on each level's final netlist, with the window it covers | `virus/abe_tile_activity.tsv`, `virus/abe_top_activity.tsv` |
| Spare cells: instance, cell, place and island | `abe_tile_spares.tsv`, `abe_top_spares.tsv` |

The virus activity comes from the virus power runs of `make own-checks`, so
`make handoff` follows `make signoff`. The per-rail drop maps of both levels
added at 1.25 times virus power, and the table of the worst drop at each
tile placement, are in `doc/ir/`, written by the own drop check
(`scripts/check_ir_levels.py`) and copied by `make ir-maps`.

## Releases

Each release was built and judged in a fresh clone of an earlier commit
with an empty `build/`, and its release runs ran on the commit that records
the sign-off figures (`runs/release.rst`). From release 1.4 on:

    make signoff SIGNOFF_THREADS=8 FLOW_THREADS=8   # both levels to GDS, sign-off with --record, own checks
    git commit runs/signoff.csv                     # the release commit
    signoff run signoff/abe_tile.toml --release -j 6 --out build/signoff/abe_tile.release
    signoff run signoff/abe_top.toml --release -j 7 --out build/signoff/abe_top.release
    make handoff                                    # the views above, into build/handoff

Release 1.3 ran the ECO's configuration, `signoff/abe_top_error_count.toml`,
in the place of the top's; it and every earlier release are built again by
checking out the release's commit in a fresh clone and running the commands
of that commit's README.

| Release | Commit | Sign-off run | Release runs |
|---|---|---|---|
| 1.5, receive side's entry count, `mbist_en` synchronized, tile shift reset timed, top floorplan checked, top rebuilt | 9d47c4c | 13, SIGNOFF PASS at both levels; own checks 10 of 11, the virus ratio failing | `abe_tile` 28 and `abe_top` 30 checks passed |
| 1.4, error count in the RTL, spare islands at both levels, both levels rebuilt | d7c4c94 | 12, SIGNOFF PASS at both levels; own checks 9 of 10, the virus ratio failing | `abe_tile` 28 and `abe_top` 30 checks passed |
| 1.3, error count in the status word, an ECO on the routed top of 1.2 | 69b8a10 | 11, SIGNOFF PASS at `abe_tile`, `abe_top` and `abe_top_error_count`; own checks 8 of 9, the virus ratio failing | `abe_tile` 28 and `abe_top_error_count` 31 checks passed |
| 1.2, tile cell area to the specification's utilization | 394f83d | 10, SIGNOFF PASS at both levels; own checks 8 of 9, the virus ratio failing | `abe_tile` 28 and `abe_top` 30 checks passed |
| 1.1, clock gating of the holding registers | 4a10c89 | 9, SIGNOFF PASS at both levels; own checks 7 of 9, the virus ratio and the tile's utilization failing | `abe_tile` 28 and `abe_top` 30 checks passed |
| 1.0 | 91b9be5 | 8, SIGNOFF PASS at both levels; own checks 8 of 9, the virus ratio failing | `abe_tile` 28 and `abe_top` 30 checks passed |

Release 1.0 is built again by checking out 91b9be5 in a fresh clone and
running the same commands; its layout takes its outline from its own
netlist, which gives the same frozen outline.

## RTL freeze

The RTL is frozen at the commit that takes the registered `link_in_ready`
back out ("Receive side: link_in_ready as before"), with the dQ read-out in
two halves. The outline that the measured cell areas and the
specification's utilization give is a die of 539.136 x 270.0 um (2:1), with
tiles of 126.144 x 55.08 um: the tile placed at 56% reads 61.0% routed
against 58%, and the top 51.2% routed against 52%. Later RTL changes need a
reason from a report, a review or a failing test, and are recorded with it.
The first since is simulation-only: the synchronizer wrapper's random late
take for the jitter runs, behind a define that synthesis and sign-off never
set. The second, in release 1.1, gives every register bank that holds its
value under an enable a clock gate, for the power that record
`virus-power` measured in those banks; its review is in
`doc/design_review.rst` (rows 28 to 34) and its runs in
`runs/clock-gating.rst`. The outline stays as frozen: the tile's is now set
in its flow settings, since its smaller netlist would have shrunk it.
Release 1.2 changes no RTL: its tile area comes from the layout's scan
order and output buffers. Release 1.3 left the RTL of the repository as it
was: its error count was a patch, reviewed in `doc/design_review.rst` (rows
35 to 44), that the ECO applied to a copy. Release 1.4 merges that patch
into the RTL and the testbench unchanged; its spare cells are layout only,
reviewed in rows 45 to 53.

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
| `scripts/` | the project's own checks, the register bank report and the cell area report (`make cell-area`) |
| `doc/` | plan, interface, microarchitecture, integration notes, design review, protocol models, own checks; `doc/ir/` holds the drop maps and table that the own drop check writes |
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
(with the synchronizer jitter runs and the link runs), the sign-off of the
sources, the
testbench, coverage and mutants at the top, the tile's flow through
placement, equivalence of that netlist with the RTL, the early sign-off of
both levels and the floorplan check. The top's bench runs all eight tile
copies as RTL. The tile's own bench, coverage and mutants are left to
`make signoff`: in the tile's whole sign-off run 7 at eight threads they
ended 5, 5 and 12 minutes in, beside its other checks, which would take CI
from the 15 minutes that a clean run of `.ci/run` took to well over the 20
that it is kept near. The unit benches include the status word's (count
saturation and a clear in the cycle of an event). A clean run of `.ci/run`
on this release's sources took 13 minutes. `make signoff` builds both
levels to GDS, runs the whole sign-off of each, and runs the project's own
checks on them (`make own-checks`, listed in `doc/own_checks.rst`), the
spare check among them; `make spares` writes each level's spare list and
its summary into `build/spares`.
