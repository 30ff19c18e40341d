# tsi24

tsi24 is an STS-24 concatenation aligner and time-slot interchange for a SONET line card. It sits
behind the switch fabric, realigns the members of each STS-Nc group that crossed the fabric on
different paths, reorders the 24 STS-1 slots through a double-buffered slot map and rebuilds
H1/H2/H3 for the line framer. It is built in IHP SG13G2 at a core clock of 103.68 MHz, with six
SRAM macros and a ring of 83 pads, and is placed and routed flat as one level.

<img src="doc/images/tsi24_layout.png" width="400" alt="tsi24 routed layout">

The picture is the routed database of commit c415f49 (`make picture`): the pad ring, the two
slot-map macros on the north edge and the four deskew macros around the central channel, with the
signal routing in yellow.

<img src="doc/images/tsi24_ir.png" width="400" alt="tsi24 static IR drop, VDD and VSS">

The second picture is the static drop of VDD (left) and VSS (right) at the virus power of
signoff-2, from blue at no drop to red at 7.47 mV, drawn by `flow/ir_map.py` from sign-off's pin
voltages.

**Status: not signed off.** The second whole `signoff run` (runs/signoff-2.rst) was made on the
layout of commit c415f49, built by `make gds` from the frozen RTL of commit f8a6ab8. Its open items
stand in `signoff/pending`, and the status below says what is closed.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | at most 2.0 core cycles per egress word | 2.000 | signoff-2, c415f49 |
| bench | every run passes, under 40 s together | 11 of 11 pass; 43 to 47 s under load | signoff-2, c415f49 |
| mutants | 26 of 30 caught, 14 of 20 in control logic | 26 of 30, 18 of 20 | signoff-2, c415f49 |
| coverage | 90% of lines and branches | passed | signoff-2, c415f49 |
| size | about 31,000 cells, ceiling 62,000 | 46,795 logic cells | synthesis, faab824 |
| utilization | 53% | 53.28% | placement, faab824 |
| pads per side | at most 22 | west 22, east 22, north 19, south 20 | floorplan check, 9373475 |
| routed setup, all modes | met at slow | -2.965 ns in func and mbist (74 endpoints), met in scan_shift | signoff-2, c415f49 |
| routed hold, all modes | met at slow and fast | met in func and mbist, egress outputs included; -0.400 ns in scan_shift | signoff-2, c415f49 |
| electrical | slew 2.5 ns, 300 fF, fanout 8 | 83 pins over the slew limit, 78 over the capacitance limit, fanout met | signoff-2, c415f49 |
| static IR at virus power | at most 1.6% (2% at 1.25 x) | VDD 0.51%, VSS 0.62% (map: `doc/images/tsi24_ir.png`) | signoff-2, c415f49 |
| MBIST on all six macros | passes on the final netlist | every bench run passes on the synthesized and the final netlist | signoff-2, c415f49 |
| DRC and LVS | clean | LVS: 34,749 devices and 6,333 shorts from the first Activ and GatPoly fill, which lay over the filler cells (fill since redrawn off every cell, not yet re-checked); DRC: back end clean, Activ and GatPoly density met with the first fill, six Metal2 and eight Metal5 windows short, front end not finished at this writing | signoff-2, c415f49 |

## Status

Closed: the specification, interface and review documents (`doc/`), the reference model
(`model/`), the full RTL (`rtl/`, frozen at commit f8a6ab8), the testbench with the mutation bar
(`tb/`), the constraints for the three modes (`constraints/`), the flow from synthesis to GDS with
its post-route ECO, early sign-off clean on the placed database, and the scan stitching with its
shift simulation. In signoff-2 the grid, IR, crossings, equivalence, gate simulations, RTL
comparison, clock tree, port constraints, antennas and hold in the functional modes pass on the
layout; some of those groups failed only on rows of the old pending list, which are now removed.

The project's own scripts passed on the same layout: the scan shift simulation through all 24
chains of the final netlist (`make scan-sim`, 470 cycles) and the four-state simulation of the
synthesized netlist, in which no control output is unknown from 110 ns after reset to the end at
14,250 ns (`make xprop-sim`). tsi24 is one flat level, so sign-off's own timing is its flat timing.

Open, each with its figure in `signoff/pending`:

- Routed setup. The ECO of signoff-2 sized its new buffers on estimated wires, and a few of them
  drive long routed nets from a weak cell (`reader_word[1]` to `u_slot_map.macro_address[3]`,
  -2.965 ns). A second ECO round that upsizes the drivers of the nets over the slew or
  capacitance limit and resizes for setup on the extracted loads (`flow/eco_size.tcl`) reached
  +0.080 ns on a copy of that database, in the flow's extraction, which had matched sign-off to the
  picosecond. It is part of `make gds` from commit add8e10 and has not yet been judged by
  sign-off.
- Hold in `scan_shift` (-0.400 ns). The ECO repaired shift hold under the functional clocks, where
  `ing_clk` and `core_clk` are unrelated, so the paths from `j1_address` into the J1 registers
  behind their clock gates were not seen. A trial repair with the `scan_shift` constraints on the
  routed database stopped with RSZ-0064 after one buffer; the cause is not yet found.
- Slew and capacitance on about 80 nets, most driven by buffers of the first ECO round. The
  second round brings the violating pins outside the pads from 161 to 95 in the flow's check;
  the rest are gates with no larger size.
- LVS. The first Activ and GatPoly fill of `flow/fill.py` was drawn over the rows' filler cells
  and overlapped itself, which made transistors and VDD-VSS shorts in LVS. From commit c647dee the
  fill keeps 2 um off every cell and the GatPoly fill off the Activ fill (6.2% and 5.3% of the die
  on this layout), which LVS has not yet read. The DRC front-end and well decks of signoff-2 had not
  finished at this writing; the back end is clean apart from the kit's own Pad.fR markers, which
  sign-off does not count.
- DRC density: some 800 um windows stay just under the 25% Metal2 and Metal5 minimum, because
  the rows carry sparse routing that no fill can reach. Global routing with more of Metal2 and
  Metal5 (runs/signoff-2.rst) raises their demand by 29% and 57% at the same timing; it is not yet
  routed.
- The port nets reach TopMetal2 at the kit's bond pads, which the locked `top_layer` counts. Every
  routed signal stays on Metal1 to Metal5.
- The design has 46,795 logic cells, 51% above the planned 31,000. `GROUP_CONTEXTS` moves the size
  by under 500 cells (runs/synth-1.rst), so it stays at 8.
- CI takes about 40 minutes (mutants about 25 under load), against the 20-minute aim.

## Using the repository

The project needs these tools on the path: `signoff` (the sign-off command), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3, with the IHP SG13G2 PDK
in `$PDK_ROOT` and OpenROAD-flow-scripts' platform in `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command: model checks, `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement with its checks, `signoff run --early` on the placed database, the floorplan check and the chain check |
| `make model` | the reference model's own checks |
| `make sim` | every bench run under Verilator, with its verdict and time |
| `make place` | synthesis, floorplan, power grid, scan flops and placement |
| `make gds` | clock trees, routing, the post-route ECO, fill and GDS |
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
