# Muar-ABE

Muar-ABE is the ring-attention backward engine of a training accelerator:
one engine per attention core, taken from RTL to GDS in the ASAP7 kit at
850 MHz. It keeps 64 query rows resident and updates blocks of 16 keys, with
their values and FP32 gradient accumulators, as they pass around a ring of
engines. One logic-only compute tile (`abe_tile`) is hardened once and placed
eight times under the top (`abe_top`), with 20 SRAM macros in the top's
central band.

<!-- LAYOUT PICTURE -->

## Targets and results

<!-- RESULTS TABLE -->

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

The project needs the `signoff` command (the sign-off of both levels), and
the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, with Verilator, Yosys, OpenROAD and OpenROAD-flow-scripts,
KLayout and Python 3 with pytest. `make model` also needs Debian's rumur.

## Test command

    bash .ci/run

runs the model tests, the sign-off of the sources and the testbench, the
tile's flow through global placement, equivalence of that netlist with the
RTL, the early sign-off of both levels and the floorplan check.
