signoff-13: whole run of release 2.0 with the seven function mends, with --record
==================================================================================

A clean clone of commit 83dc35c (the RTL of aba2224 with the J1 check of every member, the flow of
1321763, and ``eco_antenna``'s resizing of the diode nets' drivers), with ``build/`` linked to an
empty folder under /var/cache, a copy of the locked limits beside the checkout and an empty HOME:
one ``make signoff FLOW_THREADS=10 THREADS=14 SIGNOFF_FLAGS=--record`` from 08:56 UTC. The GDS was
written at 10:53 and the sign-off command ran until 12:10. ``make signoff`` ended with status 0
after 3:19:39 of wall time (peak 9.0 GB). It repeats signoff-12 (:doc:`signoff-12`) with the fix
of 83dc35c. It renews the ``tsi24`` rows of ``runs/signoff.csv`` before the release run, and it is
not the release.

A CI trial (``.ci/run`` on a clean clone of 4bf4303, empty HOME) overlapped the flow from 09:38 to
10:08, so the stage times below are longer than signoff-12's.

Verdict
-------

.. code-block:: text

   SIGNOFF PASS tsi24: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every group that applies passed, and ``not_run`` is empty. ``electrical`` passed 28 of 28 items.
The DRC group ran 863 KLayout rules and density (3,708 s) and found no marker outside the kit's
black boxes.

Figures (``build/signoff/full/report.json``)
--------------------------------------------

.. code-block:: text

   mode       setup/slow setup/typ setup/fast hold/slow hold/typ hold/fast
   func           +0.234    +2.126    +2.798    +0.088    +0.088    +0.058
   scan_shift     +6.987    +8.059    +8.627    +0.088    +0.087    +0.058
   mbist          +0.234    +2.126    +2.798    +0.088    +0.088    +0.058

   setup at slow: ing_data[15] to u_core.u_dsk_read.sweep_onehot[8]/SCD (+0.234)
   virus power 73.07 mW: clock 10.26, sequential 15.18, combinational 7.74, macros 13.69, pads 26.20
   static IR: VDD 3.76 mV (0.31 %), VSS 3.27 mV (0.27 %)
   43,990 logic cells, 8,913 registers; cell area 1,057,206 um2, 62,140 placed cells,
     utilisation 56.45 % of the core (sign-off's count)
   wire 4,997,587 um, 478,347 vias, router violations 0, DRC violations 0
   mutants 90.0 % (27 of 30; survivors 15, 23, 30), control 95.0 % (19 of 20; survivor 101)
   lines 99.24 %, branches 95.09 %; bench RTL runs 77 s together

The worst setup path at slow is the scan input ``ing_data[15]`` to
``u_dsk_read.sweep_onehot[8]/SCD`` through seven hold delay cells, against the functional crossing
bound of 19.29 ns (+0.234 ns). The worst hold path at fast is ``u_slot_map.macro_write_data[51]``
into ``u_map1`` (+0.058 ns). ``runs/signoff-13-paths.txt`` holds the worst path of each mode,
corner and check, taken by ``scripts/worst_paths.py`` from sign-off's reports.

The mutant, bench and coverage groups ran the sign-off configuration of 83dc35c, whose extra bench
has ten runs. The run ``hidden_moves`` came later (4bf4303, runs/j1-check-2.rst), and the CI trial
of 4bf4303 ran those three groups with it: mutants 90.0 % and 95.0 % in control logic (the same
survivors), lines 99.24 %, branches 95.35 %.

Against signoff-11 (7ae269c, six mends, 132 spare clusters):

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-11
     - signoff-13
   * - setup at slow
     - +0.203 ns
     - +0.234 ns
   * - hold at fast
     - +0.047 ns
     - +0.058 ns
   * - virus power
     - 72.78 mW
     - 73.07 mW
   * - logic cells, registers
     - 43,653, 8,901
     - 43,990, 8,913
   * - cell area
     - 1,058,784 um2
     - 1,057,206 um2
   * - spare clusters, spare cells
     - 132, 2,024
     - 90, 1,380
   * - wire length
     - 4,896,083 um
     - 4,997,587 um
   * - static IR, VDD
     - 3.67 mV
     - 3.76 mV

Flow
----

Placement gave 53.93 % utilization with the spares and 53.55 % without (``check_floorplan``
passes), and the spare report at placement found six endpoints with a cluster that costs more than
their slack, as in signoff-12. The flow's antenna probe found the same six gates over 200 as in
signoff-12, with the same ratios (worst 269.2 at ``u_dsk0`` B_ADDR[7]), and ``eco_antenna`` put a
diode beside each and took three drivers to size 2:

.. code-block:: text

   u_core.dsk_write_address\[29\]$_DFF_PN0_ sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2, driver of u_core.dsk_write_address\[29\]
   fanout8271 sg13g2_buf_1 to sg13g2_buf_2, driver of net8270
   u_core.u_slot_map.macro_write_data\[21\]$_DFF_PN0_ sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2, driver of u_core.u_slot_map.macro_write_data\[21\]

The drivers of the other three diode nets were left as they were. Detailed routing of the stage ended
with no violation and ``check_antennas`` found none. Stage times in seconds (``runtime.txt``):

.. code-block:: text

   synth 38, floorplan 4, pdn 18, gpl 24, place 39, stitch 6, cts 162, route_global 199,
   route_detail 910, eco 973, eco_size 663, eco_shift 644, eco_setup 571, eco_setup_2 326,
   eco_scan_in 386, eco_antenna 518, finish 28

The rest of ``make signoff``
----------------------------

Every part passed:

.. code-block:: text

   antenna-probe: 0 gates over 200, 0 over 220
   scan: pass, 24 chains shifted 473 cycles
   xprop: IDCODE 25424001, CHIP_ID 5424
   xprop: pass, no unknown output from 110 ns to 14250 ns
   check_chains: lengths 358 to 373; 30 of 30 idle spare flops tied and off the chains; pass
   check_floorplan: utilization 53.93 % with spares, 53.55 % without; 1 passed, 0 failed
   check_layers: pass, no signal or clock wire above Metal5 (448,178 segments)
   check_clock_headroom: 2181 leaves under 1337 nets; pass
   check_version_ties: pass, version 2 from four kept ties in build/flow/finish/tsi24.odb
   gating equivalence: 21779 $equiv cells proven, 21779 by equiv_simple; pass in 100 s
   spare cells 1380 of 62140 (2.22 %), 14969 um2 of 1057206 um2 (1.42 %), 90 clusters
   (spare report: least margin +0.142 ns in u_ing_capture, no register uncovered)
   handoff read-back: every view read back, worst slack setup 0.234 hold 0.088 ns at slow,
     hold 0.058 ns at fast; GDS box (0.00 0.00) (2827.68 2827.44) as the die
   IR map: VDD worst drop 3.76 mV, VSS 3.27 mV
   metal trial: IDCODE bit 28 moved to its twin tie in metal alone, streamed; PASS frozen 6 of 6

The README's pictures were drawn from this run: ``make picture`` on its final DEF, and the IR map
of ``make handoff``.

Not checked here: the kit's own antenna deck (only the strict probe ran), a second build for
repeatability (signoff-11's pair of builds at 8 threads was equal byte for byte; this run used
10), and the slew of each diode net's pin at slow as a figure of its own (the electrical group
reports only that no pin is over its limit).
