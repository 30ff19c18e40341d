eco1-5: ECO 1 signed off with --record
======================================

eco1-5 is ``make eco1-gds FLOW_THREADS=8`` of commit ec41eff's ECO scripts on the database of the
clean build of 1b4c1c5 (run signoff-8, release 1.1 signed off there), from the stage ``eco1``
(the netlist difference and the start database were unchanged), then
``signoff run signoff/tsi24_eco1.toml -j 14 --record`` at commit 191be7e, whose patched bench
carries the realignment case of runs/mutants-eco1-1.rst. The run printed
``SIGNOFF PASS tsi24-eco1: 30 passed; not applicable: rebuilt, levels, faults, record`` and wrote
the first ``tsi24-eco1`` row of ``runs/signoff.csv`` (17 figures), which the record check of the
release run compares with.

What the ECO did
----------------

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time at 8 threads
   * - ``eco1``
     - 381 cells added (72 scan flip-flops, 209 gates, 49 start-net buffers, 10 clock leaves with
       2 middle buffers, 10 reset and 10 scan enable leaves with 2 middle buffers each, 10 scan
       segment buffers, 4 fanout buffers and 1 wire buffer from repair), 20 start cells removed,
       530 nets touched, chains 0, 5, 10, 12 and 17 lengthened by 16, 16, 15, 15 and 10
     - 307 s
   * - ``eco1_fix``
     - 2 hold delay cells, no start-net buffer; worst slack before and after +0.368 ns setup and
       +0.024 ns hold (OpenROAD, slow corner)
     - 292 s
   * - strict probe before fill
     - 2 gates over 200: ``g_lane[1].history[68]/SCD`` at 460.2 and
       ``g_lane[0].candidate[1]/SCD`` at 211.2, both on Metal4
     - about 15 min at 4 threads
   * - ``eco1_antenna``
     - 2 diodes ``eco1_antenna_diode_1`` and ``_2``
     - 245 s
   * - finish and GDS
     - fill, views, stream, pad notches, seal ring, fill of the kit and the own fill, picture
     - about 6 min

The whole ``make eco1-gds`` took 1,982 s of wall time at 8 threads.

Sign-off
--------

.. code-block:: text

   PASS  lock, design, size, placement, structure, antenna, bench (17 of 17), parasitics,
         electrical (28 of 28), grid, corners, slack (63 of 63), crossings, equiv, clocks
         (33 of 33), macros, constrained, sdc, exceptions, frozen (7 of 7), coverage, routing,
         power, gatesim (24 of 24), ir, rtl, mutants, lvs (24 of 24), drc (3 of 3, 3,503 s),
         goals (8 of 8)
   figures: synth_cells=54544 cell_area_um2=1.0431e+06 wire_length_um=4.9057e+06 power_mw=72.844
            setup_slack_ns=0.1917 hold_slack_ns=0.022067 timed_endpoints=74284
   SIGNOFF PASS tsi24-eco1: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table:: Against release 1.1 on the same build (signoff-8)
   :header-rows: 1

   * - figure
     - signoff-8 (release 1.1)
     - eco1-5 (release 1.2)
   * - setup, func and mbist, slow
     - +0.249 ns
     - +0.192 ns, ``ing_data[11]`` to ``u_core.positive_justification[22]/SCD``
   * - hold, slow
     - +0.022 ns
     - +0.022 ns, ``u_grp_align.sweep_member[0]`` to ``path_gate[0]/SCD`` (unchanged)
   * - hold, fast
     - not read here
     - +0.030 ns, ``slot_ais[7]`` to ``g_lane[0].history[115]/SCD``
   * - setup, scan_shift, slow
     - +6.254 ns
     - +6.254 ns
   * - clock slew, typical
     - not read here
     - 145 ps at ``eco1_..g_lane[2].ndf_history[6]/CLK`` (limit 150)
   * - virus power
     - 72.785 mW
     - 72.844 mW
   * - static drop, VDD and VSS
     - 0.28%, 0.31%
     - 0.28%, 0.31%
   * - wire length
     - 4,864,600 um
     - 4,905,650 um
   * - timed endpoints
     - 73,708
     - 74,284

The worst setup path is now the scan input of chain 11, from ``ing_data[11]`` through six hold
delay cells to ``positive_justification[22]/SCD`` under its 19.29 ns bound. It had +0.287 ns in
signoff-8. Its last net (``net10350``, from ``hold10351``) has the same route in both DEFs, but
its load in the sign-off's report rose from 43.5 fF to 57.6 fF and the last delay from 0.893 to
0.948 ns, so the cause is coupling to ECO wires routed beside it (the net lies at x 612 to 705 um,
y 1,216 to 1,397 um, beside the new flip-flops). The slack stays above the 0.1 ns aim.
The ECO's goals read ``cells_added`` 383 (at most 500), ``cells_removed`` 20 (25),
``cells_resized`` 0, ``cells_moved`` 0 and ``nets_rerouted`` 819 (1,100), and frozen reported no
change of ports, pins, pin order, outline, placement or clock tree outside ``except``.

Own scripts on this database
----------------------------

Run one after another beside the sign-off command, with ``make``: ``eco1-check-layers`` (439,761
segments, nothing above Metal5), ``eco1-check-chains`` (pass), ``eco1-xprop`` (no unknown output
from 110 ns to 14,250 ns, IDCODE 0x25424001), ``eco1-scan-sim`` (24 chains from the ECO's chains
file, 471 cycles, pass), ``eco1-locked-bench`` (only ``hard_resets`` and ``tap`` fail, on the IDCODE,
as ``eco/locked_bench.txt`` lists) and ``eco1-antenna-probe`` on the final GDS (no gate over 200).
The hand-off views of this database were not made in this run.
