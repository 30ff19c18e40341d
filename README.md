# tsi24

tsi24 is an STS-24 concatenation aligner and time-slot interchange for a SONET line card. It sits
behind the switch fabric, realigns the members of each STS-Nc group that crossed the fabric on
different paths, reorders the 24 STS-1 slots through a double-buffered slot map and rebuilds
H1/H2/H3 for the line framer. It is built in IHP SG13G2 at a core clock of 103.68 MHz, with six
SRAM macros and a ring of 83 pads, and is placed and routed flat as one level. The
specification, the interface and the integration notes for package, board and test are in `doc/`.

<img src="doc/images/tsi24_layout.png" width="400" alt="tsi24 routed layout">

The picture is the routed database of release 2.0 (run signoff-13, commit 83dc35c, drawn by
`make picture` on its final DEF): the pad ring, the two slot-map macros on the north edge and the
four deskew macros around the central channel, the signal routing in yellow, and the 90 spare
cell clusters outlined in red. Releases 1.0 to 1.2 had the same macros and pads and no spares.

<img src="doc/images/tsi24_ir.png" width="400" alt="tsi24 static IR drop, VDD and VSS">

The second picture is the static drop of VDD (left) and VSS (right) at the virus power of release
2.0, from blue at no drop to red at 3.76 mV, drawn by `flow/ir_map.py` from sign-off's pin
voltages (`make handoff`, run signoff-13).

**Status: release 2.0, signed off with the release bars (run release-6, configuration of commit
0caf69f, layout of run signoff-13 from commit 83dc35c).** The sign-off command printed
`SIGNOFF PASS tsi24: 30 passed; not applicable: frozen, rebuilt, levels, faults` with `--release`
on signoff-13's build, its record group passing all 19 figures against signoff-13's rows, and every
later part of `make signoff` passed on that build in signoff-13 (runs/release-6.rst). No flow input
differs between 83dc35c and 0caf69f. The release was not made as one
`make signoff SIGNOFF_FLAGS=--release` from a single clean clone; that command at 0caf69f or later,
with `FLOW_THREADS=10`, repeats it.

Release 1.2 was signed off from commit 9fcf34f (run release-4). Release 1.2 is
release 1.1 with ECO 1, its first functional change after sign-off: loss of pointer on the eighth
consecutive NDF frame, no exit from loss of pointer on an NDF, and IDCODE version 2 (0x25424001),
as the specification, the interface and the design review's rows E give them. One
`make signoff FLOW_THREADS=8 THREADS=14 SIGNOFF_FLAGS=--release` from a clean clone of 9fcf34f,
with `build/` linked to an empty folder, rebuilt release 1.1 and printed
`SIGNOFF PASS tsi24: 30 passed; not applicable: frozen, rebuilt, levels, faults`, made the ECO on
that layout and printed `SIGNOFF PASS tsi24-eco1: 31 passed; not applicable: rebuilt, levels,
faults`, and the project's own scripts, the strict antenna probes and the read-back of both sets
of hand-off views passed, in 9,873 s without a stop (runs/release-4.rst). The ECO kept every
release 1.1 cell in place and unsized, added 383 cells, removed 20 and rerouted 827 nets, with
setup unchanged at +0.249 ns, hold +0.020 ns at fast and 72.84 mW of virus power.

Release 1.2 is rebuilt and signed off by `make signoff` at commit 9fcf34f (or any commit up to
210e483), which builds release 1.1 and makes ECO 1 on it. Release 1.1 (commit e6d5ca8, run
release-3) and release 1.0 (commit 7e87d8c, run release-1) stay as they were signed off.

**The main branch holds release 2.0.** Release 2.0 is a new base layout for the
next mask set, with release 1.2's ports, outline and pad order, spare cells for metal-only changes,
and release 1.2's function with seven defects mended. Six are in runs/defects-1.rst: the exit from
loss of pointer on the third NEW frame after an INVALID run, the egress pointer of a path that ran
while no egress slot showed it, alignment at 380 to 382 bytes of skew (383 and 384 bytes can give
either outcome, 385 to 398 raise the alarm), path AIS from row 0 of the new map for a group context
taken out of use, path AIS from the next byte of every member after a J1 mismatch, and `rst_n`
clearing the TAP's `test_mode` and MBIST request. Each has a test in the extra bench that fails on
the RTL of 279d045 and passes on that of 7ae269c. The seventh (aba2224, runs/j1-check-1.rst) checks
the J1 flag of every member of a running path, whether an egress slot shows the member or not;
its tests (`hidden_member`, `hidden_single`, `hidden_moves`) fail on the RTL of 75cc5ad and pass
on that of aba2224 (runs/j1-check-2.rst). The RTL is frozen at aba2224.

Release 1.2's function is folded into the sources: `rtl/`, `tb/`, `model/`, `tests/` and
`design.json` are release 1.1's with ECO 1's patches applied (runs/fold-1.rst shows
that they equal the patched copy of 9fcf34f), `tb/` equals the locked bench of release 1.2, and
ECO 1's scripts and configuration have left the branch.

What release 2.0 adds: 90 spare cell clusters placed by the slack of the registers around them
(the specification's Floorplan section, `flow/spares.tcl`) in a budget of 15,000 um2, the
IDCODE version bits on kept tie pairs that a metal-only change can swap (`flow/version_ties.tcl`),
a free load on every clock net above the leaves, the outline held at 524 rows of 4,127 sites, hold repair margins of 0.1 ns
(functional) and 0.08 ns (shift), VDD feeds that end clear of the pads' slotted TopMetal2 (no GDS
patch), the strict antenna probe on the build's own routing inside the flow, and
`make gating-equiv` against release 1.0's RTL with ECO 1's change and the seven mends from
`scripts/gating_equiv_ref.patch`. CI's chain, floorplan and version-tie checks read the spares.

Run signoff-13 (runs/signoff-13.rst) is the whole run with `--record` of the RTL with the seven
mends: one `make signoff FLOW_THREADS=10 THREADS=14 SIGNOFF_FLAGS=--record` from a clean clone of
83dc35c, with `build/` linked to an empty folder, printed `SIGNOFF PASS tsi24: 29 passed; not
applicable: frozen, rebuilt, levels, faults, record` with an empty `not_run`, setup +0.234 ns at
slow and hold +0.058 ns at fast, and its `tsi24` rows of `runs/signoff.csv` are committed in
45f66be. Every later part of the same `make signoff` passed: the strict antenna probe, the scan
shift and four-state simulations, the chain, floorplan, layer, clock-headroom and version-tie
checks, `make gating-equiv` (21,779 of 21,779 cells proven), the spare report, the hand-off
read-back and the metal-only trial, in 3:19:39 of wall time. Its first attempt, signoff-12 of
1321763, was stopped after the electrical group failed on one SRAM address pin whose slew at slow
an antenna diode had taken 6.7 ps over the macro's limit (runs/signoff-12.rst); commit 83dc35c
takes each diode net's size-1 driver to size 2. The extra-bench run `hidden_moves` was added after
83dc35c, so signoff-13's mutant and coverage groups ran without it; the CI trial of 4bf4303 ran
them with it (the same mutant figures, branches 95.35%).

Earlier builds of release 2.0 (signoff-10, release-5, the builds of runs/eco-setup-2.rst and
signoff-11) were of the RTL before the seventh mend or before the six; their records give the
faults that commits 3126c8a (the tree stage's mirroring), f1791d0 and 834d4c2 (setup after
routing, egress hold) fixed. Run release-6 then signed off signoff-13's layout with the release
bars. `signoff/pending` lists nothing.

## Targets and results

Release 2.0's figures come from signoff-13, the whole run with `--record` of commit 83dc35c
(runs/signoff-13.rst), the RTL with the seven mends, unless a cell names another run. Release 1.2's figures come from release-4, the `make signoff` of commit 9fcf34f
(runs/release-4.rst); release 1.1's from release-3, that of commit e6d5ca8
(runs/release-3.rst); release 1.0's from release-1, that of commit 7e87d8c (runs/release-1.rst),
unless a cell names another run.

| target | specification | release 2.0 (signoff-13, 83dc35c; release bars in release-6) | release 1.2 (release-4, 9fcf34f) | release 1.1 (release-3, e6d5ca8) | release 1.0 (release-1, 7e87d8c) |
|---|---|---|---|---|---|
| throughput | at most 2.0 core cycles per egress word | 2.000 | 2.000 | 2.000 | 2.000 |
| bench | every run passes, under 40 s together | every run passes on RTL (bench group 17 of 17, the extra bench's 10 runs besides, 11 since 4bf4303) and on both netlists (gatesim, 24 of 24); the locked bench 77 s together, over the aim | every run of the patched bench passes on RTL (17 of 17) and on both netlists (gatesim, 24 of 24); 61 s together, over the aim | every run passes on RTL (16 of 16) and on both netlists (gatesim, 22 of 22); the RTL runs took 61 s together, over the aim | every run passes; 36.7 s |
| mutants | 26 of 30 caught, 14 of 20 in control logic | 27 of 30 (survivors 15, 23, 30) and 18 of 20 in control logic with the locked bench alone; 19 of 20 in control logic with the extra bench (survivor 101); the same in the CI trial of 4bf4303; in release-6, 27 of 30 and 18 of 20 by the locked bench alone (control survivors 101, 106) | 26 of 30, 18 of 20 in control logic, with the patched bench alone (survivors 15, 23, 30, 33) | 26 of 30, 17 of 20 in control logic, with the locked bench alone (survivors 15, 23, 31, 32; mutant 1 proved equivalent) | 28 of 30, 19 of 20 |
| coverage | 90% of lines and branches | 99.24% of lines, 95.09% of branches (95.35% with `hidden_moves`, CI trial of 4bf4303) | 99.23% of lines, 95.01% of branches | 99.22% of lines, 95.23% of branches | 99.19%, 96.24% |
| size | at most 1.5 times the 62,000 cells planned (sign-off's size check) | 43,990 logic cells and 8,913 registers; 1,380 spare cells in 90 clusters besides | 43,279 logic cells and 8,866 registers | 43,263 logic cells and 8,794 registers as sign-off counts them | 46,775 and 8,798 |
| die area | at most 8,081,000 um2 | the same as release 1.1 (outline held) | the same as release 1.1 | 7,995,096 um2, 2,827.68 by 2,827.44 um | 8,080,147 um2, 2,842.56 um a side |
| utilization | 53% at placement | 53.93% at placement with the spares (53.55% without); 56.45% of the core routed | 56.09% of the core | 55.91% of the core after the ECO | 57.16% |
| pads per side | at most 22 | the same | the same | west 22, east 22, north 19, south 20 | the same |
| routed setup, all modes | met at slow, with 0.1 ns aimed for | +0.234 ns in func and mbist (scan input `ing_data[15]` against the functional crossing bound), +6.987 ns in scan_shift | +0.249 ns in func and mbist, +6.306 ns in scan_shift (release 1.1 in the same build: the same) | +0.249 ns in func and mbist, +6.254 ns in scan_shift | +0.467, +7.864 ns |
| routed hold, all modes | met at slow and fast | +0.058 ns at fast, +0.088 ns at slow | +0.020 ns at fast, +0.056 ns at slow (release 1.1 in the same build: +0.047, +0.056 ns) | +0.043 ns at fast, +0.022 ns at slow | +0.046 ns |
| electrical | slew 2.5 ns, 300 fF, fanout 8 | met (28 of 28) | met | met (pads judged on their delay tables) | met |
| static IR at virus power | at most 1.6% (2% at 1.25 x) | VDD 3.76 mV, 0.31%; VSS 3.27 mV, 0.27% | VDD 3.36 mV, 0.28%; VSS 3.74 mV, 0.31% | VDD 3.37 mV, 0.28%; VSS 3.75 mV, 0.31% | VDD 0.53%, VSS 0.64% |
| virus power | at most 100 mW, 85 mW aimed for (release 1.1) | 73.07 mW: clock network 10.26, flip-flops 15.18, logic 7.74, macros 13.69, pads 26.20 | 72.84 mW: clock network 10.18, flip-flops 14.90, logic 7.86, macros 13.69, pads 26.20 | 72.79 mW: clock network 10.18, flip-flops 14.89, logic 7.81, macros 13.69, pads 26.21 | 126.11 mW (43.89, 33.66, 8.6, 13.7, 26.2) |
| MBIST on all six macros | passes on the final netlist | every bench run passes on the synthesized and the final netlist (gatesim) | the same | every bench run passes on the synthesized and the final netlist | the same |
| DRC and LVS | clean | DRC clean (863 rules, the extra rules among them, and density), LVS clean (24 of 24); no GDS patch | DRC clean, LVS clean (24 of 24); extra rules not run | DRC clean (591 rules and density), LVS clean (24 of 24); the kit's extra rules, which sign-off leaves out at a release, found only the four pad pockets that `flow/pad_notch.py` now fills, in signoff-7 (before the diodes) | clean; extra rules clean in signoff-5 |
| antennas | ratio 200, up to 220 may stand in the strict probe | `check_antennas` clean; the strict probe on the final GDS finds no gate over 200 (the flow's own probe found 6 before its diodes, worst 269.2) | `check_antennas` clean; the strict probe on the ECO's final GDS finds no gate over 200 (6 before its diodes, worst 479.5) | sign-off's `check_antennas` clean; strict probe (`make antenna-probe`) finds no gate over 200 (release-3); before the diodes 5, worst 277.6 (release-2) | 9 gates over 200, worst 266.5 (probe by hand) |
| signal layers | Metal1 to Metal5 | Metal5 or below (`make check-layers`) | Metal5 or below (`make eco1-check-layers`) | every signal and clock wire and via on Metal5 or below (`make check-layers`) | the same |
| CI time | about 20 minutes | 2,332 s for `.ci/run` on a clean clone of 8fb96d8 with an empty HOME, with nothing else running (mutants 2,316 s); 1,950 s for 830903d beside the sign-off of release-6 (mutants 1,929 s); 1,797 s for 4bf4303 beside a flow build; over the aim since the extra bench's new runs (11 runs, about 132 s together) | 878 s for `.ci/run` on a clean clone of 77f93f5 with an empty HOME, after release-4 (mutants 859 s) | 734 s for `.ci/run` on a clean clone of 7ed29f3 with an empty HOME, beside the end of release-3; 1,170 s for c2d22a9, which runs the bench, mutants (1,144 s) and coverage on release 1.2's patched sources, beside an ECO build | 779 s |

## Status

**Release 2.0 is signed off with the release bars** (run release-6 on the layout of signoff-13;
runs/release-6.rst, runs/signoff-13.rst). The sign-off run passed every group that applies, with
an empty `not_run`, and its record group passed the 19 figures of signoff-13's rows. The own
scripts passed on the same layout in signoff-13: the strict antenna probe, the scan shift and
four-state simulations, the chain, floorplan, layer, clock-headroom and version-tie checks, the
gating equivalence against release 1.0's RTL (21,779 of 21,779 cells), the spare report, the
hand-off read-back and the metal-only trial. The kit's extra DRC rules, which a release leaves out,
ran clean on the same GDS in signoff-13.

**Release 1.2 is signed off** (run release-4, commit 9fcf34f; runs/release-4.rst), with release 1.1
in the same run. Both sign-off runs passed every group with the release bars and an empty
`not_run`; each record group compared its 19 figures with its own row of `runs/signoff.csv`
(`tsi24-eco1` from eco1-5) and passed them. The ECO's frozen group found no change of ports,
pins, pin order, outline, placement or clock tree outside its `except` list, and its five goals
passed. The own scripts passed on both layouts, the ECO's with its own chains file and the
patched four-state check, and release 1.1's locked bench fails on the patched RTL only on the
IDCODE (`eco/locked_bench.txt`).

**Release 1.1 was signed off** (run release-3, commit e6d5ca8 for the layout, 7ed29f3 for the
antenna probe's paths; runs/release-3.rst). Its sign-off run passed every group with the release
bars, `not_run` is empty, and the record group compared its 19 figures with signoff-7's
(`runs/signoff.csv`) and passed them. Beside and after it, the project's own checks passed on the
same layout: the strict antenna probe (`make antenna-probe`: no gate over 200), the scan shift
simulation through all 24 chains (471 cycles), the four-state simulation (no unknown control
output from 110 ns to 14,250 ns), the layer check (435,802 segments, Metal5 or below), the
gating equivalence against release 1.0's RTL in func and mbist (21,595 of 21,595 cells), and the
read-back of every hand-off view, the GDS's box against the die included. The build stopped once
in `eco_setup` on a fault of that stage's script (fixed in e6d5ca8) and once on the probe's report
path (fixed in 7ed29f3); each time the same command went on in the same folder from the stage that
changed, as runs/release-3.rst describes. `make signoff` of HEAD reruns the whole build.

What release 1.1 changed against release 1.0: 307 clock gates on the register banks that hold
their value in most cycles, planned in the specification's Clocking section and the design
review's rows P and G, with the RTL frozen again at af3c468; the flow's own clock trees, sized to
their loads (runs/cts-4.rst, runs/cts-5.rst); the post-route stages `eco_scan_in`, which settles
the scan inputs between the shift-hold delay chains and the functional crossing bound, and
`eco_antenna`, which puts a diode beside the five macro inputs that the strict antenna probe found
over 200 (runs/antenna-probe-3.rst); the GDS step `flow/pad_notch.py`, which fills four TopMetal2
pockets where the west and east VDD feeds end in their pads' slots; and the seal ring drawn on the
non-square die (release-2's read-back found it 0.24 um off). Virus power fell from 126.11 to
72.79 mW, the clock network from 43.89 to 10.18 mW and the flip-flops from 33.66 to 14.89 mW.

release-2 (41c9e95, runs/release-2.rst) was the first try: its sign-off run passed, but its
hand-off read-back failed on the seal ring and the strict antenna probe found 3 gates over 220.

`signoff/pending` is empty on the main branch. Releases 1.0 to 1.2 kept one row of the project's
own (`release:mutants:all`): release 1.1's locked bench alone caught 26 of 30 mutants only when
the command's equivalence proof of mutant 1 ended inside its CPU limit. The locked bench is now
release 1.2's, and the CI trial of a63cbb6 counted 26 of 30 (86.7%) and 18 of 20 in control logic
by it alone, the figures that bind at a release, with survivors 15, 23, 30 and 33 (and 102 in
control).

Not checked, and so not part of any figure above:

- The metal fill exists in the GDS alone, so no timing figure includes its capacitance (at most
  about 0.04 fF/um on the side of a wire that fill lies beside, against 0.09 to 0.17 fF/um of the
  wire itself). The setup margin at slow (+0.249 ns in release 1.2, +0.234 ns in signoff-13) is
  the only allowance for it.
- The hand-off views are read back by OpenROAD and KLayout (`make handoff`), but the netlist with
  supplies is not read back and the DEF only for its die area.
- The kit provides the macros' fast Liberty at -55 C only, used for the -40 C corner.
- The kit's extra DRC rules, which the sign-off command leaves out at a release of over 10,000
  cells, ran on release 2.0's layout in signoff-10, signoff-11 and signoff-13 (863 rules, clean); for releases 1.1 and 1.2
  they last ran in signoff-7, on release-2's routing before the diodes and the seal ring fix
  (only the four pad pockets, then filled by a GDS patch).
- The strict antenna probe is the sign-off command's notes' variant of the kit's deck, not one of
  the kit's rules; the kit's own deck was last run in antenna-probe-2.

Weaknesses:

- Release 1.2's hold at fast is +0.020 ns, on a release 1.1 path beside the new flip-flops
  (`slot_ais[7]` to `g_lane[0].history[115]/SCD`): the ECO's wires add coupling to start nets
  that it may not reroute or buffer (runs/eco1-5.rst found the same on a setup path, +0.287 to
  +0.192 ns). The ECO's hold fix judges only its own paths' slack before extraction.
- The patched bench runs 61 to 73 s together, and every release 1.2 run takes three more frames
  to find the pointers after a reset. Mutants 15, 23, 30 and 33 survive it; by reading the RTL
  none changes an output that a test can see, but that was not proved.
- The ECO's netlist step finds changed registers by proof, since flat synthesis restructures
  cones far from a change (161 endpoints moved for an IDCODE change alone); a cone it cannot
  prove equal within ABC's limits is copied, which only enlarges the ECO.

- Release 1.1's hold was +0.022 ns at slow in release-3 and +0.056 ns in release-4's build of the
  same commit's flow (release 1.0: +0.046 ns).
- Two clean builds at 8 threads (release-2 and release-3, and again signoff-10 and release-5)
  routed differently. The cause is `optimize_mirroring` after the tree's hold repair, which
  mirrored a different few hold delay cells at the core's west edge in each run
  (runs/release-5.rst). Commit 3126c8a takes it out; two clean builds of 7ae269c's flow were then
  equal byte for byte through `finish` (runs/signoff-11.rst), at 8 threads; other thread counts
  were not tried.
- The clock tree's nets are routed like signal nets, with no layer or width rule, so a branch's
  resistance follows the routing: the branch to `egr_clk_core` had 0.98 kOhm in release-5 and
  2.41 kOhm in the first build of f1791d0, and that clock arrived 0.6 ns later at fast. The egress
  outputs' hold cells are counted on each build (`eco_egress`, now up to 24), and the setup and
  hold repair after routing time the tree as routed, but no routing rule for the tree was tried.
- Hold at fast is thin: +0.058 ns by sign-off in signoff-13, +0.047 ns in signoff-11, and
  +0.021 ns on the resumed build of 941c024, where the flow's stage timing read +0.052 ns; the post-route stages judge hold with a
  margin of 0.05 ns in a session that loads both corners, and the cause of that difference was not
  traced.
- Setup margin after routing has varied from build to build (+0.231, +0.017, -0.031 and +0.203 ns
  after the ECO stages of signoff-10, release-5, the first build of f1791d0 and signoff-11): long nets on single-size
  drivers (a221oi_1, nand4_1) take their delay from the coupling that later routing adds. The
  rules of f1791d0 and the second pass of 834d4c2 answer what those builds showed; signoff-11
  (+0.203 ns) and signoff-13 (+0.234 ns) are the whole runs with them.
- The locked bench's RTL runs take 52 to 61 s together on the gated RTL, against the 40 s aim
  (release 1.0: 36.7 s), because every clock gate is a clock of its own in the simulator; mutants
  and gate simulations slow down with it. The bench is held as released.
- Mutants 15, 23 and 30 survive the locked bench and the extra bench, and 101 and 106 among the
  control mutants survive the locked bench alone (27 of 30 and 18 of 20, release-6); the extra
  bench catches 106 but not 101. No test that catches them has been written. For 23 and 101,
  runs/mutants-2.rst gives the argument, with simulations of both mutants beside the real RTL
  that found no difference at the pins, that neither can change an output; it is not a proof,
  and no argument was made for 15 and 30.
- The clear on read of INGRESS_POINTER_EVENTS is tested by a second read of slot 18's register in
  `hidden_moves`, which fails with the clear of either count left out (runs/counter-clear-1.rst).
  The same fault in the clear of either EGRESS_JUSTIFICATIONS count passes the locked bench and
  the extra bench (the same record); no test for it has been written.
- The extra bench's eleven runs take about 132 s together (runs/j1-check-2.rst), besides the
  locked bench's 101 s, so the mutant group took 1,785 s in a CI trial of 4bf4303 beside a flow
  build and `.ci/run` 1,797 s, over the 20-minute aim; the trial of 8fb96d8 took 2,332 s with
  nothing else running (mutants 2,316 s), for a cause not traced. Every mutant that survives the
  locked bench reruns them.
- Of the causes that stop a running path, a J1 mismatch sends path AIS from the next byte of every
  member (`stop_timing`). An absent member, a read underflow or a fill alarm sends it from the
  first word loaded after the path state leaves RUN, so a word loaded in the cycle of the change
  can still carry payload; the moment of an absence is not visible at the pins, and no test pins
  it down.
- The J1 check of a member that no egress slot shows is tested with a J1 moved 40 bytes earlier
  or later, upstream justifications of such a member, and the egress pointer's decrement from 0
  that reads its J1 in H3 (`hidden_member`, `hidden_single`, `hidden_moves`). A member's own J1
  arriving in H3 of an ingress decrement was not tried, because the bench's fabric source does not
  make a decrement from pointer 0 (runs/j1-check-2.rst).
- The extra bench runs at 8 group contexts in sign-off and CI. `make sim-extra GROUP_CONTEXTS=4`
  builds it with 4, where the three hidden-member runs and six others pass; `skew_limit` and
  `unprovision` fail there because they provision group contexts 4 to 7 (runs/j1-check-2.rst),
  and the monitor still takes 8 from the bench package. A context index at or above
  `GROUP_CONTEXTS` in a build with fewer was tried in a throw-away bench at 4 contexts and linted
  at 4 to 8, not tested in the project's benches.
- Release 2.0 reads IDCODE version 2, as release 1.2 does, although its function differs in the
  seven mends; software cannot tell the two apart by IDCODE. The locked bench expects version 2.
- After `rst_n` the TAP's instruction can still read SCAN_MODE while `test_mode` is 0, until the
  instruction is loaded again. A board that runs `tck` with `tms` floating can still walk the TAP
  into a test state; the mend covers a TAP left with `tck` idle. `make gating-equiv` takes resets
  as synchronous, so the TAP's clear between `tck` edges is covered only by the `tap_powerup`
  simulation.
- Releases 1.0 to 1.2: `eco_antenna` worked from a list (`flow/antenna_gates.txt`) that the probe
  wrote on release-2's routing, and the west and east VDD feeds ended inside their pads' slotted
  TopMetal2, with four pockets filled in the GDS alone (`flow/pad_notch.py`). On the main branch the
  stage `antenna_probe` runs the strict probe on the build's own routing before `eco_antenna`, and
  the VDD feeds end 36.5 um into the pad, 2 um short of the slots (the kit's TopMetal2 table on the
  grid stage's GDS: four TM2.b markers before, none after). In signoff-10 the flow's probe found
  two macro inputs over 200 and gave each a diode, the probe on the final GDS found none, and DRC
  passed on the GDS with no patch.
- Global placement is driven by wirelength, because OpenSTA stops in its required-time search
  (`RequiredCmp::requiredsSave`) in the timing-driven mode on the gated netlist. The same stop
  came back with the installed OpenROAD on release 2.0's netlist (runs/spares-1.rst).
- Release 2.0's spare plan guarantees a spare within reach of every covered endpoint's slack for a
  single inverter or nand2 only; other kinds cost more (the specification's cost by kind), and six
  endpoints at the place stage's estimate (least `u_ptr_gen.path_pointer[74]`, +0.334 ns of slack
  and its cluster 134 um away) have a cluster that costs more than their slack, because the area
  budget was cut to 15,000 um2 to keep the placed utilization under the floorplan check's bound
  with the seventh mend's logic (runs/spares-1.rst, runs/j1-check-1.rst). On the routed database
  with sign-off's parasitics the spare report finds every register covered (least margin
  +0.142 ns, signoff-13). The distance to the nearest spare flip-flop is reported but not bounded
  (up to 741 um, since only 30 clusters hold one).
- Four name look-ups in `eco.tcl`, `eco_fix.tcl`, `eco_setup.tcl` and `eco_size.tcl` use `lsearch`'s
  glob matching on escaped names; they only keep lists free of repeats, and `eco_scan_in`'s, which
  locked a resized cell, was fixed (runs/signoff-9.rst).
- The finish stage rewrites the path order of any wire with five or more shapes at one point,
  because the extraction's wire ordering detached a branch of one such net (runs/signoff-9.rst).
  The shapes are unchanged; the fault lies in the ordering, which the flow cannot see otherwise.
- `make gating-equiv` covers `func` and `mbist`; scan capture, where release 1.0's gates were open
  and the gated RTL's follow their enables, is compared with nothing.
- The shift-mode hold repair and the functional crossing bound pull the same scan-in paths both
  ways; `eco_scan_in` settles them after the fact, with at least 0.1 ns of shift hold on each
  shortened cell.
- The layer check counts a shape as inside a pad cell by one of its points.
- A tool that loads both corners in one session times `egr_clk` at the fast corner with the slow
  latency (runs/handoff-1.rst), so the hand-off views are timed one corner at a time.
- The stage power figures (`make stage-power`) come from a zero-delay simulation and the placement
  estimate.

## Using the repository

The project needs these tools on the path: `signoff` (the sign-off command), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3, with the IHP SG13G2 PDK
in `$PDK_ROOT` and OpenROAD-flow-scripts' platform in `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command: the model's checks, then side by side `signoff run --only lock,design,bench,mutants,coverage` (`SIGNOFF_JOBS` jobs) and the flow through placement with its checks, `signoff run --early` on the stitched database, the floorplan check with the spares, the chain check with its two spare cases (an untied spare must fail, a spare put into use on a chain must pass) and the version-tie check |
| `make model` | the reference model's own checks |
| `make sim` | every bench run under Verilator, with its verdict and time |
| `make sim-extra` | every run of the extra bench (`tests/extra/`), which sign-off counts for mutants and coverage (`GROUP_CONTEXTS=4` builds it with fewer group contexts, in `build/extra_4`) |
| `make place` | synthesis, floorplan, power grid, scan flops and placement |
| `make gds` | clock trees, routing, the post-route ECO stages (eco, eco_size, eco_shift, eco_setup, eco_setup_2, eco_scan_in), the strict antenna probe on the build's own routing and the diodes it asks for (antenna_probe, eco_antenna), the GDS with seal ring (checked against the die) and fill |
| `make clock-report` | buffers by size, levels, register arrival spread, clock-pin slew, skew and clock power of the clock tree stage database at each corner (`CLOCK_ODB` for another) |
| `make enable-duty` | every register bank of the RTL with its load enable and that enable's duty over the bench's virus window (runs/enable-duty-1.rst) |
| `make stage-power STAGE=cts` | power at the typical corner of a stage database (`STAGE_ODB` for another, `POWER_DIR` for the output folder) under the virus workload, with activity from a gate-level simulation of its own netlist inside the virus window, by group and with the share of pins annotated (over 95% required), in `build/power/STAGE` |
| `make check-layers` | the layer check of the final database (`CHECK_ODB` for another) |
| `make gating-equiv` | sequential equivalence of the working tree's RTL with the RTL of release 1.0 (commit 7e87d8c) in func and mbist, each clock gate taken as a load enable, in `build/gating_equiv` (`EQUIV_PATCH` applies patches to its copy of the RTL first) |
| `make handoff` | from the final database and the sign-off run in `build/signoff/full` (`HANDOFF_SIGNOFF`): GDS, abstract LEF, Liberty timing model and SPEF at the slow and fast corners, netlists, DEF, SDC of each mode, pad order, virus activity and IR map, in `build/handoff`, each read back by OpenROAD or KLayout (`readback.rpt`) |
| `make pad-table RUN=NAME`, `make size-table` | the generated tables of the integration notes and the specification (`doc/pad_order.inc`, `doc/size_table.inc`) |
| `make antenna-probe` | the strict antenna variant of the sign-off command's notes, made at run time from the kit's deck, on the streamed layout before fill (`ANTENNA_THREADS`, 4); each gate over the ratio of 200 matched to its instance and pin (`scripts/antenna_gates.py`) in `build/antenna/gates.txt`; fails over 220 (`ANTENNA_LIMIT`) |
| `make signoff` | the whole level from a clean checkout: the GDS, its sign-off beside the strict antenna probe, the own scripts (scan shift, four-state, chain, floorplan, layer, clock-headroom and version-tie checks, gating equivalence, spare report), the hand-off views and the metal-only trial, each run even when one before it failed; fails if any part failed (`SIGNOFF_FLAGS=--release` applies the sign-off command's release bars) |
| `make check-version-ties`, `check-clock-headroom` | the IDCODE version bits on their kept tie pairs, and a free load on every clock net above the leaves, on the final database (`CHECK_ODB` for another) |
| `make spare-report` | every register's distance to its nearest spare cluster and the cost of a spare there against its slack at slow with sign-off's parasitics, by unit, with the spares' share of cells, area and leakage (`build/flow/finish/spares.rpt`) |
| `make metal-trial` | the metal-only trial: IDCODE version bit `TRIAL_BIT` (28) moved to its pair's other tie on a copy of the final database, routed and streamed in `build/metal_trial`, then the sign-off command's frozen check with the base layers kept |
| `make netlist-diff OLD_NETLIST=... NEW_NETLIST=...` | registers matched by name between two syntheses of `flow/synth.tcl`, with the changed cones and new flip-flops (`flow/netlist_diff.py`), the start of a functional ECO |

### Releases and their databases

| release | database | how to rebuild it |
|---|---|---|
| 1.0 | `build/flow/finish/tsi24.odb` and `.gds` of commit 7e87d8c | `make signoff` at 7e87d8c |
| 1.1 | `build/flow/finish/tsi24.odb` and `.gds`, hand-off views in `build/handoff_1.1`, of commit 9fcf34f | `make signoff` at 9fcf34f (release 1.1 is built first, then ECO 1 on it) |
| 1.2 | `build/eco1/flow/finish/tsi24.odb` and `.gds`, hand-off views in `build/handoff`, of commit 9fcf34f | `make signoff` at 9fcf34f, since the ECO edits the release 1.1 database of the same `build/` |
| 2.0 | `build/flow/finish/tsi24.odb` and `.gds`, hand-off views in `build/handoff`, of commit 83dc35c or 0caf69f | `make signoff FLOW_THREADS=10 THREADS=14 SIGNOFF_FLAGS=--release` at 0caf69f or later (the sign-off of release-6) |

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
