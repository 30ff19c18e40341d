release-1: release 1.0, one make signoff from a clean checkout
===============================================================

Release 1.0 is the layout, sign-off run and hand-off views that one ``make signoff`` built from a
clean checkout of commit 7e87d8c.

How it was run
--------------

- ``git clone`` of the repository at commit 7e87d8c, with nothing uncommitted, into a fresh
  folder; ``build/`` linked to a new, empty folder.
- One command, from 2026-12-21 20:34:28 to 2026-12-22 00:50:15 UTC (15,346 s, 4 h 16 min)::

     make signoff FLOW_THREADS=8 THREADS=14 SIGNOFF_FLAGS=--release

  ``FLOW_THREADS=8`` runs every OpenROAD stage at 8 threads, the count at which the layout of
  signoff-5 was built. ``THREADS=14`` gives the sign-off run 14 jobs and the Metal2 and Metal5
  fill 14 threads. ``SIGNOFF_FLAGS=--release`` makes the sign-off run apply the release bars.
- The machine has 15 cores. A probe of the kit's antenna deck on signoff-5's GDS ran beside the
  layout stages at 4 threads and lower priority (runs/antenna-probe-1.rst); it had ended before
  the sign-off run started.

Time by stage, from each stage's ``runtime.txt``:

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
   * - synthesis, floorplan, grid, scan, global placement, placement, stitching
     - 117, 10, 45, 3, 243, 78, 10
   * - clock tree, global route, detailed route
     - 255, 638, 2,671
   * - post-route ECO stages: eco, eco_size, eco_shift, eco_setup
     - 3,570, 1,508, 1,361, 1,370
   * - finish, GDS with seal ring, kit fill and own Metal2 and Metal5 fill, picture, stage timing
     - 608 in all with make's own time between stages (finish 11)
   * - ``signoff run ... -j 14 --release --out build/signoff/full``
     - 2,316 (00:02:46 to 00:41:22; its drc group 2,315)
   * - scan shift simulation, four-state simulation, layer check, hand-off views and read-back
     - 533 in all

Verdict
-------

As printed (``build/signoff/full``)::

   PASS  lock, design, placement, bench (16 of 16), size, structure, antenna, grid, macros,
         parasitics, electrical (28 of 28), coverage, corners, slack (63 of 63), crossings, equiv,
         constrained, clocks, sdc, exceptions, gatesim (22 of 22), routing (5 of 5), power,
         mutants, ir, rtl, lvs (24 of 24), drc (3 of 3, 2,315 s), goals (2 of 2), record (19 of 19)
   N/A   rebuilt, frozen, levels, faults
   figures: bench_core_cycles_per_word=2 bench_virus_start_ns=1.0005e+06 bench_virus_end_ns=1.5005e+06
            synth_cells=99993 die_area_um2=8.0801e+06 core_area_um2=3.9834e+06 cell_area_um2=1.1192e+06
            wire_length_um=5.0557e+06 power_mw=126.11 period_ns=9.645 setup_slack_ns=0.46684
            hold_slack_ns=0.045652 timed_endpoints=72899 exceptions=49 excepted_endpoints=3520
            max_delays_ns=48.935 multicycles=3
   SIGNOFF PASS tsi24: 30 passed; not applicable: frozen, rebuilt, levels, faults

``report.json`` has ``"release": true`` and an empty ``not_run``. The record group compared the
run's 19 figures with runs/signoff.csv (signoff-5) and passed all of them. The own scripts that
``make signoff`` runs after the sign-off command passed too::

   scan: pass, 24 chains shifted 470 cycles
   xprop: pass, no unknown output from 110 ns to 14250 ns
   check_layers: pass, no signal or clock wire above Metal5
   (457,275 segments and 490,954 vias, highest layer Metal5, 0 shapes above Metal5 inside pad cells)

and ``make handoff`` wrote every view and read each one back (``build/handoff/readback.rpt``),
with the same worst slacks as sign-off in every mode and corner.

The same layout as signoff-5
----------------------------

The clean build's stage files (103 reports, netlists, DEF, SPEF and input stamps of every stage
from synthesis to finish) were compared with those of the build that signoff-5 judged: all are
equal byte for byte, the ten SPEF files apart from their date line.
The final GDS differs from signoff-5's only in its date fields: of its 12,499,162 records, the
one BGNLIB and the 393 BGNSTR records differ, and no other. Every figure of the sign-off report is
equal to signoff-5's except two:

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-5
     - release-1
   * - mutants caught or proved equivalent, all / control
     - 27 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
   * - the bench's RTL runs, together
     - 44.5 s
     - 36.7 s

Mutant 0 (``e_member`` never reset) is proved equivalent in this run, whose proof ended inside
the CPU limit; in signoff-5 it did not and the mutant survived. Mutants 15, 21 and 96 survive, as
before. The bench time depends on the machine's load; this run met the 40 s aim.

The worst path of each mode, corner and check is in ``runs/release-1-paths.txt``; apart from its
first line it is identical to ``runs/signoff-5-paths.txt``. The worst slacks, in ns:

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
     - +0.467
     - +1.846
     - +2.581
     - +0.256
     - +0.139
     - +0.056
   * - scan_shift
     - +7.864
     - +8.570
     - +8.974
     - +0.182
     - +0.099
     - +0.046

``scripts/window_density.py`` on the release GDS gives the density of the deck's 800 um windows
as in signoff-5::

   Metal2 chip 43.50% lowest 32.19@1600,800 32.36@1600,1200 33.32@1600,1600 ... highest 49.87@0,0
   Metal5 chip 50.91% lowest 40.19@400,1600 40.28@1600,1600 40.49@1600,800 ... highest 58.22@2000,2000

Other figures: cell area 1,119,216 um2, utilization 57.16%, 46,775 logic cells and 8,798
registers as sign-off counts them, wire length 5,055,652 um, 490,954 vias, power 126.11 mW at
the virus workload, static drop 6.35 mV (0.53%) on VDD and 7.70 mV (0.64%) on VSS, coverage
99.19% of lines and 96.24% of branches, no router violation.

What was not run
----------------

- The kit's extra DRC rules: sign-off leaves them out of a release of over 10,000 cells, and says
  so (``note: the kit's extra rules were not run``). Its deck item reads ``ran 591 KLayout rules,
  density``. signoff-5 ran 863 rules with density on the same geometry, and found nothing.
- Nothing else of the sign-off command was left out: ``not_run`` is empty. The groups rebuilt,
  frozen, levels and faults had nothing to judge (no rebuilt view, nothing frozen, no hardened
  block, no fault listed).
- Outside the sign-off command, the limits that the README and the integration notes list stay
  as they are: no timing includes the metal fill, the netlist with supplies is not read back, and
  the kit's antenna deck and a stricter variant were run only as a probe on the same geometry
  (runs/antenna-probe-1.rst).
- ``.ci/run`` was not part of this run.
