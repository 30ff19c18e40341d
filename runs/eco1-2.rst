eco1-2: ECO 1 on a clean build, whole sign-off run with --record
==================================================================

eco1-2 is ``make eco1-gds`` of the ECO's scripts after the fixes of eco1-1, on the database of the
same clean build of commit 1b4c1c5 (release 1.1's layout, signed off there with
``SIGNOFF PASS tsi24: 30 passed``), followed by ``signoff run signoff/tsi24_eco1.toml -j 12
--record``. It is not a passing run, so its record row is not kept (``runs/signoff.csv`` has no row
for ``tsi24-eco1`` yet) and the ECO is not closed.

What the ECO did
----------------

From ``build/eco1/flow/diff/diff.rpt`` and the stages' reports:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - netlist difference
     - 29,220 endpoints matched by name, 4,655 restructured and proved equal, 26 changed
       (``slot_lop`` of 24 slots, TAP ``data_shift[28]`` and ``[29]``), 72 registers added, none
       removed; 72 internal nets matched by proved function, 21 refused; 209 gates copied
   * - ``eco1``
     - 376 cells added (72 scan flops, 209 gates, 49 start-net buffers, 27 clock, reset and scan
       enable buffers, 9 scan segment buffers, 10 repair buffers), 20 start cells removed, 524 nets
       touched, detailed routing with 0 violations; 306 s at 8 threads
   * - ``eco1_fix``
     - 18 buffers from ``repair_design`` on start nets, 12 hold delay cells; 295 s
   * - strict probe before fill
     - 17 gates over 200, worst 642.3 (``eco1_scan_5/A``), 875 s at 8 threads
   * - ``eco1_antenna``
     - 17 diodes ``eco1_antenna_diode_*``

Scan chains 0, 5, 10, 12 and 17 took the new flops (8 or 16 each). The chain check and the scan
shift simulation were run on the last build of eco1-1, whose chain lengths were the same, and not
on this one.

Sign-off
--------

.. code-block:: text

   PASS  lock, design, size, placement, structure, bench (17 of 17), grid, parasitics, corners,
         crossings, equiv, macros, constrained, sdc, exceptions, frozen, coverage, routing,
         power, ir (VDD 3.37 mV 0.28%, VSS 3.75 mV 0.31%), lvs, gatesim (24 of 24), rtl
   FAIL  antenna      net12284 on Metal3 at _72523_/A1 (ratio 273.72, at most 200)
   FAIL  electrical   capacitance: eco1_fanout12273/X 356.4 fF (at most 300) and 6 more pins;
                      slew: _53009_/C 2.526 ns (at most 2.5) and 2 more pins
   FAIL  slack        setup/func/slow_1p08V_125C: -2.1829 ns,
                      u_core.u_dsk_read.visit_slot[4]$_DFF_PN0_/Q to u_core.u_grp_align.spacing[24]$_DFF_PN0_/D;
                      364 of 18820 endpoints miss
   FAIL  clocks       slew/func/typ_1p20V_25C: 254.12 ps (at most 150),
                      eco1_u_core.u_ing_pointer.g_lane[0].ndf_history[0]$_DFF_PN0_/CLK; 16 of 8866 pins over

Causes and fixes
----------------

- Setup, capacitance, antenna: the pass of ``repair_design`` on start nets in ``eco1_fix`` split
  12 core nets that carry release 1.1's diodes at the macro inputs (``visit_slot[4]`` among them),
  because OpenROAD counts a diode as a load and saw nine loads. The 18 buffers drove long wires
  (356 fF), cost 2.18 ns of setup on the deskew reader's paths into ``grp_align`` and made the
  antenna fault on ``net12284``. Nets with a diode now stay dont_touch in that pass.
- Clock slew: the 9 leaf buffers went under the middle buffers in a group of 8 and a group of 1,
  cut from a list sorted along the longer side, so one middle buffer drove leaves in both areas
  where the new flops sit (y of 1,379 to 2,037 um). Groups are now cut at the widest gap that
  needs no extra group: a trial of the netlist step on the same database puts 6 leaves under the
  middle buffer at y 1,421 um and 3 under the one at y 2,018 um.

The strict antenna probe on this run's final GDS found one gate over 220, ``_72523_/A1`` at
274.3, on the net that the sign-off's antenna check names. The mutants group passed (2 of 2, with
the extra bench; 25 of 30 by the patched bench alone), and the drc, goals and record groups had not
ended when the run was stopped so that the work could land.

Rerun with the fixes (eco1-3, timing and logic groups only)
-----------------------------------------------------------

``make eco1-gds`` of commit 4abab36 on the same database, from the stage ``eco1`` (the netlist
difference is unchanged): 376 cells added in ``eco1``, 4 hold delay cells and no start-net buffer
in ``eco1_fix``, 4 diodes from the strict probe before fill. ``signoff run signoff/tsi24_eco1.toml
--only timing,frozen,antenna,goals,equiv`` gave:

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       7 of 7 items passed
   PASS  electrical   28 of 28 items passed
   PASS  slack        63 of 63 items passed      setup_slack_ns=0.24853 hold_slack_ns=0.022067
   FAIL  clocks       slew/func/typ_1p20V_25C: 248.4 ps (at most 150),
                      eco1_u_core.u_ing_pointer.g_lane[0].ndf_history[11]$_DFF_PN0_/CLK; 8 of 8866 pins over
   ERROR goals        5 of 8 items passed (the ECO's five goals pass; power, die area and the
                      bench figure are measured only by a whole run)

Setup and hold equal release 1.1's worst paths. The one fault left is the leaf buffer
``eco1_clock_leaf_6``: the 24 new flops of the northern area fill three groups of eight exactly,
so the cut at the widest gap has no freedom, and two flops placed about 150 um south-west of the
rest (at 610 and 621 um, y 1,833 to 1,840 um) share that leaf with six others. The next step is to
allow one more leaf where the widest gap is large, or a stronger leaf buffer for a wide group.
The power, IR, DRC, LVS, mutants and record groups were not run on this database.

Clock leaf for outlying flops (eco1-4, routed database before the probe)
------------------------------------------------------------------------

``eco/eco1.tcl`` now allows one more group where the widest gap along the cut side exceeds 50 um
and twice the widest gap that needs no extra group. On the same start database the netlist step
made 10 clock leaves, one of them (``eco1_clock_leaf_6``, at 624, 1,845 um) for the outlying
flops, and ``eco1_fix`` added 2 hold delay cells. ``signoff run --only clocks,slack,electrical`` on
the ``eco1_fix`` database (before the probe, the diodes and fill) gave:

.. code-block:: text

   PASS  electrical   28 of 28 items passed
   PASS  slack        63 of 63 items passed      setup_slack_ns=0.24853 hold_slack_ns=0.022067
   PASS  clocks       33 of 33 items passed

No other group was run on it, and the GDS, the probe and the whole sign-off run of this version
are still to be made.
