check-layers-1: signal layers of the final database
===================================================

The locked limits set no ``top_layer`` bound, because the chip's ports are its bond pads on
TopMetal2. The specification still keeps signal and clock wiring on Metal1 to Metal5, so the
project's own layer check (``scripts/check_layers.tcl``, ``make check-layers``) now holds it.
It decodes the routed wire of every net whose signal type is not POWER or GROUND, and reads any
special wires of those nets. It fails on every point, segment, patch or via on TopVia1,
TopMetal1, TopVia2 or TopMetal2 outside the pad cells and bond pads, and it fails when the
database cannot be read or holds no routed signal net.

Final database
--------------

The final database that signoff-4 was run on (layout of commit 5e3fffe) was copied into this
build folder and checked with ``make -o build/flow/finish/tsi24.odb check-layers``, which keeps
make from rebuilding it. The check took 56 s on one thread::

   check_layers: 61379 signal and clock nets, 61184 routed, 456011 segments, 119827 patches, by layer Via1 214766, Metal2 342399, Via2 213458, Metal3 178810, Via3 43866, Metal4 40496, Via4 18276, Metal5 14133, highest layer Metal5, 0 shapes above Metal5 inside pad cells
   check_layers: pass, no signal or clock wire above Metal5

The 195 signal nets without a wire are the 67 port nets, each of which joins a bond pad to its
pad cell with no routed wire, and the 128 unloaded ``A_DOUT`` outputs of the four deskew macros.
Metal1 carries no segment, only the pin points where the router starts a path, so the wiring lies
on Metal2 to Metal5.

Bad copies
----------

A throwaway OpenROAD script, kept out of the repository, appended one path to the wire of signal
net ``net35151`` at a Metal5 point of it: TopVia1 up, a 20 um TopMetal1 segment, and TopVia1
down. It wrote the result as a copy, which was then checked with
``CHECK_ODB=build/flow/finish/tsi24_topmetal1.odb make -o build/flow/finish/tsi24.odb check-layers``::

   check_layers: FAIL net net35151 via on TopVia1 at (2283.920, 1370.460)
   check_layers: FAIL net net35151 segment on TopMetal1 from (2283.920, 1370.460) to (2303.920, 1370.460)
   check_layers: FAIL net net35151 via on TopVia1 at (2303.920, 1370.460)
   make: *** [flow/backend.mk:138: check-layers] Error 1

Four more inputs were run directly with ``openroad`` and ``CHECK_ODB``. A special wire on
TopMetal2 in the core, added to the same net, failed. The same shape drawn inside the pad cell
``u_pad_core_clk`` passed and was counted as one shape inside the pad cells. A missing file and
the placed database, which has no routed wire, both failed.

.. list-table::
   :header-rows: 1

   * - input
     - highest layer
     - result
   * - final database
     - Metal5
     - pass, exit 0
   * - TopMetal1 segment with two TopVia1 vias
     - TopMetal1
     - 3 shapes fail, exit 1
   * - TopMetal2 special wire in the core
     - TopMetal2
     - 1 shape fails, exit 1
   * - TopMetal2 special wire inside a pad cell
     - TopMetal2
     - pass, 1 shape inside the pad cells
   * - missing file
     - -
     - ``cannot read``, exit 1
   * - placed database
     - -
     - ``holds no routed signal or clock net``, exit 1

Floorplan check
---------------

The floorplan check compared the flow's top signal layer with the ``top_layer`` of the locked
limits. With that key gone it stopped with ``can't read "locked_top": no such variable`` on the
placed database, so CI's floorplan check could not pass. It now compares the setting with Metal5.
Its loop over routed wires was dropped too, because it called ``getShapes``, which this OpenROAD's
``dbWire`` lacks, and it never ran on the placed database it is given. On the placed database the
check passes (``check_floorplan: 1 passed, 0 failed``, utilization 53.28%), and with the setting
changed to TopMetal1 in the working tree it failed with ``flow routes signals up to TopMetal1, not
Metal5``.

Not checked
-----------

The check was not run inside ``make signoff``, which rebuilds the whole level. A segment is
taken as inside a pad cell by its end point alone, and a patch by the point it is attached to.
No database with a junction, short or virtual wire in its wire encoding was at hand, since the
router writes every wire as plain paths, so those opcodes were only read, never seen in a run.
