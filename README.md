# tsi24

tsi24 is an STS-24 concatenation aligner and time-slot interchange for a SONET line card. It sits
behind the switch fabric, realigns the members of each STS-Nc group that crossed the fabric on
different paths, reorders the 24 STS-1 slots through a double-buffered slot map and rebuilds
H1/H2/H3 for the line framer. It is built in IHP SG13G2 at a core clock of 103.68 MHz, with six
SRAM macros and a ring of 83 pads, and is placed and routed flat as one level. The
specification, the interface and the integration notes for package, board and test are in `doc/`.

<img src="doc/images/tsi24_layout.png" width="400" alt="tsi24 routed layout">

The picture is the routed database of commit d206025 (`make picture`): the pad ring, the two
slot-map macros on the north edge and the four deskew macros around the central channel, with the
signal routing in yellow.

<img src="doc/images/tsi24_ir.png" width="400" alt="tsi24 static IR drop, VDD and VSS">

The second picture is the static drop of VDD (left) and VSS (right) at the virus power of
signoff-5, from blue at no drop to red at 7.70 mV, drawn by `flow/ir_map.py` from sign-off's pin
voltages.

**Status: SIGNOFF PASS on the layout of commit d206025; release 1.0 not yet made.** The fifth
whole `signoff run` (signoff-5, runs/signoff-5.rst) ended in `SIGNOFF PASS tsi24: 29 passed; not
applicable: frozen, rebuilt, levels, faults, record`, and the project's own scripts passed on the
same database. Its layout was built by `make gds` on the build folder of signoff-4, from which only
the stages after `eco_shift` changed. The project's definition of signed off is one `make signoff`
from a clean checkout that gives that verdict, and release 1.0 is to come from such a run: it has
not been made yet, so the design is not yet released or signed off by that definition.

## Targets and results

Every figure below comes from signoff-5, the whole `signoff run` on the layout of commit d206025
(runs/signoff-5.rst), unless the row names another run.

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | at most 2.0 core cycles per egress word | 2.000 | signoff-5, d206025 |
| bench | every run passes, under 40 s together | every run passes on RTL (bench, 16 of 16 items) and on both netlists (gatesim, 22 of 22); the runs took 44 s in all, over the 40 s aim | signoff-5, d206025 |
| mutants | 26 of 30 caught, 14 of 20 in control logic | 27 of 30, 19 of 20 (mutant 106 proved equivalent; mutant 0 survived, its proof not ending inside the CPU limit) | signoff-5, d206025 |
| coverage | 90% of lines and branches | 99.19% of lines, 96.24% of branches | signoff-5, d206025 |
| size | 46,795 logic cells measured (estimate 31,000), ceiling 62,000 | 46,795 logic cells, 8,798 flip-flops (sign-off counts 46,775) | synthesis of the frozen RTL, f8a6ab8; signoff-5 |
| die area | at most 8,081,000 um2 | 8,080,147 um2, 2,842.56 um a side | signoff-5, d206025 |
| utilization | 53% at placement | 53.28% at placement; 57.16% of the core after the ECO | placement, faab824; signoff-5 |
| pads per side | at most 22 | west 22, east 22, north 19, south 20 | floorplan check, 9373475 |
| routed setup, all modes | met at slow, with 0.1 ns aimed for | +0.467 ns in func and mbist, +7.864 ns in scan_shift | signoff-5, d206025 |
| routed hold, all modes | met at slow and fast | +0.046 ns (scan_shift fast), +0.056 ns (func and mbist fast) | signoff-5, d206025 |
| electrical | slew 2.5 ns, 300 fF, fanout 8 | met (pads judged on their delay tables) | signoff-5, d206025 |
| static IR at virus power | at most 1.6% (2% at 1.25 x) | VDD 6.35 mV, 0.53%; VSS 7.70 mV, 0.64% (map: `doc/images/tsi24_ir.png`) | signoff-5, d206025 |
| virus power | | 126.11 mW | signoff-5, d206025 |
| MBIST on all six macros | passes on the final netlist | every bench run passes on the synthesized and the final netlist | signoff-5, d206025 |
| DRC and LVS | clean | LVS clean (24 of 24); DRC clean, density included (worst 800 um window 32.19% on Metal2 and 40.19% on Metal5, `scripts/window_density.py` on the final GDS) | signoff-5, d206025 |
| signal layers | Metal1 to Metal5 | every signal and clock wire and via on Metal5 or below (`make check-layers`) | own check on the signoff-5 database, d206025 |
| CI time | about 20 minutes | 702 s for `.ci/run` on a clean copy of 3a9aba6 with an empty HOME | CI trial, 3a9aba6 |

## Status

Closed: the specification, interface, review and integration documents (`doc/`), the reference
model (`model/`), the full RTL (`rtl/`, frozen at commit f8a6ab8), the testbench with the
mutation bar (`tb/`), the constraints for the three modes (`constraints/`), the flow from
synthesis to GDS with its four post-route ECO stages and the Metal2 and Metal5 fill, early
sign-off clean on the placed database, the scan stitching with its shift simulation, and the
hand-off views with their read-back (`make handoff`).

Signoff-5 passes every group: timing in every mode and corner, the electrical limits, grid, IR,
power, crossings, clocks, equivalence, gate simulations, RTL comparison, antennas, coverage,
mutants, DRC (density included) and LVS, and the goals on throughput and die area.
`signoff/pending` is empty. The three items that signoff-4 left open are closed: the setup margin
by a fourth post-route ECO stage (runs/eco-setup-1.rst), Metal2 and Metal5 density by the project's
own fill of those layers (runs/fill-1.rst), and the signal layer rule, which the locked limits no
longer bound because the ports are the bond pads on TopMetal2, by the project's own layer check
(runs/check-layers-1.rst).

The project's own scripts passed on the same layout: the scan shift simulation through all 24
chains of the final netlist (`make scan-sim`, 470 cycles), the four-state simulation of the
synthesized netlist, in which no control output is unknown from 110 ns to the end at 14,250 ns
(`make xprop-sim`), and the layer check, which found all 457,275 signal and clock segments and
490,954 vias of the final database on Metal5 or below (`make check-layers`). tsi24 is one flat
level, so sign-off's own timing is its flat timing.

Not checked, and so not part of any figure above:

- The metal fill exists in the GDS alone. Sign-off's extraction and the flow's read the routed
  database, so no timing figure includes the fill's capacitance (at most about 0.04 fF/um on the
  side of a wire that fill lies beside, against 0.09 to 0.17 fF/um of the wire itself). The
  setup margin of +0.467 ns is the only allowance for it.
- The hand-off views are read back by OpenROAD and KLayout (`make handoff`), but the netlist with
  supplies is not read back and the DEF only for its die area.
- The kit provides the macros' fast Liberty at -55 C only, used for the -40 C corner.

Weaknesses:

- Release 1.0 has not been made: `make signoff` has not been run from a clean checkout with the
  ECO stage and the fill (it takes about 5.5 hours), and the sign-off command's `--release` bars
  have not been applied.
- Hold at the fast corner is met by +0.046 ns in scan_shift and +0.056 ns in func and mbist.
- The bench's runs took 44 s in signoff-5, over the 40 s aim, which sign-off notes.
- Mutants 15, 21 and 96 survive and are argued unobservable at the ports (runs/signoff-3.rst,
  "Mutation survivors"). Mutant 0 is proved equivalent only when its proof ends inside sign-off's
  CPU limit (it did in signoff-4, not in signoff-5), so the bar holds by one mutant. The case that
  catches mutant 12 is tied to the reader's present pipeline timing (runs/signoff-4.rst).
- The measured size, 46,795 logic cells, is 51% above the first estimate of 31,000, and is now the
  specification's planned size. `GROUP_CONTEXTS` moves it by under 1%.
- The layer check counts a shape as inside a pad cell by one of its points, so a TopMetal segment
  that started inside a pad and left it would not be flagged.
- A tool that loads both corners in one session times `egr_clk` at the fast corner with the slow
  latency (runs/handoff-1.rst), so the hand-off views must be timed one corner at a time.

## Using the repository

The project needs these tools on the path: `signoff` (the sign-off command), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3, with the IHP SG13G2 PDK
in `$PDK_ROOT` and OpenROAD-flow-scripts' platform in `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command: model checks, then side by side `signoff run --only lock,design,bench,mutants,coverage` (`SIGNOFF_JOBS` jobs) and the flow through global placement with its checks, `signoff run --early` on the placed database, the floorplan check and the chain check |
| `make model` | the reference model's own checks |
| `make sim` | every bench run under Verilator, with its verdict and time |
| `make place` | synthesis, floorplan, power grid, scan flops and placement |
| `make gds` | clock trees, routing, the post-route ECO, fill and GDS |
| `make check-layers` | the layer check of the final database (`CHECK_ODB` for another) |
| `make handoff` | from the final database and the sign-off run in `build/signoff/full` (`HANDOFF_SIGNOFF`): GDS, abstract LEF, Liberty timing model and SPEF at the slow and fast corners, netlists, DEF, SDC of each mode, pad order, virus activity and IR map, in `build/handoff`, each read back by OpenROAD or KLayout (`readback.rpt`) |
| `make pad-table RUN=NAME`, `make size-table` | the generated tables of the integration notes and the specification (`doc/pad_order.inc`, `doc/size_table.inc`) |
| `make signoff` | the whole level from a clean checkout to GDS, the sign-off command, the scan shift simulation, the four-state simulation, the layer check and the hand-off views (`SIGNOFF_FLAGS=--release` applies the sign-off command's release bars) |

`.ci/run` installs what CI needs and runs `make ci`. `build/` holds every result and is never
committed.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and macro models |
| `model/` | Python reference model |
| `constraints/` | one SDC per mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, driven by make |
| `scripts/` | floorplan, chain and layer checks, worst paths of a sign-off run, density estimate of a routed database, generators of the pad and size tables |
| `tests/` | scan shift and four-state simulations |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | run table and records |
