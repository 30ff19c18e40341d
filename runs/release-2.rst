release-2: make signoff with the release bars on 41c9e95, the clock-gated design before its antenna diodes
==========================================================================================================

release-2 is the first try at release 1.1: one ``make signoff`` from a clean checkout of commit
41c9e95 (the clock-gated RTL frozen at af3c468, the flow with ``eco_scan_in`` and the pad-notch
step). Its sign-off run passed with the release bars, but two of the project's own checks that
run beside and after it failed, so it was not made release 1.1. Release 1.1 is tried again as
release-3 on a commit that fixes both.

How it was run
--------------

- ``git clone`` of the repository at 41c9e95, with nothing uncommitted, into a fresh folder;
  ``build/`` linked to a new, empty folder. The machine had been replaced since the last session,
  so nothing was cached.
- One command, from 2026-12-22 16:56:22 to 18:51:50 UTC (6,928 s, 1 h 55 min)::

     make signoff FLOW_THREADS=8 THREADS=14 SIGNOFF_FLAGS=--release

- Beside it, from 18:09, the strict antenna probe ran at 4 threads on a copy of its streamed
  layout (runs/antenna-probe-3.rst, probe3), and from 18:23 a trial of the stage ``eco_antenna``
  and its probe (probe4), each at 4 threads.

Time by stage (``runtime.txt``), in seconds: synthesis 40, floorplan 4, grid 20, scan 1, global
placement 21, placement 41, stitching 6, clock tree 135, global route 223, detailed route 1,011,
eco 1,242, eco_size 504, eco_shift 252, eco_setup 526, eco_scan_in 327, finish 6. The GDS was
written at 18:13:34 (1 h 17 min after the start). The sign-off run took 1,850 s (18:15:24 to
18:46:14; its lvs group 1,850 s, drc 1,238 s, mutants 1,349 s).

Verdict
-------

As printed (``build/signoff/full``)::

   PASS  design, size, placement, structure, bench (16 of 16), antenna, grid, parasitics,
         electrical (28 of 28), corners, slack (63 of 63), crossings, macros, equiv, clocks,
         constrained, sdc, exceptions, coverage, routing (5 of 5), power, rtl, ir, gatesim (22 of 22),
         drc (3 of 3), mutants, lvs (24 of 24), goals (3 of 3), record (19 of 19)
   N/A   lock         (the command found no locked limits beside the clone, so nothing was compared)
   SIGNOFF PASS tsi24: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``report.json`` has ``"release": true`` and an empty ``not_run``. The lock group had nothing to
compare, because the clone stood in a folder with no locked limits beside it; ``signoff lock`` run
afterwards in the same clone, with the locked limits beside it, printed ``LOCK PASS`` (0 of 10
locked files missing or changed, 0 pending rows off the locked list). Release-3's clone has them
beside it from the start. The mutants group passed with the locked bench alone: 26 of 30 (3
proved equivalent, mutant 1 among them, 1 set aside), 17 of 20 in control logic, survivors 15,
23, 31 and 32, so the proof of mutant 1 ended inside its CPU limit in this run. The bench's RTL
runs took 52 s together.

Every figure of the report equals signoff-7's (runs/signoff-6.rst): power 72.78 mW, setup
+0.249 ns, hold +0.049 ns, cell area 1,036,059 um2, wire length 4,865,525 um, 467,704 vias, static
drop VSS 3.74 mV (0.31%) and VDD 3.36 mV (0.28%); the record group compared its 19 figures with
runs/signoff.csv (signoff-7) and passed them all. The worst slacks, in ns, by
``scripts/slack_table.py``:

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow
     - setup typ
     - setup fast
     - hold slow
     - hold typ
     - hold fast
   * - func, mbist
     - +0.249
     - +1.794
     - +2.516
     - +0.059
     - +0.077
     - +0.049
   * - scan_shift
     - +6.306
     - +7.670
     - +8.434
     - +0.059
     - +0.077
     - +0.049

The own scripts after the sign-off run passed: ``scan: pass, 24 chains shifted 471 cycles``,
``xprop: pass, no unknown output from 110 ns to 14250 ns``, ``check_layers: pass`` (435,580
segments, highest layer Metal5), ``gating-equiv: pass in 72 s`` (21,595 of 21,595 cells).

What failed
-----------

- The hand-off read-back: ``FAIL gds: top cell spans (0.000 0.000) (2827.680 2827.680), the die
  (0.000 0.000) (2827.680 2827.440)``, so ``make signoff`` ended with exit 2. The kit's
  ``sealring.py`` hands its ``width`` to the seal ring cell's parameter ``w``, which that cell
  draws along Y, and its ``height`` to ``l``, drawn along X. The gated design's die is 0.24 um
  wider than tall (2,827.68 by 2,827.44 um), so the ring stood 0.24 um
  above the die's north edge and 0.24 um short of its east edge; release 1.0's square die hid
  this. Sign-off's DRC and LVS passed on it. Commit cdc1f67 passes the die's height as the
  script's width, and the GDS step now stops unless the sealed layout spans the die exactly
  (``flow/die_box_check.py``, which printed ``FAIL`` on this run's sealed GDS).
- The strict antenna probe (antenna-probe-3, probe3): 5 gates over 200, 3 of them over 220,
  all at macro address or data inputs. Commit feb73be adds the post-route stage ``eco_antenna``,
  which puts a diode beside each.

What was not run
----------------

- The hand-off views after the failed read-back, the IR map among them.
- The kit's extra DRC rules: sign-off leaves them out of a release of over 10,000 cells and says
  so (591 rules ran). signoff-7 ran 863 on the same routing, and found only the four pockets that
  the pad-notch step fills.
