handoff-1: the hand-off views read back by their tools
=======================================================

``make handoff`` now reads every view back after writing it, and stops when one cannot be read.
``flow/handoff_check.tcl`` runs in OpenROAD once per mode and corner: it links the netlist against
the cell, pad and macro Liberty of the corner, reads that corner's SPEF and the mode's SDC,
reports the worst slack, and in the ``func`` runs reads the abstract LEF beside the platform's
technology LEF and the timing model of the corner. ``flow/handoff_check.py`` reads the GDS in
KLayout. The lines of every run are gathered in ``build/handoff/readback.rpt``.

The read-back was first run with ``make -o build/handoff/tsi24.lef build/handoff/readback.rpt`` on
copies of the views that ``make handoff`` had written from the database of signoff-4 (layout of
commit 5e3fffe). After the fixes below, the whole target was run on a copy of that build's flow
folder, with ``make -o build/flow/finish/tsi24.odb -o build/flow/finish/tsi24.gds handoff
HANDOFF_SIGNOFF=build/signoff/full4 THREADS=2`` so that no stage of the layout ran again. It wrote
the views in 2.5 minutes and read them back in 2 minutes (six OpenROAD sessions, two at a time on
two threads each, and KLayout). Its SDC files, pad order, LEF and timing models are identical to
those of the first run after the fix.

Constraints of a mode written with those of the others
------------------------------------------------------

The first read-back passed every view but showed the scan_shift constraints timed with
``egr_clk``, which that mode does not define::

   sdc tsi24_scan_shift.sdc at slow: clocks core_clk egr_clk ing_clk tck; worst slack setup -17.444, hold 0.267 ns
   sdc tsi24_mbist.sdc at slow: clocks core_clk egr_clk ing_clk tck; worst slack setup 0.024, hold 0.267 ns

``flow/handoff.tcl`` had read the three SDC files one after the other in one session and written
each after reading it. The constraints of a session add up, so the scan_shift SDC also held the
functional clocks' delays and exceptions (1,022 lines, against 330 once written alone), and the
mbist SDC held those of both modes before it. The ``func`` SDC, read twice in that session, came
out with a constant on each of the 24 ``scan_out_mux`` outputs besides the one on the
``test_mode`` register, because the second read looked for the register behind a select pin that
the first read had already made constant.

``flow/handoff_sdc.tcl`` now writes each mode's SDC in its own session from the final database.
The three files were rewritten that way into the copies, and the read-back repeated:

.. list-table::
   :header-rows: 1

   * - check
     - SDC of one session
     - SDC of its own session
   * - scan_shift clocks
     - core_clk, egr_clk, ing_clk, tck
     - core_clk, ing_clk, tck
   * - scan_shift setup, slow (ns)
     - -17.444
     - +7.864
   * - scan_shift hold, slow and fast (ns)
     - +0.267, +0.053
     - +0.176, +0.042
   * - func and mbist setup, hold slow, hold fast (ns)
     - +0.024, +0.267, +0.053
     - +0.024, +0.267, +0.053

The new figures are those of signoff-4 in every mode. A negative slack now fails the read-back,
because the views come from a database whose timing was met.

Both corners in one session
---------------------------

A first version read both SPEF files into one session with two corners. Its fast hold in ``func``
was -3.848 ns on ``egr_j0j1``, ``egr_spe`` and ``egr_par``, where a session with the fast corner
alone gives +0.053 ns from the same views. The required time of 6.91 ns was the slow latency of
``egr_clk``, which is generated on its own output port. The read-back therefore runs one corner
per session, as ``flow/handoff.tcl`` already did for the timing models.

Results
-------

From ``build/handoff/readback.rpt``::

   netlist tsi24.v at slow: 185196 instances of 71 masters, 67 ports, linked (7 masters physical only: ...)
   spef tsi24_slow.spef: every net with a load annotated; 1027 floating outputs and 67 port nets without wire
   lef tsi24.lef on sg13g2_tech.lef: macro tsi24 2842.56 x 2842.56 um as the die, 67 signal pins as the netlist ports, supplies IOVDD IOVSS VDD VSS
   liberty tsi24_slow.lib: cell tsi24 with 71 pins (67 ports, 4 supplies), as the netlist; 2 reader warnings
   gds tsi24.gds: top cell tsi24, 387 cells, 57 layers drawn, bounding box (0.00 0.00) (2842.56 2842.56) as the die

OpenROAD finds 1,094 drivers without parasitics in each SPEF. 899 are the outputs of the clock
tree's dummy loads and 128 the unused port A data outputs of the deskew macros, none with a load,
and 67 are the port nets, which run inside the pad cells and bond pads. The read-back accepts
these and fails on any other net with a load and no parasitics. The two warnings of the timing
model are ``timing group from output port`` on ``egr_clk``. The 7 physical masters are the pad
fillers, the pad corner and the bond pad, which have no Liberty view.

Failure on a bad input
----------------------

Each check was seen to fail on a broken copy in a scratch folder:

.. list-table::
   :header-rows: 1

   * - copy
     - result
   * - slow SPEF cut at 35,000,000 bytes, inside a net (``make ... HANDOFF_DIR=build/bad_spef``)
     - ``FAIL spef slow: [ERROR STA-1670] build/bad_spef/tsi24_slow.spef line 1427245, syntax
       error`` in the three slow runs, and make stopped with error 2
   * - slow SPEF cut before a ``*D_NET`` line, so that it parses
     - ``FAIL spef slow: net egr_par_core driven by _091246_/Y is not annotated``
   * - LEF with ``BY`` taken out of its ``SIZE`` line (``HANDOFF_DIR=build/bad_lef``)
     - ``[ERROR ODB-0292] LEF data from build/bad_lef/tsi24.lef is discarded due to errors`` in
       both ``func`` runs, and make stopped with error 2
   * - GDS cut at 50,000,000 bytes
     - ``FAIL gds: Unexpected end-of-file (position=49999974, record number=4124025, cell=tsi24)``
       and a non-zero exit from KLayout

Not checked
-----------

The netlist with supplies (``tsi24_power.v``) is not read back, the DEF is read only for
its die area, and the virus activity and IR map are copied as they are. The timing models were
read and their pins checked, but no path was timed through them.
