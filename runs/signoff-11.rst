signoff-11: whole run of release 2.0 with the six function mends, with --record
================================================================================

A clean clone of commit 7ae269c (release 2.0's flow, with the RTL mends of runs/defects-1.rst),
with ``build/`` linked to an empty folder under /var/cache, a copy of the locked limits beside the
checkout and an empty HOME: one ``make signoff FLOW_THREADS=8 THREADS=14 SIGNOFF_FLAGS=--record``
from 22:48 UTC. The GDS was written at 01:12 (the flow's stages took 7,122 s together), and the
sign-off command ran from then until 02:34. This is the whole run with ``--record`` that renews
the ``tsi24`` rows of ``runs/signoff.csv`` (committed in 0ca1ae6) before the release run; it is
not the release.

Verdict
-------

.. code-block:: text

   SIGNOFF PASS tsi24: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every group that applies passed, ``not_run`` is empty, and ``crossings`` passed 20 of 20 with the
TAP's new reset synchroniser on ``tck``. The DRC group ran 863 KLayout rules and density (4,458 s)
and found no marker outside the kit's black boxes.

Figures (``build/signoff/full/report.json``)
--------------------------------------------

.. code-block:: text

   mode       setup/slow setup/typ setup/fast hold/slow hold/typ hold/fast
   func           +0.203    +1.992    +2.653    +0.079    +0.077    +0.047
   scan_shift     +6.967    +8.062    +8.642    +0.079    +0.077    +0.048
   mbist          +0.203    +1.992    +2.653    +0.079    +0.077    +0.047

   setup at slow: recovery, rst_n to ingress_reset_sync_n/RESET_B (+0.203); the worst data
     path ing_data[14] to u_grp_align.middle[118]/SCD (+0.387)
   virus power 72.78 mW: clock 10.06, sequential 15.09, combinational 7.71, macros 13.71, pads 26.20
   static IR: VDD 3.67 mV (0.31 %), VSS 3.26 mV (0.27 %)
   43,653 logic cells, 8,901 registers; cell area 1,058,784 um2, 62,476 placed cells,
     utilisation 56.49 % of the core (sign-off's count)
   wire 4,896,083 um, 474,681 vias, router violations 0, DRC violations 0
   mutants 90.0 % (27 of 30; survivors 15, 23, 30), control 95.0 % (19 of 20; survivor 101)
   lines 99.24 %, branches 95.07 %; bench RTL runs 92 s together

Against signoff-10 (b017c27, the RTL before the mends, and the flow before 3126c8a):

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-10
     - signoff-11
   * - setup at slow
     - +0.231 ns
     - +0.203 ns
   * - hold at fast
     - +0.056 ns
     - +0.047 ns
   * - virus power
     - 73.84 mW
     - 72.78 mW
   * - logic cells, registers
     - 43,260, 8,866
     - 43,653, 8,901
   * - cell area
     - 1,067,740 um2
     - 1,058,784 um2
   * - wire length
     - 5,173,672 um
     - 4,896,083 um
   * - static IR, VDD
     - 3.91 mV
     - 3.67 mV

The flow's antenna probe on its own routing found three macro inputs over 200 (254.8 at
``u_dsk0`` A_ADDR[9], 216.9 at ``u_dsk2`` B_ADDR[9], 200.2 at ``u_map0`` A_DIN[32]), and
``eco_antenna`` put a diode beside each; the probe beside sign-off on the final GDS found none
over 200.

Repeat
------

A second clean clone, of 71a4061 (the same flow and RTL as 7ae269c; only documents, the gating
check's gold and tests had changed), ran ``make gds FLOW_THREADS=8 THREADS=14`` in another folder
from 23:48, side by side with this run. Its stage databases from ``synth`` through
``eco_scan_in`` (``synth``, ``floorplan``, ``pdn``, ``scan``, ``gpl``, ``place``, ``stitch``,
``cts_tree``, ``cts_repair``, ``cts_shift``, ``cts``, ``route_global``, ``route_detail``,
``eco``, ``eco_size``, ``eco_shift``, ``eco_setup``, ``eco_setup_2``, ``eco_scan_in``, ``eco_antenna``, ``finish``) were equal byte
for byte (``cmp``) to this run's, and so were the antenna probe stage's DEF and the final DEF and
netlist. The final GDS files have the same size and differ in 2,370 bytes; a throw-away reader of
GDS records found all 12,236,396 records equal but for the 395 library and structure headers,
which carry the time of writing.

The rest of ``make signoff``
----------------------------

The rest of ``make signoff`` ran in the same build. Every part passed except ``gating-equiv``, so
make ended with status 2 after 4:04:05 of wall time (peak 8.7 GB):

.. code-block:: text

   antenna-probe: 0 gates over 200, 0 over 220
   scan: pass, 24 chains shifted 472 cycles
   xprop: IDCODE 25424001, CHIP_ID 5424
   xprop: pass, no unknown output from 110 ns to 14250 ns
   check_chains: lengths 358 to 372; 44 of 44 idle spare flops tied and off the chains; pass
   check_floorplan: utilization 53.99 % with spares, 53.43 % without; 1 passed, 0 failed
   check_layers: pass, no signal or clock wire above Metal5
   check_clock_headroom: 2111 leaves under 1332 nets; pass
   check_version_ties: pass, version 2 from four kept ties in build/flow/finish/tsi24.odb
   gating-equiv: Found a total of 106 unproven $equiv cells.  gating-equiv: FAIL in proof
   spare cells 2024 of 62476 (3.24 %), 21954 um2 of 1058784 um2 (2.07 %), 132 clusters
   (spare report: least margin +0.411 ns in u_grp_align, no register uncovered)
   handoff read-back: every view read back, worst slack setup 0.203 hold 0.079 ns at slow,
     hold 0.047 ns at fast; GDS box (0.00 0.00) (2827.68 2827.44) as the die
   IR map: VDD worst drop 3.67 mV, VSS 3.26 mV
   metal trial: IDCODE bit 28 moved to its twin tie in metal alone, streamed; PASS frozen 6 of 6

``gating-equiv`` failed because the gold of 7ae269c still lacked the six mends: its 106 unproven
cells all lie in the mended logic (runs/gating-equiv-3.rst). Commit 064b501 brings the gold up to
them without touching ``rtl/`` or the flow, and ``make gating-equiv`` at f54d72c, on the same RTL,
passed: ``Of those cells 21758 are proven and 0 are unproven``, in 92 s. The release run will run
it again inside ``make signoff``.

Not checked here: the kit's own antenna deck (only the strict probe ran), and the repeat of the
sign-off command's run itself (the repeat build stopped at the GDS).
