signoff-6 and signoff-7: the clock-gated design's first sign-off runs
====================================================================

Both runs are whole ``signoff run signoff/tsi24.toml -j 14 --record --out build/signoff/full``
runs (no release bars) on the clock-gated RTL (frozen at af3c468). The machine had been
replaced before this work, so every stage was rebuilt from committed files.

How they were built
-------------------

signoff-6 judged the layout of a clean clone of commit f5fe6f3 with ``build/`` linked to an empty
folder. The build was begun as ``make signoff FLOW_THREADS=8 THREADS=14
SIGNOFF_FLAGS=--release``; during detailed routing it was stopped, because a release run compares
its figures with ``runs/signoff.csv`` (release 1.0's) and the sign-off command refuses
``--record`` with ``--release``, and it was started again in the same folder as ``make signoff
FLOW_THREADS=8 THREADS=14 SIGNOFF_FLAGS=--record``, which went on from detailed routing by the
stages' content stamps. Stage times (``runtime.txt``): synthesis 44 s, floorplan 4, grid 22,
scan 1, global placement 47, placement 47, stitching 5, clock tree 165, global route 197,
detailed route 852, eco 1,041, eco_size 483, eco_shift 249, eco_setup 516, finish 6. The layout
to GDS took about 75 minutes, against 2 h 44 min of stage time for release 1.0's layout.

signoff-7 judged the same database after one more post-route ECO stage, ``eco_scan_in`` of commit
4926104, built in the main build folder from a copy of signoff-6's stage files (the content stamps
of every earlier stage matched, so only ``eco_scan_in``, finish and the GDS steps ran), with
``make signoff FLOW_THREADS=8 THREADS=14 SIGNOFF_FLAGS=--record``. Its ``runs/signoff.csv`` is the
one committed.

Verdicts
--------

signoff-6, as printed::

   PASS  lock, design, size, placement, structure, antenna, bench (16 of 16), grid, parasitics,
         crossings, corners, equiv, macros, clocks, constrained, sdc, exceptions, coverage,
         routing (5 of 5), power, gatesim (22 of 22), rtl, ir, mutants, lvs (24 of 24), goals (3 of 3)
   FAIL  slack        61 of 63 items passed
         fail setup/func/slow_1p08V_125C: -0.14863 ns (at least 0), ing_data[14] to
         u_core.u_dsk_read.sweep_onehot[12]$_DFF_PN0_/SCD; 4 of 18676 endpoints miss, by 0.266 ns in all
         (the same in mbist)
   FAIL  electrical   22 of 28 items passed
         fail slew: 2 pins over; worst u_core.u_dsk_read.visit_fill[5]$_DFF_PN0_/D 2.51 ns (at most 2.5)
         fail capacitance: 1 pins over; worst _53033_/Y 301.7 fF (at most 300) (in every mode)
   FAIL  drc          3 of 4 items passed, 3027 s
         fail rule/TM2.b: 4 of '5.25. TM2.b: Min. TopMetal2 space or notch: 2.0 um.' at
         (279.95, 1269.76) in tsi24, (280.11, 1246.59) in tsi24, (2547.05, 1269.76) in tsi24 and 1 more
   SIGNOFF FAIL tsi24 (not signed off): 26 passed; failed: drc, slack, electrical; not applicable:
         frozen, rebuilt, levels, faults, record

signoff-7, as printed::

   PASS  lock, design, size, structure, placement, antenna, bench (16 of 16), grid, parasitics,
         electrical (28 of 28), corners, slack (63 of 63), crossings, macros, equiv, exceptions,
         clocks, constrained, sdc, coverage, routing (5 of 5), power, ir, rtl, gatesim (22 of 22),
         mutants, lvs (24 of 24), goals (3 of 3)
   FAIL  drc          3 of 4 items passed, 3247 s
         fail rule/TM2.b: 4 of '5.25. TM2.b: Min. TopMetal2 space or notch: 2.0 um.' (the same four)
   figures: ... synth_cells=54547 die_area_um2=7.9951e+06 core_area_um2=3.9237e+06
            cell_area_um2=1.0361e+06 wire_length_um=4.8655e+06 power_mw=72.778 period_ns=9.645
            setup_slack_ns=0.24853 hold_slack_ns=0.048508 timed_endpoints=73708 exceptions=49
            excepted_endpoints=3522 max_delays_ns=48.935 multicycles=3
   SIGNOFF FAIL tsi24 (not signed off): 28 passed; failed: drc; not applicable: frozen, rebuilt,
         levels, faults, record

The drc group ran 863 KLayout rules and density (no release bars, so the kit's extra rules ran).

Causes and fixes
----------------

* Setup, signoff-6. The four misses are scan data inputs fed from ``ing_data`` pins, bounded in
  func and mbist by the ingress crossing's ``set_max_delay`` after the pins' 12.5 ns budget. Each
  path held seven or eight ``dlygate4sd3`` cells that the shift-mode hold repair had put there
  against the core clock's insertion delay (3.54 ns at slow with the gated trees). The flow's ECO
  stages time these pins only in the shift session, so no stage saw the functional miss; the
  flow's own stage timing after ``eco_setup`` read the same -0.149 ns. The new stage
  ``eco_scan_in`` lists the scan inputs under 0.2 ns of functional setup (8), and, in the shift
  session, swaps their delay cells for shorter ones (sd3 to sd2 to sd1) while every hold path
  through the cell keeps 0.1 ns at both corners: 9 cells, each input gaining 0.30 to 0.64 ns
  against 0.15 to 0.35 ns needed. The shift-mode hold of those inputs had 0.4 to 0.5 ns to spare
  at fast before the swap.
* Electrical, signoff-6. Two nets were left over the limits by ``eco_setup``'s own sizing. The same
  stage repairs them with the flow's driver repair (one driver sized up, one net buffered).
* DRC, both runs. The west and east VDD feeds of ``flow/pdn.tcl`` end 40 um inside their
  ``sg13g2_IOPadVdd``, where the pad's TopMetal2 is slotted. With the smaller outline the two
  straps of each feed (42 um across) no longer line up with the slots, and four pockets of 1.2 and
  1.53 um by 1.5 um are left between a strap and a pad finger. The pad's LEF does not draw its
  slots, so the database cannot see them. A GDS step (``flow/pad_notch.py``, commit 116224a) fills
  each pocket with a box over the overlap of the facing edges; on signoff-7's layout it filled
  exactly these four and found no other TopMetal2 space under 2.0 um inside a supply pad. A
  sign-off run on the GDS with the boxes is recorded below under "DRC of the filled pockets".
  The lasting fix is in the grid stage (feeds that end clear of the slots), which needs a new
  layout from the grid on.

Timing of signoff-7
-------------------

.. list-table:: Worst slack in ns (``runs/signoff-7-paths.txt``, taken by ``scripts/worst_paths.py``)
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

signoff-6 read the same except setup at slow in func and mbist (-0.149) and hold at fast (+0.040);
its paths are in ``runs/signoff-6-paths.txt``. The flow's stage timing after ``eco_scan_in`` read
+0.249 ns of setup and +0.043 ns of hold at fast. Clock latency 3.54 ns at slow (core_clk), skew
0.544 ns as sign-off measures it.

Power, IR and the rest
----------------------

Virus power, mode func, typical corner, activity of the locked bench's ``+test=virus`` run
(100% of 206,899 pins annotated):

.. list-table::
   :header-rows: 1

   * - share (mW)
     - release-1 (7e87d8c)
     - signoff-7
   * - total (``power_mw``)
     - 126.11
     - 72.78
   * - clock network (``clock_power_mw``)
     - 43.89
     - 10.17
   * - sequential (``sequential_power_mw``)
     - 33.66
     - 14.89
   * - combinational
     - 8.6
     - 7.81
   * - macros
     - 13.7
     - 13.69
   * - I/O pads
     - 26.2
     - 26.21

The goal of at most 100 mW passes, and the aim of 85 mW is met. Static drop: VSS 3.74 mV (0.31%),
VDD 3.36 mV (0.28%), both worst at ``core_clk_tree_6_1``, against 1.6% (release-1: 0.64% and
0.53%). Die 7,995,096 um2 (goal at most 8,081,000), utilization 55.9%.

Mutants: 27 of 30 (90%) and 19 of 20 (95%), the extra bench counted, in both runs; by the locked
bench alone 26 of 30 (86.7%) and 17 of 20 (85%), since mutant 1 was proved equivalent in both
runs. Coverage 99.22% of lines and 95.23% of branches. The bench's RTL runs took 52 s (signoff-6)
and 64 s (signoff-7) together, over the 40 s aim.

Not run
-------

``make signoff`` stops at a failing sign-off run, so after signoff-6 and signoff-7 it ran neither
the project's scan shift, four-state, layer and gating equivalence scripts nor the hand-off views.
The first four were run by hand on signoff-7's database afterwards (below); the hand-off views and
the IR map were not redrawn.

DRC of the filled pockets
-------------------------

A clean clone of commit 116224a, with signoff-7's stage files copied into its empty build folder
(every stage stamp up to ``eco_scan_in`` matched, so only the finish and GDS steps ran, with
``THREADS=4`` for the Metal2 and Metal5 fill), made the GDS with the pad-notch step
(``pad_notch: 4 pockets filled, 0 spaces under 2.0 um left inside supply pads``) and was judged by
``signoff run signoff/tsi24.toml -j 4 --only drc,lvs --out build/signoff/drc8``::

   PASS  lvs          24 of 24 items passed, 1386 s
   PASS  drc          3 of 3 items passed, 3106 s
         note: not counted: 954 markers inside black boxes, where a bond pad meets its I/O cell
   SIGNOFF PARTIAL tsi24 (not signed off): 2 passed; not run: (every other group)

So every group has passed on signoff-7's database, drc and lvs on its GDS with the four boxes, but
no whole run has yet judged one database and GDS together. That run is the release's.

Own scripts on signoff-7's database
-----------------------------------

``make scan-sim xprop-sim check-layers gating-equiv`` in the main build after signoff-7::

   scan: pass, 24 chains shifted 471 cycles
   xprop: pass, no unknown output from 110 ns to 14250 ns
   check_layers: pass, no signal or clock wire above Metal5 (435,580 segments, highest layer Metal5)
   gating-equiv: pass in 87 s (21,595 of 21,595 cells proven)
