# tsi24

tsi24 is an STS-24 concatenation aligner and time-slot interchange for a SONET line card. It sits
behind the switch fabric, realigns the members of each STS-Nc group that crossed the fabric on
different paths, reorders the 24 STS-1 slots through a double-buffered slot map and rebuilds
H1/H2/H3 for the line framer. It is built in IHP SG13G2 at a core clock of 103.68 MHz, with six
SRAM macros and a ring of 83 pads, and is placed and routed flat as one level.

<img src="doc/images/tsi24_layout.png" width="400" alt="tsi24 routed layout">

The picture is the routed database of commit 5e3fffe (`make picture`): the pad ring, the two
slot-map macros on the north edge and the four deskew macros around the central channel, with the
signal routing in yellow.

<img src="doc/images/tsi24_ir.png" width="400" alt="tsi24 static IR drop, VDD and VSS">

The second picture is the static drop of VDD (left) and VSS (right) at the virus power of
signoff-4, from blue at no drop to red at 7.69 mV, drawn by `flow/ir_map.py` from sign-off's pin
voltages.

**Status: not signed off.** The fourth whole `signoff run` (runs/signoff-4.rst) was made on the
layout that `make gds` built from an empty build folder at commit 5e3fffe, from the frozen RTL of
commit f8a6ab8. Every check passes except Metal2 and Metal5 density and the locked `top_layer`,
both listed in `signoff/pending`. The run itself ended in FAIL on four pending rows of the supply
feeds' slits, which the straps had made stale and which are now removed, and on one figure missing
from `runs/signoff.csv`, now recorded. It has not been run again since.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | at most 2.0 core cycles per egress word | 2.000 | signoff-4, 5e3fffe |
| bench | every run passes, under 40 s together | 11 of 11 pass on RTL and both netlists; 38.1 to 40.5 s in `make sim` on a loaded machine | signoff-4, 5e3fffe |
| mutants | 26 of 30 caught, 14 of 20 in control logic | 28 of 30, 19 of 20 (mutants 0 and 106 proved equivalent; 27 of 30 where the proof of 0 runs out of time) | signoff-4, bench5, 5e3fffe |
| coverage | 90% of lines and branches | 99.19% of lines, 96.24% of branches | bench5, 5e3fffe; passed in signoff-4 |
| size | about 31,000 cells, ceiling 62,000 | 46,795 logic cells | synthesis, faab824 |
| utilization | 53% | 53.28% | placement, faab824 |
| pads per side | at most 22 | west 22, east 22, north 19, south 20 | floorplan check, 9373475 |
| routed setup, all modes | met at slow | met in every mode; +0.024 ns in func and mbist | signoff-4, 5e3fffe |
| routed hold, all modes | met at slow and fast | met in every mode and corner; +0.042 ns (scan_shift fast), +0.053 ns (func fast) | signoff-4, 5e3fffe |
| electrical | slew 2.5 ns, 300 fF, fanout 8 | met (pads judged on their delay tables) | signoff-4, 5e3fffe |
| static IR at virus power | at most 1.6% (2% at 1.25 x) | VDD 6.35 mV, 0.53%; VSS 7.69 mV, 0.64% (map: `doc/images/tsi24_ir.png`) | signoff-4, 5e3fffe |
| MBIST on all six macros | passes on the final netlist | every bench run passes on the synthesized and the final netlist | signoff-4, 5e3fffe |
| DRC and LVS | clean | LVS clean; DRC clean apart from Metal2 and Metal5 density in 6 and 8 windows (23.24% and 22.15% at worst) | signoff-4, 5e3fffe |
| CI time | about 20 minutes | 1,020 s for `.ci/run` on a clean checkout | CI trial, 7e184bb |

## Status

Closed: the specification, interface and review documents (`doc/`), the reference model
(`model/`), the full RTL (`rtl/`, frozen at commit f8a6ab8), the testbench with the mutation bar
(`tb/`), the constraints for the three modes (`constraints/`), the flow from synthesis to GDS with
its three post-route ECO stages, early sign-off clean on the placed database, and the scan
stitching with its shift simulation, and the hand-off views (`make handoff`). Signoff-4 passes
timing in every mode and corner, the electrical limits, grid, IR, power, crossings, clocks,
equivalence, gate simulations, RTL comparison, antennas, coverage, mutants and LVS, and every
other group apart from the items below.

The project's own scripts passed on the same layout: the scan shift simulation through all 24
chains of the final netlist (`make scan-sim`, 470 cycles), the four-state simulation of the
synthesized netlist, in which no control output is unknown from 110 ns to the end at 14,250 ns
(`make xprop-sim`), and the layer check, which found all 456,011 signal and clock segments and
490,366 vias of the final database on Metal5 or below (`make check-layers`). tsi24 is one flat
level, so sign-off's own timing is its flat timing.

Open, each with its figure in `signoff/pending`:

- DRC density: some 800 um windows stay under the 25% Metal2 and Metal5 minimum, because the
  rows carry routing too dense for the kit's fill tiles and too sparse to reach 25% by itself.
  Three attempts missed (runs/signoff-3.rst): fill squares in the gaps (+0.2% at most), reserved
  stripes (16% more wire, -10 ns), and more routing capacity on those layers (worst windows up by
  0.7 to 1.2%, others down, 1.2 ns more setup to repair). Metal5 straps in the core grid would
  add a fixed share to every window, but the specification keeps the core grid on TopMetal1 and
  TopMetal2 and Metal5 for the grid over the macros alone, so the target stays open with the
  signoff-4 figures (Metal2 23.24 to 24.55%, Metal5 22.15 to 24.77%).
- The port nets reach TopMetal2 at the kit's bond pads, which the locked `top_layer` counts. Every
  routed signal stays on Metal1 to Metal5. The limit is listed as misstating the requirements.
- Setup in func and mbist is met with +0.024 ns in the flow's extraction, which has matched
  sign-off's to the picosecond: little margin for any later change.
- The design has 46,795 logic cells, 51% above the planned 31,000. `GROUP_CONTEXTS` moves the size
  by under 500 cells (runs/synth-1.rst), so it stays at 8.
- The bench's runs add up to 38 to 40.5 s in `make sim` on a loaded machine, at the edge of the
  40 s aim, since the alignment run grew for mutant 12.
- Mutants 15, 21 and 96 survive and are argued unobservable at the ports (runs/signoff-3.rst,
  "Mutation survivors"). Mutant 0 is proved equivalent only when its proof ends inside sign-off's
  CPU limit (it did in signoff-4, not in bench5), so the bar holds by one or two mutants. The
  case that catches mutant 12 is tied to the reader's present pipeline timing
  (runs/signoff-4.rst).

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
| `make handoff` | from the final database and the sign-off run in `build/signoff/full` (`HANDOFF_SIGNOFF`): GDS, abstract LEF, Liberty timing model and SPEF at the slow and fast corners, netlists, DEF, SDC of each mode, pad order, virus activity and IR map, in `build/handoff` |
| `make signoff` | the whole level from a clean checkout to GDS, the sign-off command, the scan shift simulation, the four-state simulation, the layer check and the hand-off views |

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
| `scripts/` | floorplan and chain checks, worst paths of a sign-off run, density estimate of a routed database |
| `tests/` | scan shift and four-state simulations |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | run table and records |
