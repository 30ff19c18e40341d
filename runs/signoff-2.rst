signoff-2: layout of the frozen RTL, post-route ECO and second whole sign-off run
================================================================================

The layout was rebuilt with ``make gds`` from the RTL of commit f8a6ab8 (frozen) and the flow of
commit c415f49: the power grid with the new pad feeds, scan stitching, the reworked clock tree,
global and detailed routing, the post-route ECO (``flow/eco_egress.tcl``, ``flow/eco.tcl``,
``flow/eco_fix.tcl``), fill, seal ring and GDS. The sign-off run was
``signoff run signoff/tsi24.toml -j 8 --out build/signoff/full`` on that layout, with the
pending list of signoff-1 still in place.

Extraction
----------

The flow's extraction had read -1.464 ns on the first routed database where sign-off read
-2.412 ns. Two causes were found. The platform's RC file sets every via to a tenth of the cut
resistance in the technology LEF and leaves that value in the database, and the flow read one
nominal extraction for both corners, where sign-off scales the nominal capacitance by 1.12 at the
slow corner and 0.88 at the fast one. With the LEF's cut resistances (``load_rc`` in
``flow/backend.tcl``) and ``adjust_rc`` by those factors, the first database read -2.412 ns and
-150.05 ns TNS, exactly sign-off's figures. The flow's figures below use that extraction, and
sign-off's setup figure on this layout again equals the flow's to the picosecond.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - stage
     - func slow setup WNS / TNS (ns)
     - func fast hold (ns)
     - scan_shift hold, slow / fast (ns)
     - notes
   * - after the tree
     - +0.125 / 0
     - -0.029 (both corners loaded)
     - +0.024
     - egress outputs +0.053 at fast
   * - global route, before and after repair
     - -0.643 / -, then -0.013 / -0.013
     - -0.257, then +0.045
     - -
     - no overflow
   * - detailed route
     - -1.996 / -201.6
     - -0.242
     - -0.389 / -0.232
     - one short, VSS to a signal net on Metal5 over ``u_dsk3``'s pin edge; 4,046 s on 8 threads
   * - after the ECO
     - -2.965 / -76.9
     - +0.046
     - -0.400 / -0.237
     - no router violation, no antenna net

The ECO counted 40 delay cells for 27 egress outputs at the fast corner alone, inserted 105
buffers for slew and capacitance, resized 115 cells for setup and added 144 hold buffers. Its
incremental route left the same short on Metal5: the macro grid places a Metal5 stripe over the
band of signal pins along each deskew macro's pin edge, and one net into ``A_DIN[1]`` and
``A_DIN[11]`` of ``u_dsk3`` had no other way in. ``flow/eco_fix.tcl`` removes the ten stripes that
lie within 10 um of a macro signal pin (the supply pins are fed by the others, and both supplies
stayed connected), routes that net again, and repairs the last two antenna nets.

Sign-off results (``build/signoff/full.log``)::

   PASS  structure, size, bench, placement, coverage, grid, macros, crossings,
         parasitics, corners, equiv, exceptions, sdc, power, ir
   FAIL  electrical   16 of 29 items passed
           fail slew/func/slow_1p08V_125C: 83 pins over; worst _175138_/B1 3.805 ns (at most 2.5)
           fail capacitance/func/slow_1p08V_125C: 78 pins over; worst fanout38568/X 403.9 fF (at most 300)
   FAIL  slack        58 of 67 items passed
           fail setup/func/slow_1p08V_125C: -2.9645 ns (at least 0), u_core.reader_word[1]$_DFFE_PN0P_/Q
                to u_core.u_slot_map.macro_address[3]$_DFF_PN0_/D; 74 of 18404 endpoints miss, by 76.91 ns in all
           fail hold/scan_shift/slow_1p08V_125C: -0.40029 ns (at least 0), u_core.j1_address[101]$_DFFE_PN0P_/Q
                to u_core.u_dsk_read.g_j1[11].held[2]$_DFF_PN0_/D; 81 of 18398 endpoints miss
   FAIL  routing      5 of 7 items passed
           fail top_layer: 67 nets above Metal5 (the port nets at the kit's bond pads)
   PASS  ir           VDD 0.51%, VSS 0.62% (at most 1.6%)

Every item of signoff-1's pending list that now passes failed as a stale row (antenna, fanout,
functional and egress hold, constrained crossings, clock slew, routing shorts, the four gate
simulations); those rows were then taken out.

LVS failed::

   FAIL  lvs          22 of 24 items passed
           fail devices: 34749 devices or device layers are drawn outside the netlist's cells: sg13_lv_nmos ...
           fail shorts: 6333 shorts: VDD [_091244_/VDD (609.84, 1725.57)] with VSS [_091244_/VSS ...]
                with the inside of FILLER_94_620 ...

The cause is the first version of ``flow/fill.py``. It left every cell whose name holds "fill" out
of its keep-out, meaning to skip the kit's metal fill cells, and so skipped the rows' filler cells
too, and it drew its GatPoly bars across its Activ squares, which forms transistors. The fill now
keeps 2 um off every cell, filler cells included, splits the free area into 40 um tiles for
Activ (11 in 20) and GatPoly (9 in 20), and keeps GatPoly 1.1 um off the Activ fill. On this
layout that gives 6.2% Activ and 5.3% GatPoly of the die, against the 5.8% and 4.5% that the
first run lacked. LVS has not yet read it.

DRC, as far as it had run when this record was written: the back-end deck found only the Pad.fR
markers of the kit's bond pads against its I/O cells, which sign-off notes and does not count, so
the TopVia2 and TopMetal2 spacing of signoff-1 is gone. The density deck passed Activ and GatPoly
(with the first fill, not the redrawn one) and still found six 800 um windows of Metal2 (23.2 to 24.5%) and eight of Metal5 (22.2 to 24.8%)
under 25%. The front-end and well decks had not finished; they read the GDS whose first fill lay
over the filler cells.

The worst path of each mode, corner and check is in ``runs/signoff-2-paths.txt``, copied by
``scripts/worst_paths.py``.

Causes and next steps
---------------------

The setup miss comes from the ECO itself. Its repair sized the buffers that it inserted on
estimated wires, so some of them (``fanout38546``, ``fanout38536``, both ``sg13g2_buf_1``) drive
0.27 to 0.36 pF of routed wire with 1.7 to 1.8 ns slew. A second round on the extracted loads,
which upsizes the drivers of every net over the slew or capacitance limit and only resizes for
setup (``flow/eco_size.tcl``), was run on a copy of this database. It upsized 43 of 71 such
drivers, resized 59 cells and routed 128 nets again with no router violation:

.. list-table::
   :header-rows: 1

   * - flow figure on the copy
     - before
     - after
   * - func slow setup WNS / TNS (ns)
     - -2.965 / -76.9
     - +0.080 / 0
   * - func fast hold (ns)
     - +0.046
     - +0.046
   * - scan_shift slow hold (ns)
     - -0.400
     - -0.398
   * - slow slew or capacitance violators outside the pads
     - 161 pins
     - 95 pins

The remaining violators are mostly gates with no larger size (``_175136_``, 3.54 ns). The round
is part of ``make gds`` from commit add8e10 and has not been judged by sign-off.

The scan_shift hold misses are paths from ``j1_address`` (``ing_clk``) into the J1 registers
behind their clock gates (``core_clk``). The ECO repaired shift hold with the functional
constraints and a case on the scan enable, under which the two clocks are unrelated, so these paths
were not timed. A trial repair with ``constraints/scan_shift.sdc`` in a session of its own, on the copy
after the sizing round, found 402 hold endpoints, inserted one buffer and stopped with RSZ-0064
("Unable to repair all hold checks within margin"), reading -0.589 ns afterwards on estimated
parasitics for the new net. It was stopped and not committed; the cause is not yet found.

Density: see the two attempts below.

Density attempts
----------------

Signoff-1's density check found Activ at 29.2% of the die (35% needed), GatPoly at 10.5% (15%),
and six 800 um windows of Metal2 at 23.4 to 24.7% and nine of Metal5 at 21.7 to 24.8% (25%).
``flow/fill.py`` now adds Activ and GatPoly fill outside the cell outlines (see the LVS result
above for its first version). For Metal2 and Metal5:

#. A second pass of 1 um fill squares into the gaps that the kit's fill leaves. On 200 um tiles of
   the first GDS it added 0.07 to 0.2% in the core and 2.3% at most at the core's edge, because
   the rows carry sparse routing everywhere, with no gap wide enough for a square. Dropped.
#. Reserved stripes, free of wires (and of cells under Metal2), filled with bars in the GDS. On a
   copy of the flow with a trial change to ``flow/pdn.tcl`` (not committed) this cost 16% more wire (7.47 against 6.41 mm) and -10.27 ns setup before
   repair at global route (against -0.643), and -7.67 ns after it. Dropped.
#. Global routing with more capacity on Metal2 and Metal5 (adjustments 0.5, 0.7, 0.4 and 0.0 on
   Metal2 to Metal5, against 0.65, 0.5, 0.15 and 0.15, a trial change on a copy of the flow, not
   committed), from the same tree. Demand rose from 134,600
   to 174,078 on Metal2 (+29%) and from 150,395 to 235,733 on Metal5 (+57%), with no overflow and
   -0.068 ns setup and -0.046 ns hold after repair at global route (against -0.013 and +0.045).
   Its detailed routing was stopped to keep the machine for this sign-off run, so it is not yet
   known whether the windows pass.

Not known at the time of this record: the front-end and well decks, and the run's verdict.
