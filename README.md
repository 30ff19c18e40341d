# tsi24

tsi24 is an STS-24 concatenation aligner and time-slot interchange for a SONET line card. It sits
behind the switch fabric, realigns the members of each STS-Nc group that crossed the fabric on
different paths, reorders the 24 STS-1 slots through a double-buffered slot map and rebuilds
H1/H2/H3 for the line framer. It is built in IHP SG13G2 at a core clock of 103.68 MHz, with six
SRAM macros and a ring of 83 pads, and is placed and routed flat as one level. The
specification, the interface and the integration notes for package, board and test are in `doc/`.

<img src="doc/images/tsi24_layout.png" width="400" alt="tsi24 routed layout">

The picture is the routed database of the clock-gated design judged by signoff-7 (commit
4926104, drawn by `make picture`; release 1.0's layout looks the same on a die 15 um wider): the
pad ring, the two slot-map macros on the north edge and the four deskew macros around the central
channel, with the signal routing in yellow.

<img src="doc/images/tsi24_ir.png" width="400" alt="tsi24 static IR drop, VDD and VSS">

The second picture is the static drop of VDD (left) and VSS (right) at the virus power of
release-1, from blue at no drop to red at 7.70 mV, drawn by `flow/ir_map.py` from sign-off's pin
voltages (`make handoff`).

**Status: release 1.0, signed off, from commit 7e87d8c.** One `make signoff` from a clean
checkout of commit 7e87d8c, with `build/` linked to an empty folder and the sign-off command's
release bars (run release-1, runs/release-1.rst, 4 h 16 min), ended its sign-off run in
`SIGNOFF PASS tsi24: 30 passed; not applicable: frozen, rebuilt, levels, faults`, and the
project's own scripts and the read-back of every hand-off view passed after it. The clean build
rebuilt the layout of signoff-5 (commit d206025) exactly: every stage's reports, netlists, DEF and
SPEF are equal, and the GDS differs only in its date fields. The command was
`make signoff FLOW_THREADS=8 THREADS=14 SIGNOFF_FLAGS=--release`.

**Under way on the main branch: release 1.1, power.** Release 1.0 stays the signed-off design. To
rebuild it, check out commit 7e87d8c and run `make signoff FLOW_THREADS=8 THREADS=14
SIGNOFF_FLAGS=--release` with `build/` linked to an empty folder. The main branch works on a
release 1.1 that recovers virus power with clock gates on the register banks that hold their value
in most cycles, and with clock tree buffers sized to their loads (release 1.0 gives 126.11 mW, of
which the clock network takes 43.89 mW and the flip-flops 33.66 mW). Its goal is at most 100 mW,
with 85 mW aimed for, and every other limit as in release 1.0. The figures below are release
1.0's until release 1.1 is made; the main branch's progress is given under Status.

## Targets and results

Every figure below comes from release-1, the `make signoff` of release 1.0 from a clean checkout
of commit 7e87d8c (runs/release-1.rst), unless the row names another run.

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | at most 2.0 core cycles per egress word | 2.000 | release-1, 7e87d8c |
| bench | every run passes, under 40 s together | every run passes on RTL (bench, 16 of 16 items) and on both netlists (gatesim, 22 of 22); the RTL runs took 36.7 s together (44.5 s in signoff-5 on the same layout) | release-1, 7e87d8c |
| mutants | 26 of 30 caught, 14 of 20 in control logic | 28 of 30, 19 of 20 (mutants 0 and 106 proved equivalent; 15, 21 and 96 survive) | release-1, 7e87d8c |
| coverage | 90% of lines and branches | 99.19% of lines, 96.24% of branches | release-1, 7e87d8c |
| size | 46,795 logic cells measured (estimate 31,000), ceiling 62,000 | 46,795 logic cells, 8,798 flip-flops (sign-off counts 46,775) | synthesis of the frozen RTL, f8a6ab8; release-1 |
| die area | at most 8,081,000 um2 | 8,080,147 um2, 2,842.56 um a side | release-1, 7e87d8c |
| utilization | 53% at placement | 53.28% at placement; 57.16% of the core after the ECO | placement, faab824; release-1 |
| pads per side | at most 22 | west 22, east 22, north 19, south 20 | floorplan check, 9373475 |
| routed setup, all modes | met at slow, with 0.1 ns aimed for | +0.467 ns in func and mbist, +7.864 ns in scan_shift | release-1, 7e87d8c |
| routed hold, all modes | met at slow and fast | +0.046 ns (scan_shift fast), +0.056 ns (func and mbist fast) | release-1, 7e87d8c |
| electrical | slew 2.5 ns, 300 fF, fanout 8 | met (pads judged on their delay tables) | release-1, 7e87d8c |
| static IR at virus power | at most 1.6% (2% at 1.25 x) | VDD 6.35 mV, 0.53%; VSS 7.70 mV, 0.64% (map: `doc/images/tsi24_ir.png`) | release-1, 7e87d8c |
| virus power | | 126.11 mW | release-1, 7e87d8c |
| MBIST on all six macros | passes on the final netlist | every bench run passes on the synthesized and the final netlist | release-1, 7e87d8c |
| DRC and LVS | clean | LVS clean (24 of 24); DRC clean, density included (worst 800 um window 32.19% on Metal2 and 40.19% on Metal5, `scripts/window_density.py` on the final GDS); the kit's extra rules, which sign-off leaves out at a release, clean on the same geometry in signoff-5 | release-1, 7e87d8c; signoff-5, d206025 |
| signal layers | Metal1 to Metal5 | every signal and clock wire and via on Metal5 or below (`make check-layers`) | own check in release-1, 7e87d8c |
| CI time | about 20 minutes | 779 s for `.ci/run` on 7e87d8c; 531 s on a clean copy of 8745b9e with an empty HOME (machine otherwise idle) | CI of 7e87d8c; CI trial, 8745b9e |

## Status

Main branch, release 1.1 under way (the figures in this paragraph name their runs; the table above
stays release 1.0's). The RTL is clock gated at commit af3c468: 307 gates with 6,143 register bits
behind them, planned and reviewed in the specification's Clocking section and the design review's
rows P and G. `make gating-equiv` proves the gated RTL sequentially equivalent to release 1.0's in
`func` and `mbist` (21,595 of 21,595 cells, runs/gating-equiv-2.rst), and fails when one load
condition is left out of an enable. The locked bench passes on the gated RTL under the sign-off command
(`--only design,bench`, 16 of 16 items), but its runs take 110 s together against the 40 s aim. The
clock trees are the flow's own, with buffers sized to their loads (runs/cts-4.rst). At the clock
tree stage the virus power is 71.54 mW against release 1.0's 124.34 mW at the same stage
(runs/cts-5.rst). The RTL is frozen again at af3c468.

The gated layout has been built and judged twice (runs/signoff-6.rst). signoff-6, a clean clone
of f5fe6f3, failed on setup (-0.149 ns on four scan inputs behind shift-hold delay chains),
electrical (three pins) and DRC (four TopMetal2 pockets where the west and east VDD feeds end in
their pads' slots). The post-route stage `eco_scan_in` (4926104) fixed the first two: signoff-7
passed 28 groups, with setup +0.249 ns at slow in func and mbist, hold +0.049 ns at fast, the
electrical limits, IR (0.31%), LVS and the goals, and failed only on the same four DRC markers.
The GDS step `flow/pad_notch.py` (116224a) fills those pockets, and a run of the drc and lvs
groups on that GDS passed both. Virus power is **72.78 mW** against release 1.0's 126.11 mW
(clock network 10.17 against 43.89, flip-flops 14.89 against 33.66), so the 100 mW goal and the
85 mW aim are met. Not yet done: one whole sign-off run on one database with the pocket boxes,
release 1.1 itself (a clean `make signoff ... SIGNOFF_FLAGS=--release`, which compares with the
`runs/signoff.csv` of signoff-7), the hand-off views and IR map of the gated design, and the
antenna probe on its GDS. Until then release 1.0 is the signed-off design.

Closed: the specification, interface, review and integration documents (`doc/`), the reference
model (`model/`), the full RTL (`rtl/`, frozen at commit f8a6ab8), the testbench with the
mutation bar (`tb/`), the constraints for the three modes (`constraints/`), the flow from
synthesis to GDS with its four post-route ECO stages and the Metal2 and Metal5 fill, early
sign-off clean on the placed database, the scan stitching with its shift simulation, and the
hand-off views with their read-back (`make handoff`). Release 1.0 is made (release-1).

Release-1 passes every group, with the release bars: timing in every mode and corner, the
electrical limits, grid, IR, power, crossings, clocks, equivalence, gate simulations, RTL
comparison, antennas, coverage, mutants, DRC (density included) and LVS, and the goals on
throughput and die area. `signoff/pending` is empty, and the run's `not_run` list is empty. At a
release of over 10,000 cells the sign-off command leaves out the kit's extra DRC rules and says so
(591 rules ran); signoff-5 ran 863 rules on the same geometry and found nothing. The record group
compared the release's 19 figures with those of signoff-5 (`runs/signoff.csv`) and passed them
all. The three items that signoff-4 left open are closed: the setup margin by a fourth post-route
ECO stage (runs/eco-setup-1.rst), Metal2 and Metal5 density by the project's
own fill of those layers (runs/fill-1.rst), and the signal layer rule, which the locked limits no
longer bound because the ports are the bond pads on TopMetal2, by the project's own layer check
(runs/check-layers-1.rst).

The project's own scripts passed on the same layout in release-1: the scan shift simulation
through all 24 chains of the final netlist (`make scan-sim`, 470 cycles), the four-state simulation of the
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
- Sign-off judges antennas with OpenROAD's `check_antennas` on the routed database. The kit's
  KLayout antenna deck on the GDS was run only as a probe (runs/antenna-probe-1.rst), not by make.

Weaknesses:

- The stricter antenna variant that the sign-off command's notes give, run as a probe on the
  release geometry, finds 9 gates over the ratio of 200 where the kit's own deck finds none: 266.5
  at an address input of the deskew macro `u_dsk1`, 233.6 at the clock input of the slot-map macro
  `u_map0`, and seven between 200.0 and 207.8 (runs/antenna-probe-1.rst). Release 1.0 has no
  antenna diodes beside the macros' inputs. On the clock-gated design's GDS (116224a, runs/antenna-probe-2.rst)
  the kit's deck again finds none and the variant finds 5 gates over 200: 277.6, 232.4, 226.3,
  218.7 and 202.2, not yet matched to instances.
- Hold at the fast corner is met by +0.046 ns in scan_shift and +0.056 ns in func and mbist.
- The bench's RTL runs took 36.7 s in release-1 and 44.5 s in signoff-5 on the same design, so
  the 40 s aim is met or missed with the machine's load.
- Mutants 15, 21 and 96 survive and are argued unobservable at the ports (runs/signoff-3.rst,
  "Mutation survivors"). Mutant 0 is proved equivalent only when its proof ends inside sign-off's
  CPU limit: it did in signoff-4 and release-1, not in signoff-5, when the bar held by one mutant.
  The case that catches mutant 12 is tied to the reader's present pipeline timing
  (runs/signoff-4.rst).
- The measured size, 46,795 logic cells, is 51% above the first estimate of 31,000, and is now the
  specification's planned size. `GROUP_CONTEXTS` moves it by under 1%.
- The layer check counts a shape as inside a pad cell by one of its points, so a TopMetal segment
  that started inside a pad and left it would not be flagged.
- A tool that loads both corners in one session times `egr_clk` at the fast corner with the slow
  latency (runs/handoff-1.rst), so the hand-off views must be timed one corner at a time.

Open on the main branch (release 1.1 work, not part of release 1.0's figures):

- The locked bench's runs take 110 s together on the gated RTL (76 s in the CI trial of b78da46),
  against the 40 s aim and release 1.0's 36.7 s, because every clock gate is a clock of its own in
  the simulator. Mutants and gate simulations slow down with it.
- Mutants on the gated RTL: the locked bench alone catches 26 of 30 (the bar) when sign-off's
  equivalence proof of mutant 1 (`e_member` never reset) ends inside its CPU limit, as in the CI
  trial of f5fe6f3, and 25 of 30 when it does not (runs/mutants-gated-1.rst); survivors 15, 23, 31
  and 32 (control 17 of 20). The RTL's new text moved the draw, and the locked bench takes no new
  case. The extra bench (`tests/extra/`, `make sim-extra`) catches 32, 92 and 108, so outside a
  release the check passes with 27 of 30 and 19 of 20 in that trial. At a release the sign-off
  command counts the locked bench alone, so a release run holds the bar only by mutant 1's proof;
  `signoff/pending` lists this under a key of the project's own (`release:mutants:all`), which
  binds no run.
- Global placement is driven by wirelength, because OpenSTA stops in its required-time search
  (`RequiredCmp::requiredsSave`) in the timing-driven mode on the gated netlist. The first routed
  database read -2.993 ns of setup before the post-route ECO (release 1.0: -2.412 ns).
- `make gating-equiv` covers `func` and `mbist`. Scan capture, where release 1.0's gates were open
  and the gated RTL's follow their enables, is compared with nothing, and the scan shift
  simulation checks shift only.
- The stage power figures come from a zero-delay simulation (no glitches) and the placement
  estimate. They read 1.2% below sign-off on release 1.0's final database.
- The west and east VDD feeds end inside their pads' slotted TopMetal2; the four pockets that this
  leaves are filled in the GDS alone (`flow/pad_notch.py`), since the pads' LEF does not draw the
  slots, so the database and DEF lack those four boxes (1.5 um by 1.2 and 1.53 um, on VDD). A
  grid stage whose feeds end clear of the slots would remove the step; it needs a new layout.
- The shift-mode hold repair and the functional crossing bound pull the same scan-in paths both
  ways; `eco_scan_in` settles them after the fact, at +0.249 ns of functional setup with at least
  0.1 ns of shift hold on each shortened cell.
- The CI trial of b78da46 on a clean clone with an empty HOME passed in 1,346 s, over the
  20-minute aim; the mutation check took 1,330 s of it. The trial of f5fe6f3 (clean clone, empty
  HOME, at lower priority beside an 8-thread layout run) passed in 732 s, its mutation check in
  721 s and its bench runs in 52 s together; the trial of a6152dc (clean clone, empty HOME, beside
  two 4-thread antenna deck runs) passed in 761 s.

## Using the repository

The project needs these tools on the path: `signoff` (the sign-off command), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3, with the IHP SG13G2 PDK
in `$PDK_ROOT` and OpenROAD-flow-scripts' platform in `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command: model checks, then side by side `signoff run --only lock,design,bench,mutants,coverage` (`SIGNOFF_JOBS` jobs) and the flow through global placement with its checks, `signoff run --early` on the placed database, the floorplan check and the chain check |
| `make model` | the reference model's own checks |
| `make sim` | every bench run under Verilator, with its verdict and time |
| `make sim-extra` | every run of the extra bench (`tests/extra/`), which sign-off counts for mutants and coverage |
| `make place` | synthesis, floorplan, power grid, scan flops and placement |
| `make gds` | clock trees, routing, the post-route ECO, fill and GDS |
| `make clock-report` | buffers by size, levels, register arrival spread, clock-pin slew, skew and clock power of the clock tree stage database at each corner (`CLOCK_ODB` for another) |
| `make enable-duty` | every register bank of the RTL with its load enable and that enable's duty over the bench's virus window (runs/enable-duty-1.rst) |
| `make stage-power STAGE=cts` | power at the typical corner of a stage database (`STAGE_ODB` for another, `POWER_DIR` for the output folder) under the virus workload, with activity from a gate-level simulation of its own netlist inside the virus window, by group and with the share of pins annotated (over 95% required), in `build/power/STAGE` |
| `make check-layers` | the layer check of the final database (`CHECK_ODB` for another) |
| `make gating-equiv` | sequential equivalence of the working tree's RTL with the RTL of release 1.0 (commit 7e87d8c) in func and mbist, each clock gate taken as a load enable, in `build/gating_equiv` (`EQUIV_PATCH` applies patches to its copy of the RTL first) |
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
| `tests/` | extra bench, scan shift and four-state simulations |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | run table and records |
