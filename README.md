# tsi24

tsi24 is an STS-24 concatenation aligner and time-slot interchange for a SONET line card. It sits
behind the switch fabric, realigns the members of each STS-Nc group that crossed the fabric on
different paths, reorders the 24 STS-1 slots through a double-buffered slot map and rebuilds
H1/H2/H3 for the line framer. It is built in IHP SG13G2 at a core clock of 103.68 MHz, with six
SRAM macros and a ring of 83 pads, and is placed and routed flat as one level.

<img src="doc/images/tsi24_layout.png" width="400" alt="tsi24 routed layout">

The picture is the first routed database (`make picture`): the pad ring, the two slot-map macros
on the north edge and the four deskew macros around the central channel, with the signal routing
in yellow.

**Status: not signed off.** The first whole `signoff run` failed on a layout built from the RTL
of commit ac1cc5a with the flow of commit 40ace78. Its open items stand in `signoff/pending`, and
the status below says what is closed.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | at most 2.0 core cycles per egress word | 2.000 | bench `+test=virus`, 9f49e58 |
| bench | every run passes, under 40 s together | 11 of 11 pass; 30 to 39 s on a quiet machine, 45 to 48 s under load | `signoff --only bench`, 9f49e58 |
| mutants | 26 of 30 caught, 14 of 20 in control logic | 26 of 30, 15 of 20 | `signoff --only mutants`, 9f49e58 |
| coverage | 90% of lines and branches | passed | signoff-1 (RTL of 7770714) |
| size | about 31,000 cells, ceiling 62,000 | 46,795 logic cells | synthesis, faab824 |
| utilization | 53% | 53.28% | placement, faab824 |
| pads per side | at most 22 | west 22, east 22, north 19, south 20 | floorplan check, 9373475 |
| placed setup, `core_clk` (func, mbist) | WNS at least -0.48 ns | +0.095 ns | placement, faab824 |
| placed setup, `ing_clk` (func, mbist) | WNS at least -0.96 ns | +3.73 ns | placement, faab824 |
| placed setup, `scan_shift` | WNS at least -0.48 ns | +7.85 ns | placement, faab824 |
| routed setup, all modes | met at slow | -2.412 ns (func, mbist) | signoff-1, layout of ac1cc5a |
| routed hold, all modes | met at slow and fast | -0.055 ns func, -0.199 ns egress outputs, -0.358 ns scan_shift | signoff-1, layout of ac1cc5a |
| static IR at virus power | at most 1.6% (2% at 1.25 x) | VDD 0.51%, VSS 0.45% | signoff-1, layout of ac1cc5a |
| MBIST on all six macros | passes on the final netlist | passes on RTL (`+test=tap`, `+test=registers`); the final netlist of signoff-1 predates two RTL fixes | bench |
| DRC and LVS | clean | LVS: one VDD-VSS short in the grid; DRC: density and TopVia2 markers, run not finished | signoff-1 |

## Status

Closed: the specification, interface and review documents (`doc/`), the reference model
(`model/`), the full RTL (`rtl/`), the testbench with the mutation bar (`tb/`), the constraints for
the three modes (`constraints/`), the flow through placement with early sign-off clean on the
placed database, and the scan stitching with its shift simulation.

Open, each with its figure in `signoff/pending`:

- Routed timing. The first routed database misses setup by 2.41 ns in `func` and `mbist` on long
  routed nets with weak drivers, and hold at the fast corner. A post-route ECO script
  (`flow/eco.tcl`) took setup to +0.28 ns on global-route parasitics; it is not yet judged by
  sign-off.
- Electrical limits (slew and capacitance on long nets), clock-pin slew on ten flops and two tree
  buffers at fanout 16. The clock tree script was changed after the run; the new tree is not yet
  routed.
- One VDD-VSS short in the TopMetal1 grid, one antenna violation, the DRC density windows and the
  TopVia2 markers.
- The first routed database was built before the last RTL fixes, so sign-off's gate simulations
  of two runs and its RTL comparison fail on it. The layout must be rebuilt from the current RTL.
- The port nets reach TopMetal2 at the kit's bond pads, which the locked `top_layer` counts. Every
  routed signal stays on Metal1 to Metal5.
- The design has 46,795 logic cells, 51% above the planned 31,000. `GROUP_CONTEXTS` moves the size
  by under 500 cells (runs/synth-1.rst), so it stays at 8.
- RTL freeze is not declared.

## Using the repository

The project needs these tools on the path: `signoff` (the sign-off command), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3, with the IHP SG13G2 PDK
in `$PDK_ROOT` and OpenROAD-flow-scripts' platform in `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command: model checks, `signoff run --only lock,design,bench`, the flow through global placement with its checks, `signoff run --early` on the placed database and the floorplan check |
| `make model` | the reference model's own checks |
| `make sim` | every bench run under Verilator, with its verdict and time |
| `make place` | synthesis, floorplan, power grid, scan flops and placement |
| `make gds` | clock trees, routing and GDS |
| `make signoff` | the whole level from a clean checkout to GDS, the sign-off command, the scan shift simulation and the four-state simulation |

`.ci/run` installs what CI needs and runs `make ci`. `build/` holds every result and is never
committed.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and macro models |
| `model/` | Python reference model |
| `constraints/` | one SDC per mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, driven by make |
| `scripts/` | floorplan and chain checks |
| `tests/` | scan shift and four-state simulations |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | run table and records |
