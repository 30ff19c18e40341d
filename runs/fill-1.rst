fill-1: Metal2 and Metal5 fill at the filler rules' spacing
==========================================================

This is the fourth attempt at the Metal2 and Metal5 density minimum (M2Fil.h and M5Fil.h, 25% of
drawn metal and fill in every 800 um window). Signoff-4 left six Metal2 windows at 23.24 to 24.55%
and eight Metal5 windows at 22.15 to 24.77%. The first three attempts are in :doc:`signoff-3`.

Cause
-----

The kit's metal fill places 1 um squares and 3.5 um squares on a fixed grid, 1.5 um apart on
Metal2 and 2 um apart on Metal5. That distance is a default of the script. The filler rules
(Metal(n):filler, section 5.18 of the layout rules) ask for shapes 1 to 5 um wide, 0.42 um from
each other and from drawn metal. Between routed wires a tile on the kit's grid seldom fits, so in
the worst windows the kit's fill added only 2.3 to 3.8% on Metal2 over 19.4 to 23.0% of drawn
metal, and 8.3 to 16.3% on Metal5 over 10.0 to 14.6%.

Fix
---

``flow/metal_fill.py`` now runs after the kit's fill in ``make gds``. The kit's fill still draws
Metal1, Metal3, Metal4, TopMetal1 and TopMetal2, and its Metal2 and Metal5 fill is removed and
drawn again, so that these two layers carry one pattern whose density the script sets. The die
is cut into 144 tiles, filled in parallel. In each tile the free area is the area inside the seal
ring less drawn metal and pins grown by 0.425 um, the kit's exclusion layers (nofill,
NoMetFiller, slits, TRANS grown by 1 um) and, on Metal2 only, the SRAM macros. It is filled in
passes, each in what the last one left, with the pattern placed anew in every gap:

#. squares in open areas, Metal2 3.5 um at a 5 um pitch and Metal5 2.5 um at 4.3 um, so close
   that no bar fits between them,
#. bars 1 um wide and 5, 3, 2 and then 1 um long along the preferred direction (vertical on
   Metal2, horizontal on Metal5), 0.42 um apart.

Shapes that fall off the 5 nm grid along the seal ring's 45 degree corners are snapped to it,
which is why the gaps between passes and to metal are drawn at 0.425 um. The open-area squares
are sparser on Metal5 because a trial with the Metal2 squares on both layers read 58.19% of Metal5
over the chip, against a 60% maximum.

Results
-------

The layout is the current routed database (``build/flow/finish/tsi24.odb``, the signoff-4
placement and routing). ``scripts/density_probe.sh`` drew its GDS as ``make gds`` now does (DEF,
stream, seal ring, Activ and GatPoly fill, the kit's metal fill, ``flow/metal_fill.py`` with 4
processes) and measured it with ``scripts/window_density.py``, which now also reads the deck's
windows along the upper and right edges, the highest window and the density over the chip::

   Metal2 chip 43.51% lowest 32.34@1600,800 32.45@1600,1200 33.41@1600,1600 34.26@400,800 34.53@400,1200 35.11@400,1600 highest 49.87@0,0
   Metal5 chip 50.91% lowest 40.19@400,1600 40.24@1600,1600 40.51@1600,800 40.84@1600,1200 41.01@400,400 41.10@1200,800 highest 58.19@2000,2000

The same probe read the GDS with the kit's fill (``build/flow/finish/tsi24.gds`` of the same
layout) as the deck had read signoff-4, Metal2 23.24% at 400,800 and Metal5 22.15% at 1600,1600.

.. list-table::
   :header-rows: 1

   * - figure
     - kit's fill
     - own Metal2 and Metal5 fill
   * - Metal2: worst window, windows under 25%
     - 23.24% at 400,800, 6
     - 32.34% at 1600,800, 0
   * - Metal2: highest window (75% at most)
     - 42.07% at 0,0
     - 49.87% at 0,0
   * - Metal2 over the chip (35% to 60%)
     - 35.44%
     - 43.51%
   * - Metal5: worst window, windows under 25%
     - 22.15% at 1600,1600, 8
     - 40.19% at 400,1600, 0
   * - Metal5: highest window (75% at most)
     - 53.25% at 2000,2000
     - 58.19% at 2000,2000
   * - Metal5 over the chip (35% to 60%)
     - 42.09%
     - 50.91%
   * - Metal2 / Metal5 fill shapes
     - 191,624 / 167,678
     - 294,074 / 336,013
   * - GDS size
     - 126,067,174 bytes
     - 131,371,566 bytes

The six Metal2 windows that failed are now the six lowest, at 32.3 to 35.1%. ``flow/metal_fill.py``
took 87 s with 4 processes (``metal_fill.log``)::

       6 s removed the kit's Metal2 and Metal5 fill (4 cells)
      69 s filled 144 tiles
   metal2: fill 2.141 mm2 in 294074 shapes, 26.5% of the die
   metal5: fill 1.800 mm2 in 336013 shapes, 22.3% of the die
      87 s written

The kit's metal fill ahead of it took 6 minutes in the build that made the input layout and 11
minutes in the probe, on a machine shared with a routing job.

The kit's deck was then run on the probe's GDS with ``klayout -b -r`` and 4 threads, one part
after the other:

.. list-table::
   :header-rows: 1

   * - deck part
     - rules
     - markers
     - run time
   * - ``density.drc`` (whole GDS): AFil, GFil, M1 to M5 and TopMetal density, MFil.h and MFil.k
       of every metal, LBE, Slt.i
     - all
     - none
     - 940 s
   * - ``ihp-sg13g2.drc``, tables ``metalnfiller offgrid angle``, on the GDS with only Metal2,
       Metal5, their pins and fill, TRANS and the seal ring layers
     - 413, MFil.c and MFil.a2 of Metal2 and Metal5 among them
     - none
     - 1,081 s
   * - ``sg13g2_maximal.drc`` on the same reduced GDS, for MFil.a1, MFil.b and MFil.d
     - all
     - M2Fil.b 49, M5Fil.b 1, Slt.c.M2 83, Slt.c.M5 83
     - 813 s

The deck's rules that read the Metal2 or Metal5 filler layers are those of ``density.drc``, the
5.18 table, the offgrid and angle tables and the filler rules of the extra deck. Every other rule
reads only layers that this step leaves as they were, which is why the last two parts ran on the
reduced GDS. The Slt.c markers are the 70 um Metal2 and Metal5 plates of the 83 bond pads
(``Slt.c.M2 polygon: (1385,2699;1385,2772;1455,2772;1455,2699)``), drawn metal that the fill does
not change.

The MFil.b markers were pairs of fill arrays closer than 0.42 um, for example two Metal2 bars
at x = 569.41 to 570.41 and 570.73 to 571.73 um near y = 1110 um. The fill places its pattern
anew in every separate gap, and where two gaps meet, two arrays with different origins can come
closer than the rule. The script now checks the spacing of each tile's fill and drops the later
array of every such pair. On the same input that removed 67 Metal2 and 6 Metal5 shapes, and the
fill area stayed at 2.141 and 1.800 mm2 (``metal_fill.log`` of the rerun, 82 s)::

   metal2: fill 2.141 mm2 in 294007 shapes, 26.5% of the die
   metal5: fill 1.800 mm2 in 336007 shapes, 22.3% of the die

The extra-rules deck was run again on the reduced GDS of the rerun's output (817 s). It found
166 markers, the 83 Slt.c.M2 and 83 Slt.c.M5 markers of the bond pads, and none for M2Fil.a1,
M2Fil.b, M2Fil.d, M5Fil.a1, M5Fil.b or M5Fil.d.

Not run
-------

The density deck, the main deck's tables and the probe ran on the fill before that change, and
were not run again after it. The fill area moved by less than 0.001 mm2 on either layer, which
is under 0.16% of one window, so the worst Metal2 window stays above 32%. The whole sign-off DRC and LVS were not run on the new GDS. LVS joins filler to its metal layer,
and the fill stays 0.425 um from drawn metal and from every via, as the kit's fill did, so it
should extract as floating metal as before. The timing with the fill's capacitance was not
checked, because the flow's and sign-off's extraction read the routed database, which holds no
fill (see the specification, section Fill). The fill is drawn from whatever the routed database
holds, so a later change to the routing needs the probe and the deck parts above again.
