signoff-3: second and third ECO rounds, and the third whole sign-off run
========================================================================

The layout is signoff-2's routed database (RTL of commit f8a6ab8, frozen; flow of commit c415f49
up to detailed routing and the first ECO round), taken on by the two ECO stages that ``make gds``
runs from commit 2d82266, then fill, seal ring and GDS. The first ECO round's database was kept:
its inputs had not changed, so make did not rerun it. The sign-off run was
``signoff run signoff/tsi24.toml -j 8 --out build/signoff/full3`` at commit d2b899b, whose pending
list holds only the density and ``top_layer`` rows.

ECO stages
----------

``make gds`` now runs the post-route ECO as three stages, each with its own database and
extraction, so that a change to a later one reruns only that one:

``eco`` (unchanged)
   egress delay cells counted at the fast corner, the first repair, the macro grid's Metal5
   stripes over the macros' pin edges, and the nets left in a router violation.

``eco_size`` (``flow/eco_size.tcl``)
   On the extracted loads, each driver of a net over the slew or capacitance limit is sized up
   one step, each net still over a limit gets an ``sg13g2_buf_8`` beside its driver, and setup
   is repaired by sizing alone with a 0.2 ns margin. Instance names with escaped bus brackets had
   been skipped in the trial of signoff-2 (31 drivers found against 71); they are now found. On
   this layout: 91 drivers found, 63 sized up, 40 nets buffered, 132 cells changed, 366 nets
   routed again, 9 antenna nets repaired, no router violation, 2,280 s on 8 threads.

``eco_shift`` (``flow/eco_shift.tcl``, ``flow/eco_drivers.tcl``)
   First the nets that ``eco_size`` left over a limit (6 drivers of ``_1`` cells at 0.30 to
   0.35 pF, sized up; none left to buffer). Then scan_shift hold on the extracted database with
   ``constraints/scan_shift.sdc``: every register data or scan input under 0.06 ns gets its own
   ``sg13g2_dlygate4sd3_1`` in front of it, and the check repeats. Round 1 found 349 pins and
   round 2 found 4 (353 cells); round 3 found none. The resizer's own hold repair had stopped
   here with RSZ-0064 in the trial of signoff-2, because a buffer that it put on a shared net
   unloaded the net's other branches and made their hold worse (-0.398 to -0.589 ns); one cell
   in front of each pin leaves the other loads as they were. One antenna net repaired, no router
   violation, 2,110 s on 8 threads.

Flow figures (the flow's extraction, slow and fast, from ``build/flow/*/timing.rpt`` and the
stages' own reports):

.. list-table::
   :header-rows: 1

   * - stage
     - func slow setup WNS / TNS (ns)
     - func fast hold (ns)
     - scan_shift hold, slow / fast (ns)
     - pins over the slew or capacitance limit, pads left out
   * - after the first ECO round (signoff-2)
     - -2.965 / -76.9
     - +0.046
     - -0.400 / -0.237
     - 161
   * - after ``eco_size``
     - +0.022 / 0
     - +0.046
     - -0.391 (both corners)
     - 6
   * - after ``eco_shift``
     - +0.024 / 0
     - +0.051
     - +0.176 / +0.051
     - 0

Sign-off results
----------------

From ``build/signoff/full3.log``::

   PASS  lock, design, size, structure, bench, placement, antenna, grid, crossings, coverage,
         equiv, macros, parasitics, corners, exceptions, clocks, constrained, sdc, power, gatesim,
         ir, rtl, mutants
   PASS  electrical   28 of 28 items passed
           note: 30 listed pad pins face the board: their load is held to their delay tables'
                 range, and their slew is not judged
   PASS  slack        63 of 63 items passed
   PASS  lvs          24 of 24 items passed
   OPEN  routing      5 of 6 items passed
           fail top_layer: 67 nets above Metal5: core_clk on TopMetal2 at 1420.000 2737.000 um, ...
                [open: 67 port nets are on TopMetal2 only at the bond pads of the pad ring ...]

Sign-off's worst paths equal the flow's: func slow setup +0.0239 ns (``reader_word[1]`` to
``u_slot_map.macro_address[3]``), func fast hold +0.0534 ns, scan_shift fast hold +0.0424 ns
(the flow read +0.051 ns). The worst path of each mode, corner and check is in
``runs/signoff-3-paths.txt``, copied by ``scripts/worst_paths.py``. The static drop at the virus
power is 6.08 mV on VDD and 7.46 mV on VSS (0.51% and 0.62% of 1.2 V, against 1.6%), read by
``flow/ir_map.py`` from sign-off's pin voltages. The mutation group caught 27 of 30 and 18 of 20
in control logic; mutants 0 and 106 were proved equivalent, and 12, 15, 21, 91 and 96 survived.

The DRC group, with every deck finished this time (5,898 s)::

   OPEN  drc          3 of 8 items passed
           fail rule/GFil.d: 1156 of '5.9. GFil.d : Min. GatPoly:filler space to Activ, GatPoly,
                Cont, pSD, nSD:block, SalBlock is 1.1 um' at (2805.78, 1412.10) ...
           fail rule/M2Fil.h: 6 of '... Metal2 and Metal2:filler coverage ratio ... 25.00' ...
           fail rule/M5Fil.h: 8 of '... Metal5 and Metal5:filler coverage ratio ... 25.00' ...
           fail rule/Slt.c.TM1: 2 of 'Max. TopMetal1 width without requiring a slit = 30.00'
                at (1448.68, 351.68), (2093.36, 2490.60)
           fail rule/Slt.c.TM2: 6 of 'Max. TopMetal2 width without requiring a slit = 30.00' ...
           note: not counted: 954 markers inside black boxes, where a bond pad meets its I/O cell

The front-end, well and back-end decks pass otherwise, and so do Activ and GatPoly density with
the redrawn fill. The pending row of signoff-2 (``tsi24:drc:*``) held every DRC item open, so
GFil.d and Slt.c showed as open rather than failed; the list now names each rule instead.

GFil.d: every marker lies along the seal ring's inner edge, where ``flow/fill.py`` drew GatPoly
fill up to the edge of the ring's Activ and pSD, 0.76 um away (1.1 um needed). The fill now keeps
2 um inside the ring (commit 31b0c15).

Slt.c: the eight supply feeds between the supply pads and the core ring are 31.36 to 70 um wide
on TopMetal1 or TopMetal2 and have no slit (30 um at most without one). ``flow/slits.py``
(commit 31b0c15) draws slits 2.8 um wide and 18 um long along each of them on the kit's slit
layers, 1 um inside the metal and 1 um off every TopVia1 and TopVia2 cut, in the GDS alone (the
database, its extraction and the IR analysis keep the whole feed, whose cross-section the slits
reduce by 7 to 9% where they stand). By the script's own estimate, two ends of the 70 um TopMetal2 feeds stay wider than 30 um:
1325 to 1395 um by 280 to 316 um and 280 to 316 um by 1247 to 1289 um, where the via arrays of the
supply pads leave no room for a slit.

Decks on the GDS of commit 31b0c15
----------------------------------

The same database, streamed again by ``make gds`` at commit 31b0c15 (fill 2 um inside the seal
ring, slits in the supply feeds), was checked by
``signoff run signoff/tsi24.toml -j 6 --only drc,lvs --out build/signoff/drc6`` in a copy of the
build folder:

.. list-table::
   :header-rows: 1

   * - item
     - signoff-3 (2d82266)
     - drc6 (31b0c15)
   * - LVS
     - 24 of 24 passed
     - 24 of 24 passed
   * - GFil.d
     - 1,156
     - 0
   * - Slt.c.TM1 / Slt.c.TM2
     - 2 / 6
     - 0 / 2 (the ends over the via arrays)
   * - Slt.i_TM1 / Slt.i_TM2
     - 0 / 0
     - 1 / 4
   * - M2Fil.h / M5Fil.h windows
     - 6 / 8
     - 6 / 8 (Metal2 23.24 to 24.55%, Metal5 22.15 to 24.77%)
   * - other rules (front end, wells, back end, extra rules)
     - pass
     - pass, except 72 markers of ``topmetal2_slit_Offgrid``

The slits brought a rule of their own: a plate of metal wider than 35 um that holds a slit must
have at least 6% of its area in slits (Slt.i). The plates are the five feeds of 42 and 70 um,
whose single or double row of slits, interrupted at the via arrays, gives 3.3 to 4.8% (the deck's
ratio of plate to slit area is 20.8 to 30.5, against at most 16.7). The feeds of 31.36 um are no
plate and pass. More rows per feed (strips of about 12 um in place of 27 um) would give 8 to 12%
by the same count. The slits' row offsets, taken from the feed width, also fell off the 5 nm
manufacturing grid on TopMetal2. Commit 62db4c3 snaps them to the grid and sets the rows at most
12 um apart: by the script's own count the five feeds then hold 8.4 to 12.6% of slit area, and
none of its 97 slits is off the grid (the same count found 18 of 42 off the grid in the GDS of
31b0c15). The decks have not yet read that version; a run on it was still going when this record
was written. Splitting the feeds in the grid into straps of at most 30 um, with gaps, would need
neither slits nor the via-array exception, and needs a new layout from the grid stage.

Own scripts on the same layout
------------------------------

``make scan-sim``: ``scan: pass, 24 chains shifted 470 cycles`` on ``build/flow/finish/tsi24.v``
(chains of 346 to 370 registers). ``make xprop-sim``: ``xprop: pass, no unknown output from
110 ns to 14250 ns`` on the synthesized netlist. tsi24 is one flat level, so sign-off's timing is
its flat timing.

Density: three attempts
-----------------------

Metal2 and Metal5 need 25% in every 800 um window. Signoff-2 left six Metal2 windows (23.2 to
24.5%) and eight Metal5 windows (22.2 to 24.8%) under it. Measured on the GDS of signoff-2, the
drawn Metal2 in the worst windows is 19.4 to 23.0% of the window and the kit's Metal2 fill adds
only 2.3 to 3.8%; drawn Metal5 is 10.0 to 14.6% and its fill 8.3 to 16.3%. The kit's fill places
5 x 2 um tiles on a fixed grid, and in the rows the routed wires leave no place for one.

#. Fill squares of 1 um in the gaps that the kit's fill leaves (signoff-2): +0.07 to 0.2% in
   the core. Missed.
#. Reserved stripes in the power grid, free of wires and filled in the GDS (signoff-2): 16% more
   wire and -10.27 ns at global route before repair. Dropped before routing.
#. More global-routing capacity on Metal2 and Metal5 (adjustments 0.5, 0.7, 0.4 and 0.0 on
   Metal2 to Metal5 from the routing stage on, against 0.65, 0.5, 0.15 and 0.15; a trial change
   on a copy of commit 2d82266 with its own build folder, not committed). It was now routed to
   the end and judged with ``scripts/density_probe.sh``, which draws the kit's seal ring and
   metal fill on the routed database as ``make gds`` does and measures the windows with
   ``scripts/window_density.py`` (on signoff-2's routed database it read the deck's worst
   windows to 0.1%):

   .. list-table::
      :header-rows: 1

      * - detail route
        - stock capacities (signoff-2)
        - attempt 3
      * - Metal2 / Metal5 wire (mm)
        - 1,058.5 / 1,068.4
        - 1,288.4 / 1,649.1
      * - total wire (mm), run time
        - 5,050.5, 4,046 s
        - 5,204.1, 5,047 s
      * - func slow setup WNS / TNS (ns)
        - -1.996 / -201.6
        - -3.221 / -382.5
      * - Metal2: worst window, windows under 25%
        - 23.21%, 6
        - 23.93%, 4
      * - Metal5: worst window, windows under 25%
        - 22.26%, 8
        - 23.44%, 10

   More routing on those layers displaces part of the kit's fill, so the worst windows rose by
   0.7 to 1.2% and others fell (Metal5 at 400,400 from over 25% to 23.76%), for 1.2 ns more
   setup to repair. Missed; the copy's ECO was stopped.

The target stays open in ``signoff/pending`` with the figures of this run. The three attempts
worked on the fill or the routing of a finished placement. What none of them changed is the
metal that the design draws on those layers by itself: a Metal5 strap pair in the core grid (the
grid now goes from the Metal1 rails straight to TopMetal1) would add a fixed share to every
window and would carry supply current as well, at the cost of a new grid and a full re-layout
from the power-grid stage; it has not been tried.

Mutation survivors
------------------

Five mutants survived the mutation group of ``full3``. The registers run was extended for one of
them, and the rerun ``signoff run signoff/tsi24.toml -j 4 --only lock,design,bench,mutants,coverage
--out build/signoff/mutants-s3`` gave the figures below. The other four change state that no port
shows, or shows it only in a case that no run builds.

.. list-table::
   :header-rows: 1

   * - mutant
     - place
     - ``full3``
     - ``mutants-s3``
   * - 12
     - ``rtl/clock_gate.sv:8``
     - survived
     - survived
   * - 15
     - ``rtl/sync_2ff.sv:12``
     - survived
     - survived
   * - 21
     - ``rtl/grp_align.sv:543``
     - survived
     - survived
   * - 91 (control)
     - ``rtl/slot_map.sv:73``
     - survived
     - caught by ``test=registers``
   * - 96 (control)
     - ``rtl/ing_pointer.sv:231``
     - survived
     - survived
   * - caught, all / control (bar 26 / 14)
     -
     - 27 of 30 / 18 of 20
     - 27 of 30 / 19 of 20

The bench and coverage groups passed in the same run, and ``make sim`` passed every run in 37.6 s
together. The bench was not run on the netlists (gatesim), so the new check has not been seen on
gates.

Mutant 91 (``rtl/slot_map.sv:73``, ``map_busy`` stuck at 0 in the swap condition) lets the maps
flip while a host access is in flight. The registers run now places a COMMAND write so that it is
decoded in the last core cycle before row 8 word 718, timed from ``egr_j0j1``. With MAP_SWAP alone
the swap must take that boundary. With MAP_WRITE, MAP_READ and MAP_SWAP together it must wait for
the next boundary, and MAP_DATA must return the word just written. The mutant swaps a frame early
and sends the read to the other map, so STATUS and MAP_DATA both fail.

Mutant 96 (``rtl/ing_pointer.sv:231``, bit 1 of ``ais_count`` inverted in the LOP and AIS branch)
counts consecutive all-ones pointer words as 0, 3, 2 in place of 0, 1, 2. Only the value 2 is
compared, and 3 steps to 2 as 1 does, so the third AIS word sets AIS in the same frame. Every
entry into LOP or AIS writes a count of 0, because the NORM branch only counts while the slot
stays in NORM. The count is read nowhere else, so the mutant is equivalent on every reachable
state, although the proof did not settle it in its time.

Mutant 15 (``rtl/sync_2ff.sv:12``, ``u_dsk_read.u_sync_pointer.stage`` never reset) changes the
synchronised write pointers only in the first core cycle after the datapath reset ends. The fill
sweep reads them in that cycle for slot 1 alone. That visit can set ``j1_old`` of slot 1 and
change the frame minimum of its path, and nothing else it feeds is read while the paths wait for
``ingress_ready``. The next J1 event of the slot clears ``j1_old``, and it must come before the
slot counts as fresh. The frame minimum is reset by the path's decision in every frame, and a
decision is only taken after three frames in RUN.

Mutant 21 (``rtl/grp_align.sv:543``, ``justify_decrement`` no longer cleared at ``frame_start``)
keeps a decrement flag set past the frame boundary. For a path in RUN the decision applied at the
same boundary rewrites the flag, and at a swap boundary it is rewritten at ``swap_done``, early in
row 0. The flag is read only for running paths and only in row 3 (H1/H2 bits, the H3 byte, the
pointer step, the counter pulse and the H3 read), and every entry into RUN clears it. A path
that is not running therefore carries the old flag without effect.

Mutant 12 (``rtl/clock_gate.sv:8``, ``test_mode`` stuck at 1 on SCE of the J1 clock gate of slot 0
in ``u_dsk_read``) loads ``j1_held[0]`` with the ingress J1 address in every core cycle. After a
reset, and until the first J1 capture, slot 0 has no fresh J1 and its age can only set
``j1_old``. In every frame the new address is also seen two core cycles before the capture. A
visit of slot 0 that falls in those two cycles carries the new J1 while the normal design carries
the previous one, and it changes an alignment only when the path of slot 0 is evaluated in that
sweep and the previous J1 is younger than the 384-byte skew limit. That needs a new pointer at
least 399 bytes earlier than the old one, and the sweep placed on those two cycles. No run builds
this case, and mutant 12 remains a survivor.
