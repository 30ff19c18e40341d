# tsi24

tsi24 is an STS-24 concatenation aligner and time-slot interchange for a SONET line card. It sits
behind the switch fabric, realigns the members of each STS-Nc group that crossed the fabric on
different paths, reorders the 24 STS-1 slots through a double-buffered slot map and rebuilds
H1/H2/H3 for the line framer. It is built in IHP SG13G2 at a core clock of 103.68 MHz, with six
SRAM macros and a ring of 83 pads, and is placed and routed flat as one level.

<img src="doc/images/tsi24_layout.png" width="400" alt="tsi24 routed layout">

The picture is the routed database of commit 2d82266 (`make picture`): the pad ring, the two
slot-map macros on the north edge and the four deskew macros around the central channel, with the
signal routing in yellow.

<img src="doc/images/tsi24_ir.png" width="400" alt="tsi24 static IR drop, VDD and VSS">

The second picture is the static drop of VDD (left) and VSS (right) at the virus power of
signoff-3, from blue at no drop to red at 7.46 mV, drawn by `flow/ir_map.py` from sign-off's pin
voltages.

**Status: not signed off.** The third whole `signoff run` (runs/signoff-3.rst) was made on the
layout that `make gds` built at commit 2d82266 from the frozen RTL of commit f8a6ab8, and its
decks were run again on the GDS of commit 31b0c15, which changes only the fill and adds slits.
Every check passes except the DRC rules and the locked `top_layer` listed in `signoff/pending`.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | at most 2.0 core cycles per egress word | 2.000 | signoff-3, 2d82266 |
| bench | every run passes, under 40 s together | 11 of 11 pass; 40.6 s summed over the runs under the load of the whole sign-off run, 37.6 s in `make sim` with the extended registers run | signoff-3, 2d82266; 0399673 |
| mutants | 26 of 30 caught, 14 of 20 in control logic | 27 of 30, 19 of 20 (mutants 0 and 106 proved equivalent) | mutants-s3, 0399673 |
| coverage | 90% of lines and branches | passed | signoff-3, 2d82266 |
| size | about 31,000 cells, ceiling 62,000 | 46,795 logic cells | synthesis, faab824 |
| utilization | 53% | 53.28% | placement, faab824 |
| pads per side | at most 22 | west 22, east 22, north 19, south 20 | floorplan check, 9373475 |
| routed setup, all modes | met at slow | met in every mode; flow +0.024 ns in func and mbist | signoff-3, 2d82266 |
| routed hold, all modes | met at slow and fast | met in every mode and corner; flow +0.051 ns (func fast, scan_shift fast) | signoff-3, 2d82266 |
| electrical | slew 2.5 ns, 300 fF, fanout 8 | met (pads judged on their delay tables) | signoff-3, 2d82266 |
| static IR at virus power | at most 1.6% (2% at 1.25 x) | VDD 0.51%, VSS 0.62% (map: `doc/images/tsi24_ir.png`) | signoff-3, 2d82266 |
| MBIST on all six macros | passes on the final netlist | every bench run passes on the synthesized and the final netlist | signoff-3, 2d82266 |
| DRC and LVS | clean | LVS clean; DRC: Metal2 and Metal5 density in 6 and 8 windows, slit density in 5 supply feeds (Slt.i), slits off the 5 nm grid, 2 feed ends without a slit (Slt.c) | drc6, 31b0c15 |

## Status

Closed: the specification, interface and review documents (`doc/`), the reference model
(`model/`), the full RTL (`rtl/`, frozen at commit f8a6ab8), the testbench with the mutation bar
(`tb/`), the constraints for the three modes (`constraints/`), the flow from synthesis to GDS with
its three post-route ECO stages, early sign-off clean on the placed database, and the scan
stitching with its shift simulation. Signoff-3 passes timing in every mode and corner, the
electrical limits, grid, IR, power, crossings, clocks, equivalence, gate simulations, RTL
comparison, antennas, coverage and LVS, and every other group apart from the items below.

The project's own scripts passed on the same layout: the scan shift simulation through all 24
chains of the final netlist (`make scan-sim`, 470 cycles) and the four-state simulation of the
synthesized netlist, in which no control output is unknown from 110 ns to the end at 14,250 ns
(`make xprop-sim`). tsi24 is one flat level, so sign-off's own timing is its flat timing.

Open, each with its figure in `signoff/pending`:

- Slits in the supply feeds. The feeds between the supply pads and the core ring are 31.36 to
  70 um wide on TopMetal1 and TopMetal2, and the kit wants a slit in metal over 30 um wide. The
  slits that `flow/slits.py` now draws leave the five feeds of 42 and 70 um with 3.3 to 4.8% of
  slit area, against the 6% minimum of a plate that holds slits (Slt.i), put some slits off the
  5 nm grid, and leave two feed ends over the supply pads' via arrays without a slit (Slt.c).
  Commit 62db4c3 snaps the slits to the grid and sets denser rows (8.4 to 12.6% by the script's
  count); the decks have not yet read it. Feeds split into straps of at most 30 um would need no
  slit at all, with a new layout from the grid stage.
- DRC density: some 800 um windows stay under the 25% Metal2 and Metal5 minimum, because the
  rows carry routing too dense for the kit's fill tiles and too sparse to reach 25% by itself.
  Three attempts missed (runs/signoff-3.rst): fill squares in the gaps (+0.2% at most), reserved
  stripes (16% more wire, -10 ns), and more routing capacity on those layers (worst windows up by
  0.7 to 1.2%, others down, 1.2 ns more setup to repair). A Metal5 strap pair in the core grid,
  with a new layout from the power grid on, is the step not yet tried.
- The port nets reach TopMetal2 at the kit's bond pads, which the locked `top_layer` counts. Every
  routed signal stays on Metal1 to Metal5. The limit is listed as misstating the requirements.
- Setup in func and mbist is met with +0.024 ns in the flow's extraction, which has matched
  sign-off's to the picosecond: little margin for any later change.
- The design has 46,795 logic cells, 51% above the planned 31,000. `GROUP_CONTEXTS` moves the size
  by under 500 cells (runs/synth-1.rst), so it stays at 8.
- CI took 1,474 s at the last landing, against the 20-minute aim, and the bench's runs add up to
  40.6 s under load, against 40 s.
- The mutation bar is met by one mutant (27 of 30 against 26). Of the survivors of signoff-3,
  91 is now caught by the registers run; 15, 21 and 96 are argued unobservable at the ports and
  12 has a case that no run builds (runs/signoff-3.rst, "Mutation survivors"). Mutant 0 was
  proved equivalent in signoff-3 and timed out in an earlier run.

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
| `scripts/` | floorplan and chain checks, worst paths of a sign-off run, density estimate of a routed database |
| `tests/` | scan shift and four-state simulations |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | run table and records |
