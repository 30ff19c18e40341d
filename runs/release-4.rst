release-4: release 1.2, release 1.1 with ECO 1
==============================================

Release 1.2 is the ECO database, sign-off run and hand-off views of run release-4: release 1.1's
layout rebuilt from its frozen RTL and flow, then ECO 1 (loss of pointer on the eighth
consecutive NDF frame, no exit from loss of pointer on an NDF, IDCODE 0x25424001) made on that
layout by the scripted stages of ``eco/eco1.mk``. Release 1.1's own sign-off ran in the same build.

How it was run
--------------

- ``git clone`` of the repository at commit 9fcf34f, with nothing uncommitted, into a fresh
  folder with the locked limits beside it, and ``build/`` linked to a new, empty folder.
- ``make signoff FLOW_THREADS=8 THREADS=14 SIGNOFF_FLAGS=--release``, from 2026-12-23 07:28:23 UTC,
  uninterrupted. It ended at 10:13 with no failed target, after 9,873 s of wall time
  (``time``: real 164m33s, user 1131m34s) on the 15-core machine.

.. list-table:: Timeline
   :header-rows: 1

   * - part
     - ended
     - notes
   * - release 1.1's ``make gds``
     - 08:49:57
     - 4,894 s; detailed route 907 s, eco 1,163 s, eco_size 693 s, eco_setup 534 s
   * - ECO 1 to its GDS (``make eco1-gds``)
     - 09:30:33
     - 2,436 s beside release 1.1's sign-off and probe: patched synthesis 201 s, netlist difference
       87 s, ``eco1`` 513 s, ``eco1_fix`` 408 s, strict probe before fill 808 s, ``eco1_antenna``
       210 s, finish and GDS 233 s
   * - release 1.1's sign-off (``signoff/tsi24.toml``)
     - 09:24:13
     - lvs 1,908 s, mutants 1,528 s, drc 1,412 s
   * - release 1.1's own scripts
     - about 09:31
     - scan shift, four-state, layer check, gating equivalence
   * - ECO's sign-off (``signoff/tsi24_eco1.toml``)
     - 10:02:02
     - lvs 1,707 s, drc 1,198 s, mutants 1,181 s
   * - ECO's own scripts and both sets of hand-off views
     - 10:12:56
     -

The ECO took half the time of the full build it starts from: 2,436 s from the release 1.1 GDS
to the ECO's GDS, against 4,894 s for release 1.1's ``make gds``, and it ran beside another sign-off
run. Run alone after eco1-5's build, the same stages took 1,982 s.

Verdicts
--------

As printed, release 1.1 (``build/signoff/full``)::

   figures: ... cell_area_um2=1.0361e+06 wire_length_um=4.8656e+06 power_mw=72.779 period_ns=9.645
            setup_slack_ns=0.24853 hold_slack_ns=0.046995 timed_endpoints=73708 ...
   SIGNOFF PASS tsi24: 30 passed; not applicable: frozen, rebuilt, levels, faults

and release 1.2 (``build/signoff/eco1``)::

   PASS  frozen       7 of 7 items passed
   PASS  goals        8 of 8 items passed
   PASS  record       19 of 19 items passed
   figures: ... synth_cells=54544 cell_area_um2=1.0431e+06 wire_length_um=4.9067e+06 power_mw=72.838
            setup_slack_ns=0.24853 hold_slack_ns=0.019777 timed_endpoints=74284 ...
   SIGNOFF PASS tsi24-eco1: 31 passed; not applicable: rebuilt, levels, faults

Both ``report.json`` files have ``"release": true`` and an empty ``not_run``. Each record group
compared its 19 figures with its own row of ``runs/signoff.csv`` (signoff-7 for ``tsi24``, eco1-5
for ``tsi24-eco1``) and passed. Mutants at the release bar, by the design's own bench alone:
release 1.1 26 of 30 and 17 of 20 in control logic with the locked bench (survivors 15, 23, 31,
32); release 1.2 26 of 30 and 18 of 20 with the patched bench (survivors 15, 23, 30, 33).

What the ECO did in this build
------------------------------

The netlist step matched 29,220 endpoints by name, proved 4,655 restructured ones equal, and found
26 changed endpoints and 72 new registers, as in eco1-5. ``eco1`` added 381 cells, removed 20 start
cells and touched 530 nets. ``eco1_fix`` added 2 hold delay cells. The strict probe before fill
found 6 gates over 200 (worst 479.5 at ``eco1_scan_3/A``, all on Metal4), and ``eco1_antenna``
put a diode at each. Sign-off's frozen group found no change of ports, pins, pin order, outline,
placement or clock tree outside ``except``, and its goals read:

.. list-table::
   :header-rows: 1

   * - goal
     - limit
     - release-4
     - eco1-5
   * - ``cells_added``
     - 500
     - 383
     - 383
   * - ``cells_removed``
     - 25
     - 20
     - 20
   * - ``cells_resized``
     - 0
     - 0
     - 0
   * - ``cells_moved``
     - 0
     - 0
     - 0
   * - ``nets_rerouted``
     - 1,100
     - 827
     - 819

The new flip-flops went into chains 0 and 5 (362), 10 and 12 (361) and 17 (356), the lengths of
eco1-5.

Before and after the ECO
------------------------

Worst slacks in ns, from the two sign-off runs of this build:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - release 1.1 setup
     - release 1.2 setup
     - release 1.1 hold
     - release 1.2 hold
   * - func and mbist, slow
     - +0.249
     - +0.249
     - +0.056
     - +0.056
   * - func and mbist, typical
     - +1.793
     - +1.793
     - +0.077
     - +0.079
   * - func and mbist, fast
     - +2.516
     - +2.516
     - +0.047
     - +0.020
   * - scan_shift, slow
     - +6.306
     - +6.306
     - +0.056
     - +0.056
   * - scan_shift, typical
     - +7.670
     - +7.670
     - +0.077
     - +0.079
   * - scan_shift, fast
     - +8.434
     - +8.434
     - +0.047
     - +0.020

The worst paths are the same in both runs except hold at fast. Setup: ``ing_data[21]`` to
``u_spi_regs.u_sync_events.stage[15]/SCD`` at slow, ``spi_cs_n`` to ``u_sync_pins.stage[1]`` at
typical and fast, and ``mbist_algorithm[1]`` to ``u_mbist.state[0]`` in scan_shift. Hold:
``restart_request[3]`` to ``restart_active[3]`` at slow and ``eval_minimum_age[8]`` to
``done_minimum[8]/SCD`` at typical; at fast, release 1.1's is ``frame_minimum[197]`` to
``frame_minimum[15]/SCD``.
The ECO's worst hold path, at fast, is ``slot_ais[7]`` to ``g_lane[0].history[115]/SCD``, a start
path beside the new flip-flops that the ECO did not edit; it had +0.030 ns in eco1-5 and fell
further here, by the same coupling to the ECO's new wires that eco1-5 found on a setup path.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - virus power
     - 72.78 mW (clock 10.17, flip-flops 14.89, logic 7.81, macros 13.69, pads 26.22)
     - 72.84 mW (10.18, 14.90, 7.86, 13.69, 26.20)
   * - static drop VDD, VSS
     - 3.36 mV (0.280%), 3.74 mV (0.311%)
     - 3.36 mV (0.280%), 3.74 mV (0.312%)
   * - clock slew, typical
     - 105 ps
     - 140 ps, at an ECO flip-flop (``g_lane[1].ndf_history[0]``)
   * - logic cells, registers
     - 43,263, 8,794
     - 43,279, 8,866
   * - cell area, utilization
     - 1,036,086 um2, 55.91%
     - 1,043,111 um2, 56.09%
   * - wire length, vias
     - 4,865,592 um, 467,714
     - 4,906,728 um, 471,779
   * - coverage, lines and branches
     - 99.22%, 95.23%
     - 99.23%, 95.01%
   * - bench RTL runs
     - 70 s (11 runs)
     - 61 s (12 runs)

The own scripts and views
-------------------------

As printed by ``make signoff``, for release 1.1::

   antenna-probe: 0 gates over 200, 0 over 220
   scan: pass, 24 chains shifted 471 cycles
   xprop: pass, no unknown output from 110 ns to 14250 ns   (IDCODE 15424001)
   check_layers: pass, no signal or clock wire above Metal5
   gating-equiv: pass in 59 s

and for release 1.2::

   antenna-probe: 0 gates over 200, 0 over 220   (on the ECO's final GDS)
   scan: pass, 24 chains shifted 471 cycles      (the ECO's chains file)
   xprop: pass, no unknown output from 110 ns to 14250 ns   (IDCODE 25424001)
   check_chains: pass   (lengths 346 to 371)
   check_layers: pass, no signal or clock wire above Metal5   (439,602 segments)
   eco1-locked-bench: hard_resets FAIL, tap FAIL, every other run PASS, as eco/locked_bench.txt lists

The locked bench of release 1.1 fails on the patched RTL only where it checks IDCODE 0x15424001.
``make handoff`` wrote release 1.1's views to ``build/handoff_1.1`` and ``make eco1-handoff`` the
ECO's to ``build/handoff``, each read back with the sign-off run's worst slacks (ECO: setup
+0.249 ns, hold +0.056 ns at slow and +0.020 ns at fast in every mode) and the GDS's box equal
to the die. The layout and IR pictures of the README were drawn from this run's ECO database
(``make picture`` on its DEF) and hand-off views.

What was not run
----------------

- The kit's extra DRC rules: sign-off leaves them out of a release of over 10,000 cells and says
  so. They last ran in signoff-7.
- No timing includes the metal fill; the netlist with supplies is not read back, and the DEF only
  for its die area.
- ``make gating-equiv`` compares release 1.0 and 1.1 only; the ECO's logic is proved against its
  patched synthesis by the sign-off command's equivalence group.
