release-5: first release run of release 2.0, failed on the record group
=======================================================================

``make signoff FLOW_THREADS=8 THREADS=14 SIGNOFF_FLAGS=--release`` from a clean clone of commit
d22f6bd (the commit that holds signoff-10's record row), with nothing uncommitted, ``build/``
linked to a new empty folder and a copy of the locked limits beside the checkout. It started at
2026-12-23 23:43:07 UTC and was not resumed. ``make gds`` ended at 01:40 (about 7,050 s), and the
sign-off run printed its verdict at about 02:14. This run is not release 2.0.

Verdict
-------

.. code-block:: text

   FAIL  record       18 of 19 items passed, 0 s
           fail setup_slack_ns: 0.017446, recorded as 0.2314 (within 0.193)
   SIGNOFF FAIL tsi24 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

``report.json`` has ``"release": true`` and an empty ``not_run`` list. Every other group passed,
with the release bars: lock, design, size, placement, structure, grid, antenna, bench, parasitics,
electrical, corners, slack (63 of 63, every mode and corner met), crossings, macros, equiv, clocks,
constrained, sdc, exceptions, coverage, routing, power, rtl, gatesim, ir, mutants, lvs, drc and
goals. At a release of over 10,000 cells the command runs 591 DRC rules and density and leaves out
the kit's extra rules (signoff-10 ran all 863 on its own layout).

Cause
-----

The record group compares the main figures with the row that signoff-10 wrote, and a slack may
move by 2% of the period (0.193 ns). Setup at slow came out +0.017 ns against signoff-10's
+0.231 ns, on a path that is not among signoff-10's worst 30:

.. code-block:: text

   Startpoint: u_core.u_ptr_gen.c_head[2]$_DFF_PN0_
   Endpoint: u_core.u_ptr_gen.d_state_candidate[30]$_DFF_PN0_
     2  155.4790    0.9771    0.8480    7.1460 ^ _61607_/Y (sg13g2_inv_1)
     1  123.2943    2.4265    1.9784   10.8659 ^ _61748_/Y (sg13g2_a221oi_1)
     1   51.6305    0.7789    1.1263   11.9922 v _61749_/Y (sg13g2_nor2_1)
                                       0.0174   slack (MET)

Both builds ran the same flow (b017c27 and d22f6bd differ in ``runs/`` only). Their synthesis
netlist, placement DEF, stitched database and clock tree database are equal byte for byte. The
first difference is in ``cts_repair``, after the tree's hold repair: four hold delay cells,
stacked at the first site of their rows on the core's west edge, are mirrored in one build and
not in the other. From there track assignment starts from different pins, and detailed routing,
the post-route ECO stages and the worst path differ. The flow's own stage reports show the
spread: after ``eco_setup`` +0.139 ns in signoff-10 and +0.041 ns here, after ``eco_scan_in``
+0.231 and +0.017 ns.

Only ``optimize_mirroring`` sets a cell's orientation against its row in that stage. Why it
decides differently from run to run was not traced inside the tool; the cells that differ stand
in one column at the core's edge, where the two orientations give almost the same wire length.
The tree stage was run twice more on a copy of the same stitched
database in two folders with names of different length. All four runs mirrored a different set of
those cells (one to three differ between any two). With ``optimize_mirroring`` taken out of the
tree stage (commit 3126c8a), the two folders gave the same ``cts`` database byte for byte.

This is the cause of the README's weakness that two clean builds routed differently from the same
global route. Release 1.0 had rebuilt signoff-5 exactly. The fix changes the layout, so release 2.0
needs a new whole run with ``--record`` of the fixed flow, then a new release run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (release-4)
     - signoff-10
     - release-5
   * - setup, slow (func, mbist)
     - +0.249 ns
     - +0.231 ns
     - +0.017 ns
   * - hold, slow / fast
     - +0.056 / +0.020 ns
     - +0.109 / +0.056 ns
     - +0.093 / +0.041 ns
   * - virus power
     - 72.84 mW
     - 73.84 mW
     - 73.80 mW
   * - clock network power
     - 10.18 mW
     - 10.34 mW
     - 10.33 mW
   * - cell area
     - 1.0431e6 um2
     - 1.0677e6 um2
     - 1.0677e6 um2
   * - wire length
     - 4.906e6 um
     - 5.174e6 um
     - 5.177e6 um
   * - static IR
     - 0.31%
     - 0.33% (3.91 mV)
     - 0.32% (3.89 mV)
   * - mutants, locked bench alone
     - 26 of 30, 18 of 20
     - 26 of 30 (19 of 20 with the extra bench)
     - 26 of 30, 18 of 20
   * - bench RTL runs together
     - 61 s
     - 71.0 s
     - 73.7 s

In signoff-10, a run without the release bars, the extra bench caught control mutant 108
(``tsi24_extra_tb``, test ``waiting``). At a release only the locked bench counts, and mutant 108
then survives, as in the CI trial of a63cbb6. The flow's antenna probe found the same two macro
inputs over 200 (255.8 and 204.3) and each got a diode.
