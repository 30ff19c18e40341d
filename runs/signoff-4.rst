signoff-4: supply feeds as straps, and the fourth whole sign-off run
===================================================================

The layout was built again from an empty build folder by ``make gds THREADS=8`` at commit
5e3fffe. Its only change to the layout is in the grid stage (commit e1700ec): each supply feed
wider than 30 um between a core supply pad and the core ring is now drawn as parallel TopMetal
straps of at most 28 um with 4 um between them. The sign-off run was
``signoff run signoff/tsi24.toml -j 14 --out build/signoff/full4`` on that build.

Supply feeds
------------

The decks of signoff-3 and drc6 had shown that the feeds of 31.36 to 70 um needed slits (Slt.c),
that slits drawn into them afterwards left too little slit area in the plates over 35 um (Slt.i),
and that the ends over the pads' via arrays had no room for a slit. Straps under 30 um need no
slit at all, so the grid stage now splits every feed (``build/flow/pdn/pdn.rpt``)::

   u_pad_vdd_0 feeds VDD on TopMetal2 from the north side, 70.0 um across, straps of 20.66, 20.66, 20.67 um
   u_pad_vdd_2 feeds VDD on TopMetal2 from the east side, 42.0 um across, straps of 19.00, 19.00 um
   u_pad_vss_1 feeds VSS on TopMetal1 from the south side, 31.4 um across, straps of 13.68, 13.68 um

The slit step of the GDS chain then found nothing to do (``slits.log``: ``TopMetal1: 0 slits in
0 wide parts``, the same on TopMetal2), and was removed in commit 2c77bda. The gaps take 4 or 8 um
from each feed, and the static drop rose from 6.08 to 6.35 mV on VDD and from 7.46 to 7.69 mV on
VSS.

Same placement and routing
--------------------------

The feeds lie outside the rows and on layers that carry no signal, so the stages after the grid
were expected to repeat signoff-3 exactly at the same thread count. Every figure compared agrees:

.. list-table::
   :header-rows: 1

   * - stage
     - signoff-2 and signoff-3
     - this build
   * - after the tree, func slow setup / hold (ns)
     - +0.125 / -0.029
     - +0.125 / -0.029
   * - global route, setup before and after repair (ns)
     - -0.643, -0.013
     - -0.643, -0.013
   * - detailed route, router violations
     - 1
     - 1
   * - ``eco_size``, setup before repair (ns)
     - -2.965
     - -2.965
   * - ``eco_shift``, func slow setup / fast hold, scan_shift hold slow / fast (ns)
     - +0.024 / +0.051, +0.176 / +0.051
     - +0.024 / +0.051, +0.176 / +0.051

The worst path of each mode, corner and check in ``runs/signoff-4-paths.txt`` is the same path
with the same slack as in ``runs/signoff-3-paths.txt`` (the two files differ only in their first
line). Stage times on 8 threads: synthesis 136 s, global placement 444 s, tree 370 s, global route
813 s, detailed route 3,231 s, ``eco`` 4,659 s.

Sign-off results
----------------

The run ended in ``SIGNOFF FAIL`` (6,510 s, most of it in the decks). The drc group failed on
the four pending rows of the slits (Slt.c.TM2, Slt.i_TM1, Slt.i_TM2 and
``topmetal2_slit_Offgrid``), under which nothing failed any more, and held the two density rows
open. The record group failed on one figure, ``timed_endpoints`` (72,899), which runs/signoff.csv
did not hold. The four rows were removed, and ``signoff run --record --only slack`` and
``--only constrained`` (``build/signoff/record4``, ``record4c``) renewed runs/signoff.csv, whose
other figures were unchanged. The whole run was not repeated after that, so the expected verdict,
OPEN with density and ``top_layer``, has not been printed by the command.

From ``build/signoff/full4.log``::

   PASS  lock, design, size, placement, bench, structure, antenna, grid, parasitics, electrical,
         crossings, macros, corners, slack (63 of 63), equiv, coverage, clocks, constrained, sdc,
         exceptions, gatesim (22 of 22), power, mutants, ir, rtl
   OPEN  routing      5 of 6 items passed
           fail top_layer: 67 nets above Metal5: core_clk on TopMetal2 at 1420.000 2737.000 um, ...
   FAIL  drc          3 of 9 items passed, 6510 s
           fail pending/rule/Slt.c.TM2: nothing fails under the pending row ...: remove the row
           (the same for Slt.i_TM1, Slt.i_TM2 and topmetal2_slit_Offgrid)
           fail rule/M2Fil.h: 6 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio ...' [open: ...]
           fail rule/M5Fil.h: 8 of '5.18. M5Fil.h: Min. Metal5 and Metal5:filler coverage ratio ...' [open: ...]
   FAIL  record       17 of 18 items passed
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): timed_endpoints

The decks, on the GDS of this build:

.. list-table::
   :header-rows: 1

   * - item
     - signoff-3 (2d82266)
     - drc6 (31b0c15)
     - signoff-4 (5e3fffe)
   * - LVS
     - 24 of 24 passed
     - 24 of 24 passed
     - 24 of 24 passed
   * - GFil.d
     - 1,156
     - 0
     - 0
   * - Slt.c.TM1 / Slt.c.TM2
     - 2 / 6
     - 0 / 2
     - 0 / 0
   * - Slt.i_TM1 / Slt.i_TM2
     - 0 / 0
     - 1 / 4
     - 0 / 0
   * - ``topmetal2_slit_Offgrid``
     - 0
     - 72
     - 0
   * - M2Fil.h / M5Fil.h windows
     - 6 / 8
     - 6 / 8
     - 6 / 8 (Metal2 23.24 to 24.55%, Metal5 22.15 to 24.77%)
   * - front end, wells, back end, extra rules
     - pass
     - pass
     - pass

The back-end deck's only markers are the kit's Pad.fR where each bond pad meets its I/O cell
(515 on Metal2, 83 on each of Metal3 to TopMetal1, 107 on TopMetal2), which sign-off notes and does
not count. The density windows come in the same numbers and with the same lowest and highest figures as in
signoff-3, since the routing is the same. The target stays open (``signoff/pending``), and the
step that the signoff-3 record left untried, Metal5 straps in the core grid, is not taken, since
the specification keeps the core grid on TopMetal1 and TopMetal2 and Metal5 for the grid over the
macros alone.

Sign-off's IR analysis read 6.35 mV (0.53%) on VDD and 7.69 mV (0.64%) on VSS at the virus power,
against 1.6%. The bench passed on RTL and on both netlists with the alignment run of commit
5e3fffe (below).

Mutant 12
---------

Mutant 12 (``test_mode`` stuck at 1 on the scan enable of the J1 clock gate of slot 0 in
``u_dsk_read``) survived signoff-3. It loads ``j1_held[0]`` in every core cycle, so that a visit of
the fill sweep in the two core cycles before the normal capture sees the newest J1 address. The
one case in which the specification then forbids what the mutant does is a path that waits for
its members while one member takes a third fresh J1: that must raise the skew alarm and restart
the wait, and the mutant aligns to it as if it were the second. The alignment run now builds that
case at its end (commit dfea0ee). It swaps back to a map that rebuilds group 0 from slots 0 and
23, moves slot 23's J1, gives slot 0 two frames of J1 at offset 782 and then one at offset 0, and
holds the ingress clock back once so that the core checks group 0 between the write of the third
J1 byte and the capture of its address. It requires the skew alarm or the J1 mismatch alarm of
group 0 in GROUP_ALARM and GROUP_STATUS.

The new check failed on a copy of the RTL with only that gate's test enable tied high
(``ERROR group 0 took the third J1 of slot 0 without an alarm: GROUP_ALARM 0000, GROUP_STATUS
0300``) and passed on the RTL, also at each of the 24 ingress phases forced one at a time with a
plusarg that was not committed. The mutant fails at phases 3 and 4 only, and the run uses 4, so
the check depends on the reader's present pipeline timing: a change there could leave correct RTL
passing and the mutant uncaught, which only a mutation run would show. The run also checks that
the ingress offset at the egress boundary lies between 470 and 740 bytes (522 now), and fails
otherwise.

Going back to map a showed two limits of the bench's egress monitor at a swap, not faults of the
chip: bytes sent under the old map in a start window were judged against the new path, and a
window that ended after the swap was judged against the slot's new path. The monitor now leaves
the bytes before the swap out of the start window (they were compared under the old map as they
came), and drops a pending mismatch at a swap only where the slot's old path was allowed to stop
(commit 5e3fffe).

.. list-table::
   :header-rows: 1

   * - run
     - mutants caught, all / control (bar 26 / 14)
     - survivors
   * - full3 (signoff-3)
     - 27 of 30 / 18 of 20
     - 12, 15, 21, 91, 96 (0 and 106 proved equivalent)
   * - CI trial before the new case (``.ci/run`` at 7e184bb)
     - 26 of 30 / 19 of 20
     - 0, 12, 15, 21, 96
   * - bench5 (``--only lock,design,bench,mutants,coverage``, 5e3fffe)
     - 27 of 30 / 19 of 20
     - 0, 15, 21, 96
   * - full4
     - 28 of 30 / 19 of 20
     - 15, 21, 96 (0 and 106 proved equivalent)

Mutant 0 (``e_member`` never reset) is proved equivalent only when its proof ends inside sign-off's
20 s CPU limit, which it did in full3 and not in the other runs. With 12 caught the bar is met
without it. Coverage in bench5: 99.19% of lines and 96.24% of branches. ``make sim`` took 38.1 s
once and 39.6 to 40.5 s in other runs on the loaded machine, against 37.2 to 39.8 s before: the
alignment run grew from about 4.0 to 4.9 s.

CI
--

``make ci`` now runs the bench and mutation group beside the flow (``make -j2``, with
``SIGNOFF_JOBS=7`` for the sign-off jobs and 8 threads for the flow). ``.ci/run`` on a clean copy
of commit 7e184bb with an empty HOME passed in 1,020 s, while ``make gds`` ran on 8 other threads,
against 1,474 s at the last landing. The lock group printed N/A in that copy, which had no lock to
compare with.

Hand-off views
--------------

``make handoff`` (``flow/handoff.tcl``) writes into ``build/handoff`` the GDS, an abstract LEF, a
timing model and SPEF for the slow and the fast corner (each corner in its own session), the
netlist with and without supplies, the DEF, the SDC of each mode written against the final
netlist, the pad order (``pad_order.csv``, clockwise from the west end of the north side), and
from the sign-off run the virus activity (sign-off's toggle rate and static probability of each
pin over the virus window) and the IR map. On this layout the slow session read +0.024 ns setup and
+0.267 ns hold, as the stage timing did, and the fast one +0.053 ns hold, sign-off's figure. The
views themselves were not checked by a tool beyond being written. ``make handoff`` stops when the
sign-off run's activity or IR files are missing.

Own scripts
-----------

``make scan-sim``: ``scan: pass, 24 chains shifted 470 cycles`` on ``build/flow/finish/tsi24.v``.
``make xprop-sim``: ``xprop: pass, no unknown output from 110 ns to 14250 ns``. tsi24 is one flat
level, so sign-off's timing is its flat timing.
