release-3: release 1.1, the clock-gated design with antenna diodes
=================================================================

Release 1.1 is the layout, sign-off run and hand-off views of run release-3: the clock-gated RTL
(frozen at af3c468), the flow with the post-route stages ``eco_scan_in`` and ``eco_antenna``, the
pad-notch step and the seal ring drawn on the die. It follows release-2 (runs/release-2.rst),
whose sign-off run passed but whose hand-off read-back and strict antenna probe failed.

How it was run
--------------

- ``git clone`` of the repository at commit cdc1f67, with nothing uncommitted, into a fresh
  folder, with the locked limits beside it; ``build/`` linked to a new, empty folder.
- ``make signoff FLOW_THREADS=8 THREADS=14 SIGNOFF_FLAGS=--release``, from 2026-12-22 19:03:58 UTC.
  It built every stage through ``eco_shift`` and stopped in ``eco_setup``, twice in the same place
  (the second time after a plain restart, to see whether the stop repeated): OpenSTA's assertion
  ``__n < this->size()`` on a ``TableBlock<Edge>`` index, after ``sized up 192 drivers, buffered
  100 nets``. In this build the sized design had hold misses (-0.067 ns) for the first time, and
  the stage's hold loop read the next path end after inserting a delay cell. Commit e6d5ca8 collects
  the pins first, as ``eco_shift`` does.
- The clone was fast-forwarded to e6d5ca8 (which changes ``flow/eco_setup.tcl`` and no other flow
  input before it; the other commits in between are records and the specification) and the same
  command started again at 20:10 in the same folder. By the stages' content stamps it went on
  from ``eco_setup``. It ended at 21:20 with exit 2, because the strict antenna probe that runs
  beside the sign-off command could not write its report: KLayout opened the relative report path
  from the GDS's folder. Everything else passed (below).
- Commit 7ed29f3 passes the probe absolute paths. The clone was fast-forwarded to it and
  ``make antenna-probe`` run alone at 21:09 in the same folder (beside the end of the sign-off run), on the same GDS.

Time by stage (``runtime.txt``), in seconds: synthesis 41, floorplan 3, grid 20, scan 1, global
placement 20, placement 41, stitching 5, clock tree 134, global route 204, detailed route 900,
eco 1,124, eco_size 521, eco_shift 459, eco_setup 524, eco_scan_in 694, eco_antenna 340, finish 8.
The GDS was written at 20:41:38. The sign-off run took 29 minutes (20:44:49 to 21:13:54;
lvs 1,745 s, mutants 1,408 s, drc 1,390 s), and the own scripts and hand-off views ended at 21:20. A CI trial ran beside its last part.

Two clean builds of the same flow at 8 threads did not give the same routing: every report of
release-2 and release-3 up to global routing is equal, but detailed routing's antenna report and
the first post-route timing differ (eco's ``before.rpt``: -3.002 ns in release-2, -2.993 ns in
release-3, the figure that signoff-6 read). The cause was not found. The stages after it follow
from their input, so the figures below are this layout's own.

Verdict
-------

As printed (``build/signoff/full``)::

   PASS  lock (3 of 3), design, size, placement, structure, bench (16 of 16), antenna,
         parasitics, electrical (28 of 28), grid, corners, slack (63 of 63), crossings, macros,
         equiv, clocks, constrained, sdc, exceptions, coverage, power, routing (5 of 5), rtl,
         gatesim (22 of 22), ir, drc (3 of 3), mutants, lvs (24 of 24), goals, record
   N/A   rebuilt, frozen, levels, faults
   figures: bench_core_cycles_per_word=2 bench_virus_start_ns=1.0005e+06 bench_virus_end_ns=1.5005e+06
            synth_cells=54547 die_area_um2=7.9951e+06 core_area_um2=3.9237e+06 cell_area_um2=1.0361e+06
            wire_length_um=4.8646e+06 power_mw=72.785 period_ns=9.645 setup_slack_ns=0.24853
            hold_slack_ns=0.02237 timed_endpoints=73708 exceptions=49 excepted_endpoints=3522
            max_delays_ns=48.935 multicycles=3
   SIGNOFF PASS tsi24: 30 passed; not applicable: frozen, rebuilt, levels, faults

``report.json`` has ``"release": true`` and an empty ``not_run``. The record group compared the
19 figures with runs/signoff.csv (signoff-7) and passed them all. Mutants: 26 of 30 with the
locked bench alone (3 proved equivalent, mutant 1 among them, 1 set aside), 17 of 20 in control
logic; survivors 15, 23, 31 and 32. The bench's RTL runs took 61 s together.

Worst slacks in ns (``scripts/slack_table.py``):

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
     - +1.779
     - +2.507
     - +0.022
     - +0.067
     - +0.043
   * - scan_shift
     - +6.254
     - +7.641
     - +8.418
     - +0.022
     - +0.067
     - +0.043

Against release-2, hold at slow fell from +0.059 to +0.022 ns: ``eco_setup`` put in 7 delay cells
for hold in this build, and the hold margin is now the slow corner's.

Other figures: virus power 72.79 mW (clock network 10.18, sequential 14.89, combinational 7.81,
macros 13.69, pads 26.21); static drop VSS 3.75 mV (0.31%), VDD 3.37 mV (0.28%), both worst at
``core_clk_tree_6_1``; cell area 1,036,111 um2, utilization 55.91%, 43,263 logic cells and 8,794
registers as sign-off counts them, wire length 4,864,552 um, 467,947 vias, coverage 99.22% of
lines and 95.23% of branches, no router violation.

The own scripts and views
-------------------------

As printed by ``make signoff`` after the sign-off run::

   scan: pass, 24 chains shifted 471 cycles
   xprop: pass, no unknown output from 110 ns to 14250 ns
   check_layers: pass, no signal or clock wire above Metal5  (435,802 segments)
   gating-equiv: pass in 75 s  (21,595 of 21,595 cells proven)
   gds tsi24.gds: top cell tsi24, 395 cells, 57 layers drawn, bounding box (0.00 0.00) (2827.68 2827.44) as the die

``make handoff`` wrote every view and read each back (``readback.rpt``) with the sign-off run's
worst slacks in every mode and corner. ``eco_antenna`` placed the five diodes of
``flow/antenna_gates.txt`` 4 to 15 um from their first positions outside the halo and routed
their nets again with no router violation and no ``check_antennas`` violation.

The strict antenna probe (``make antenna-probe`` at 7ed29f3, 4 threads) on this layout:
strict deck 1,062 s on ``patched.gds`` (SHA-256 2af033ccc01f8cbc), no marker in any of the
report's 31 categories and no error in its log. As printed::

   gate shapes 0, gates 0, unmatched 0
   antenna-probe: 0 gates over 200, 0 over 220

The five gates of release-2 (worst 277.6) are gone with their diodes, and the routing of this
build, which differs from release-2's, brought no new one. The first probe of the same command,
beside the sign-off run, had stopped after its deck's 1,056 s because it could not write the
report (above).

What was not run
----------------

- The kit's extra DRC rules: sign-off leaves them out of a release of over 10,000 cells and says
  so (591 rules ran). They last ran in signoff-7, on release-2's routing before the diodes.
- No timing includes the metal fill; the netlist with supplies is not read back, and the DEF only
  for its die area.
