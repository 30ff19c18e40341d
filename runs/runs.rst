Runs
====

Each row is one run of the flow on the full design. Slack is the worst setup (WNS) and hold at
the slow corner in ``func`` unless the row says otherwise, in ns. Area is standard-cell area
without macros. A dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cell area (um2)
   * - synth-1
     - c4449c4
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 834,000 (45,258 logic cells)
   * - place-1
     - 9dd859c
     - placement
     - -7.7
     - -
     - -
     - -
     - -
     - -
   * - place-2
     - 61136d9
     - placement
     - +0.118
     - 0
     - -0.474
     - 0 (global route, 9373475)
     - -
     - 930,613
   * - cts-1
     - 40ace78
     - global route
     - -9.225
     - -155.2
     - -0.006
     - 0
     - -
     - -
   * - cts-2
     - 8702e63
     - global route (constraints only)
     - +0.090
     - 0
     - -
     - 0
     - -
     - -

   * - route-1
     - 40ace78 (RTL ac1cc5a)
     - detailed route, GDS
     - -1.464 (flow), -2.412 (sign-off)
     - -9.86 (flow), -150 (sign-off)
     - -0.159 (fast)
     - 0
     - 0 (router); decks not finished
     - -
   * - place-3
     - faab824
     - placement
     - +0.095
     - 0
     - -0.475
     - -
     - -
     - - (46,795 logic cells)
   * - cts-3
     - 249f749
     - clock tree and repair; global route started
     - +0.122 after the tree; -1.194 at global route before repair
     - 0 after the tree; -130.5 at global route before repair
     - -0.025 after the tree; -0.269 at global route before repair
     - 0
     - -
     - -

   * - density-2
     - copy of 61baa32
     - global route
     - -10.268 before repair, -7.673 after
     - -2,755 before repair
     - -2.006 before repair, -1.379 after
     - 0
     - -
     - -
   * - signoff-2
     - c415f49
     - GDS, whole sign-off run
     - -2.965 (flow and sign-off)
     - -76.9
     - +0.046 (fast), -0.400 scan_shift
     - 0
     - 0 (router); LVS 34,749 devices and 6,333 shorts from the fill; DRC 14 density windows, front end not finished at the record
     - -
   * - density-3
     - copy of a5fe821
     - global route
     - -1.296 before repair, -0.068 after
     - -150.1 before repair, -0.141 after
     - -0.595 before repair, -0.046 after
     - 0
     - -
     - -
   * - density-3 routed
     - copy of 2d82266
     - detailed route, density estimate
     - -3.221
     - -382.5
     - -0.240 (fast)
     - 0
     - 0 (router); estimated worst windows Metal2 23.93%, Metal5 23.44%
     - -
   * - signoff-3
     - 2d82266 (sign-off at d2b899b)
     - GDS, whole sign-off run
     - +0.024 (flow); met (sign-off)
     - 0
     - +0.051 (fast, func and scan_shift)
     - 0
     - 0 (router); LVS clean; DRC 1,156 GFil.d, 8 Slt.c, 14 density windows; on the GDS of 31b0c15 (drc6): GFil.d 0, Slt.c 2, Slt.i 5, 72 slits off the grid, 14 density windows
     - -
   * - signoff-4
     - 5e3fffe (feeds as straps, e1700ec)
     - GDS from an empty build folder, whole sign-off run
     - +0.024 (flow); met (sign-off)
     - 0
     - +0.051 (fast, func and scan_shift)
     - 0
     - 0 (router); LVS clean; DRC: 6 Metal2 and 8 Metal5 density windows, nothing else
     - -
   * - eco-setup-1, margin 0.25 ns
     - 0c8d84c
     - ``eco_setup`` on the signoff-4 database, stage timing
     - +0.228 (flow)
     - 0
     - +0.052 (fast, func and scan_shift)
     - 0
     - 0 (router)
     - -
   * - eco-setup-1, margin 0.5 ns
     - 312633a
     - ``eco_setup``, stage timing
     - +0.467 (flow)
     - 0
     - +0.060 (fast, scan_shift)
     - 0
     - 0 (router)
     - -
   * - fill-1
     - f2dbfc6
     - Metal2 and Metal5 fill on the signoff-4 database, probe and the kit's decks
     - -
     - -
     - -
     - -
     - density, filler and fill spacing rules clean; worst windows Metal2 32.34%, Metal5 40.19%
     - -
   * - signoff-5
     - d206025
     - whole sign-off run on the ``eco_setup`` database with the own Metal2 and Metal5 fill
     - +0.467 (sign-off)
     - 0
     - +0.046 (fast, scan_shift)
     - 0
     - 0 (router); LVS clean; DRC clean (density included); SIGNOFF PASS
     - 1,119,216
   * - release-1
     - 7e87d8c
     - release 1.0: one ``make signoff`` from a clean checkout, sign-off with ``--release``
     - +0.467 (sign-off)
     - 0
     - +0.046 (fast, scan_shift)
     - 0
     - 0 (router); LVS clean; DRC clean (density included, extra rules left out at a release); SIGNOFF PASS
     - 1,119,216
   * - antenna-probe-1
     - d206025
     - the kit's antenna deck and a stricter variant on the final GDS of signoff-5 (by hand)
     - -
     - -
     - -
     - -
     - kit deck 0 markers; variant 9 gates over the ratio of 200, worst 266.5
     - -
   * - cts-4
     - 3e75907
     - clock trees sized to their loads, with the stage's repair, on release 1.0's placement
     - +0.001
     - 0
     - +0.053 (fast)
     - -
     - -
     - 1,002,202
   * - cts-5
     - a79cdd7
     - clock tree stage of the clock-gated RTL (virus power 71.54 mW at this stage, placement estimate)
     - +0.093
     - 0
     - +0.042 (fast)
     - -
     - -
     - 1,023,465
   * - cts-5 routed
     - a79cdd7
     - global and detailed routing of cts-5, before the post-route ECO (extracted, slow)
     - -2.993
     - -297.399
     - -0.123 (slow), -0.086 (fast)
     - 0
     - 0 (router)
     - -
   * - signoff-6
     - f5fe6f3
     - whole sign-off run of the gated design, clean clone: FAIL on slack, electrical and drc (TM2.b)
     - -0.149
     - -0.266
     - +0.040 (fast)
     - -
     - 4 (TM2.b)
     - 1,036,050
   * - signoff-7
     - 4926104
     - whole sign-off run after ``eco_scan_in``: 28 groups pass, FAIL on drc (the same TM2.b)
     - +0.249
     - 0
     - +0.049 (fast)
     - -
     - 4 (TM2.b)
     - 1,036,060
   * - drc8
     - 116224a
     - ``--only drc,lvs`` on signoff-7's layout with the pad pockets filled: both pass
     - -
     - -
     - -
     - 0
     - -
     - -
   * - mutants-gated-1
     - 0abfba3
     - mutation check on the clock-gated RTL: 25 of 30 with the locked bench, 26 of 30 with the extra bench
     - -
     - -
     - -
     - -
     - -
     - -
   * - release-2
     - 41c9e95
     - ``make signoff`` with the release bars, clean clone: SIGNOFF PASS (lock not compared); hand-off read-back FAIL (seal ring off the die), strict antenna probe 3 gates over 220
     - +0.249
     - 0
     - +0.049 (fast)
     - -
     - 0
     - 1,036,059
   * - antenna-probe-3
     - feb73be
     - ``make antenna-probe`` on release-2's layout (5 gates over 200, 3 over 220) and on a trial of ``eco_antenna`` with 3 diodes (2 left, 1 over 220)
     - -
     - -
     - -
     - -
     - -
     - -
   * - release-3
     - e6d5ca8 (7ed29f3 for the probe)
     - release 1.1: ``make signoff`` with the release bars, clean clone of cdc1f67 resumed at e6d5ca8: SIGNOFF PASS, 30 groups; own scripts, hand-off read-back and strict antenna probe (0 gates over 200) pass
     - +0.249
     - 0
     - +0.022 (slow)
     - -
     - 0
     - 1,036,111
   * - signoff-8
     - 1b4c1c5
     - release 1.1 rebuilt from a clean clone at 8 threads (``make gds``, 5,958 s) and signed off with ``signoff/tsi24.toml``: SIGNOFF PASS, 30 groups, record 19 of 19; the start database of eco1-1 and eco1-2
     - +0.249
     - 0
     - +0.022 (slow)
     - -
     - 0
     - 1.0361e6 (sign-off figure)
   * - eco1-1
     - e05f6fd to c2d22a9
     - trials of ECO 1 on release-3's and signoff-8's databases; first whole ECO sign-off failed hold (-0.41 ns), clock slew, one capacitance and the extra bench
     - -
     - -
     - -0.410 (slow)
     - -
     - 0
     - -
   * - eco1-2
     - c2d22a9
     - ``make eco1-gds`` on signoff-8's database and ``signoff run signoff/tsi24_eco1.toml``: equiv, frozen, lvs, ir, gatesim pass; setup, clock slew, capacitance, antenna fail
     - -2.183
     - -
     - +0.024 (OpenROAD, slow)
     - -
     - 0
     - -
   * - eco1-4
     - ec41eff
     - ECO 1 with the fixes of eco1-2 and eco1-3 through ``eco1_fix`` on signoff-8's database; clocks, slack and electrical pass (no other group run)
     - +0.249
     - 0
     - +0.022 (slow)
     - -
     - 0
     - -
   * - eco1-5
     - 191be7e
     - ``make eco1-gds`` on signoff-8's database and ``signoff run signoff/tsi24_eco1.toml --record``: SIGNOFF PASS, 30 groups; first ``tsi24-eco1`` row of ``runs/signoff.csv``
     - +0.192
     - 0
     - +0.022 (slow)
     - -
     - 0
     - 1.0431e6 (sign-off figure)
   * - release-4
     - 9fcf34f
     - release 1.2: ``make signoff FLOW_THREADS=8 THREADS=14 SIGNOFF_FLAGS=--release`` from a clean clone, 9,873 s; SIGNOFF PASS for ``tsi24`` (30) and ``tsi24-eco1`` (31), own scripts, probes and hand-off read-backs pass
     - +0.249
     - 0
     - +0.020 (fast)
     - -
     - 0
     - 1.0431e6 (sign-off figure)
   * - signoff-9
     - 4f2fed2
     - release 2.0 trial: make gds, then make signoff with --record in the same build; SIGNOFF FAIL (grid, ir, parasitics on the spare stage's two faults), 26 groups passed, DRC and LVS clean
     - +0.231
     - 0
     - +0.056 (fast)
     - 0
     - 0
     - 1.0677e6 (sign-off figure)
   * - signoff-10
     - b017c27
     - release 2.0: clean clone, make gds, then make signoff with --record in the same build; SIGNOFF PASS, 29 groups; renews the ``tsi24`` rows of ``runs/signoff.csv``
     - +0.231
     - 0
     - +0.056 (fast)
     - 0
     - 0
     - 1.0677e6 (sign-off figure)
   * - release-5
     - d22f6bd
     - release 2.0 attempt: ``make signoff FLOW_THREADS=8 THREADS=14 SIGNOFF_FLAGS=--release`` from a clean clone; SIGNOFF FAIL on record alone (setup +0.017 against +0.231 recorded); the build parted from signoff-10's at the tree stage's mirroring (fixed in 3126c8a)
     - +0.017
     - 0
     - +0.041 (fast)
     - 0
     - 0
     - 1.0677e6 (sign-off figure)
   * - eco-setup-2
     - f1791d0 (two clean builds), 834d4c2 (stage trials)
     - eco_setup in both builds, equal byte for byte to there; then the second setup pass and the egress planning alone on that database
     - -0.031 after eco_setup; +0.206 after the second pass
     - -
     - -0.379 (fast, egress) after eco_setup; each egress output +0.084 or more in the planning trial
     - -
     - 0
     - -
   * - signoff-11
     - 7ae269c
     - release 2.0 with the six function mends: clean clone, make signoff with --record; SIGNOFF PASS, 29 groups; renews the ``tsi24`` rows of ``runs/signoff.csv``; a second clean build equal byte for byte through ``finish``
     - +0.203
     - 0
     - +0.047 (fast)
     - 0
     - 0
     - 1.0588e6 (sign-off figure)
   * - j1-check-1
     - bb358e3 (bench) on a033266 and 75cc5ad
     - extra bench (``make sim-extra``): ``hidden_member`` and ``hidden_single`` fail on 75cc5ad and pass on a033266, every other run passes on both; both new runs also at 4 group contexts
     - -
     - -
     - -
     - -
     - -
     - -
   * - j1-check-2
     - 04b37d4 (bench) on aba2224 and 75cc5ad
     - extra bench (``make sim-extra``): ``hidden_moves`` (late J1, upstream justifications and H3 of a decrement from 0 on hidden members) passes on aba2224 and fails in its late J1 phase alone on 75cc5ad, at 8 and 4 group contexts
     - -
     - -
     - -
     - -
     - -
     - -
   * - signoff-12
     - 1321763
     - release 2.0 with the seventh mend: clean clone, make signoff with --record; stopped after ``electrical`` failed 25 of 28 items (slew at ``u_dsk2`` A_ADDR[9], 0.6019 ns against 0.5952 ns at slow, behind an antenna diode); no record row
     - +0.234 (stage report after ``eco_antenna``)
     - -
     - +0.041 (fast, stage report)
     - 0
     - -
     - -
   * - signoff-13
     - 83dc35c
     - release 2.0 with the seven function mends: clean clone, make signoff with --record; SIGNOFF PASS, 29 groups; every later part of ``make signoff`` passed; renews the ``tsi24`` rows of ``runs/signoff.csv``
     - +0.234
     - 0
     - +0.058 (fast)
     - 0
     - 0
     - 1.0572e6 (sign-off figure)
   * - release-6
     - 0caf69f (sign-off), 83dc35c (layout)
     - release 2.0: the sign-off command with ``--release`` from a clean clone of 0caf69f on signoff-13's build; SIGNOFF PASS, 30 groups, record 19 of 19
     - +0.234
     - 0
     - +0.058 (fast)
     - 0
     - 0
     - 1.0572e6 (sign-off figure)
   * - mutants-2
     - 9d0efe8 with mutants 23 and 101 applied to copies of ``rtl/``
     - extra bench (11 runs) on each mutant: every run passes and none reaches the mutated state; two probe runs that reach it give the same egress words and EGRESS_JUSTIFICATIONS as the RTL; both mutants judged unobservable by argument
     - -
     - -
     - -
     - -
     - -
     - -
   * - counter-clear-1
     - 922f9ef (bench) on aba2224 and on copies of it with one clear of a count left out
     - extra bench (``make sim-extra``): ``hidden_moves`` reads INGRESS_POINTER_EVENTS of slot 18 a second time; passes on the RTL, fails with the clear of either pointer count left out; the same fault in either EGRESS_JUSTIFICATIONS count passes both benches
     - -
     - -
     - -
     - -
     - -
     - -

cts-3 is the current RTL with the reworked tree (``flow/cts.tcl`` of f5f460e and 259e56c), built
with ``make route-global``. The egress outputs kept +0.055 ns of hold and ``scan_shift`` +7.918 ns
of setup after the tree. Repair at global route was still running at the end of the session.

density-2 reserved Metal2 and Metal5 stripes for fill (wire +16%), and density-3 gave global
routing more of Metal2 and Metal5 (demand +29% and +57%); both are described in :doc:`signoff-2`.
density-3 routed is that trial carried through detailed routing and judged by
``scripts/density_probe.sh``; it is described in :doc:`signoff-3`, as is signoff-3.

signoff-4 repeats the placement and routing of signoff-3 exactly, with the supply feeds drawn as
straps; it is described in :doc:`signoff-4`.

eco-setup-1 adds the fourth post-route ECO stage, fill-1 the own Metal2 and Metal5 fill, and
signoff-5 is the whole run on both; check-layers-1 and handoff-1 record the layer check and the
read-back of the hand-off views.

release-1 is release 1.0: one ``make signoff`` from a clean checkout of 7e87d8c, which rebuilt the
layout of signoff-5 exactly and passed sign-off with the release bars. antenna-probe-1 ran the
kit's antenna deck and a stricter variant of it on the same geometry.

release-2 is the first ``make signoff`` with the release bars of the clock-gated design; its
sign-off run passed, but the hand-off read-back and the strict antenna probe failed, so it is not
release 1.1. antenna-probe-3 makes that probe a make target and tries the diode stage. release-3
is release 1.1: the same build with the diodes, the seal ring on the die and a fixed
``eco_setup``, signed off with the release bars.

spares-1 judges release 2.0's spare clusters at placement, global route and the clock tree, and
signoff-9 is the first release 2.0 build with its sign-off run, which found two faults of the
spare stage (fixed in 346d066 and 8071415). metal-trial-1 sets an IDCODE version bit in metal
alone on signoff-9's database and passes the frozen check with the base layers kept. signoff-10
is the whole run of the fixed flow with ``--record`` that renews the record row before the
release run. release-5 is the first release run of release 2.0; it failed on the record group,
because the build parted from signoff-10's at the tree stage's mirroring. eco-setup-2 finds the
cause of release-5's setup miss, and in two clean builds of the fixed flow, equal byte for byte
through ``eco_setup``, a setup miss that one pass of that stage cannot see and an egress hold miss
past ``eco_egress``'s cell limit; it tries the fixes of 834d4c2 stage by stage.

signoff-11 is the whole run with ``--record`` of release 2.0 with the six function mends, which
renews the record row before the release run; a second clean build beside it gave the same stage
databases byte for byte through ``finish``.

defects-1 lists six function defects of 279d045 with the extra-bench test that shows each and
the mend that makes it pass, and reset-latency-1 measures the egress start after ``rst_n`` and
after DATAPATH_RESET in RTL simulation for the interface's Resets table.

j1-check-1 adds the extra-bench runs that show the J1 check of a member that no egress slot
shows, and runs them on the RTL before and after the mend of a033266, at 8 and at 4 group
contexts.

signoff-12 is the first whole run of release 2.0 with the seventh mend. The diode that
``eco_antenna`` put on an SRAM address pin took its slew over the macro's limit, and commit
83dc35c sizes up the diode nets' drivers. signoff-13 is the same run with that fix: it passed,
with every later part of ``make signoff``, and its ``tsi24`` rows of ``runs/signoff.csv`` are
committed with its record. release-6 signs off that layout with the release bars.

j1-check-2 adds the extra-bench run for a hidden member's late J1, its upstream justifications and
a J1 read in H3, and runs it on the RTL of aba2224 and of 75cc5ad.

mutants-2 looks at the two survivors on the justification flags, 23 and 101, and argues that
neither can reach the pins or the registers. It places the one cycle in which a path entering RUN
still shows an old flag, on both phases of a DATAPATH_RESET release.

counter-clear-1 adds a second read of a slot's INGRESS_POINTER_EVENTS to ``hidden_moves`` and
shows it failing with the clear on read of either pointer count left out. With either
EGRESS_JUSTIFICATIONS count's clear left out, both benches still pass.

gating-equiv-3 brings the gold of that check up to release 2.0's six function mends. The check
failed on the mended RTL with 106 unproven cells, all of them in the mended logic, and passes with
the extended gold patch. It still fails with the skew limit put back to 384 bytes on the gate side.

gating-equiv-2 runs that check on the clock-gated RTL, and on it with one load condition left out.
stage-power-1 measures release 1.0's virus power at the clock tree stage with ``make stage-power``,
and cts-5 the clock-gated design's at the same stage (124.34 against 71.54 mW).

gating-equiv-1 is the project's own equivalence check of the RTL against that of release 1.0,
with each clock gate taken as a load enable, on unchanged RTL, on a trial gating and on bad
inputs.

Records: :doc:`synth-1`, :doc:`place-1`, :doc:`cts-1`, :doc:`signoff-1`, :doc:`signoff-2`,
:doc:`signoff-3`, :doc:`signoff-4`, :doc:`eco-setup-1`, :doc:`fill-1`, :doc:`check-layers-1`,
:doc:`handoff-1`, :doc:`signoff-5`, :doc:`handoff-2`, :doc:`antenna-probe-1`, :doc:`release-1`,
:doc:`gating-equiv-1`, :doc:`cts-4`, :doc:`stage-power-1`, :doc:`gating-equiv-2`, :doc:`cts-5`, :doc:`mutants-gated-1`, :doc:`signoff-6`
(signoff-6 and signoff-7), :doc:`antenna-probe-2`, :doc:`release-2`, :doc:`antenna-probe-3`, :doc:`release-3`, :doc:`eco1-1` (signoff-8 and eco1-1),
:doc:`eco1-2`, :doc:`mutants-eco1-1`, :doc:`eco1-5`, :doc:`release-4`, :doc:`fold-1`, :doc:`spares-1`,
:doc:`signoff-9`, :doc:`metal-trial-1`, :doc:`signoff-10`, :doc:`release-5`, :doc:`eco-setup-2`, :doc:`defects-1`,
:doc:`reset-latency-1`, :doc:`gating-equiv-3`, :doc:`signoff-11`, :doc:`j1-check-1`,
:doc:`j1-check-2`, :doc:`signoff-12`, :doc:`signoff-13`, :doc:`release-6`, :doc:`mutants-2`,
:doc:`counter-clear-1`.

cts-4 of commit 3e75907 replaces TritonCTS with the flow's own trees, whose buffers are sized to
their loads, and is judged at the clock tree stage only, on release 1.0's placement.
