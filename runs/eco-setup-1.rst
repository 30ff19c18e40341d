eco-setup-1: setup margin on the extracted loads
================================================

The routed database of signoff-4 met setup in func and mbist at the slow corner by 0.024 ns. Its
worst path (``u_core.reader_word[1]`` to ``u_core.u_slot_map.macro_address[3]``) ended in an
``o21ai_1`` that drove 77 fF of routed wire at a 1.18 ns edge, which also cost 0.59 ns of setup
time at the flop, after a chain of ``buf_1`` and ``buf_2`` fanout buffers. The recovery paths from
``datapath_reset_sync_n`` (0.173 ns) had the same shape: six ``buf_1`` in a row, each driving
0.15 to 0.28 pF at 1.0 to 1.7 ns.

Cause
-----

The first two ECO rounds sized cells on estimated wires and kept each cell's footprint
(``repair_timing -match_cell_footprint``), and in this library a ``buf_1`` and a ``buf_4`` have
different footprints. So every weak driver that detailed routing had given a long net stayed as
it was. Single-size gates (``o21ai_1``, ``nand4_1``, ``a221oi_1``) have no larger cell at all.

Fix
---

A fourth post-route stage, ``flow/eco_setup.tcl`` (``make eco``, between ``eco_shift`` and
``finish``), works on the extracted database of ``eco_shift``. It takes every path under 0.5 ns
in func at the slow corner, and every driver output on it slower than 0.40 ns. Such a driver is
sized up one step at a time across footprints, or, where its family has no larger cell, gets a
``buf_4`` beside it that takes over the net. Sizing keeps each net's route and extracted
parasitics, so the rounds are timed on them. A register input that fell under 0.05 ns of hold at
either corner would get its own delay cell, and none did. Only the changed cells move, and only
their nets are routed again.

From ``build/flow/eco_setup/eco_setup.log``::

   setup round 1: 176 slow driver outputs
   setup round 2: 63 slow driver outputs
   setup round 3: 25 slow driver outputs
   setup round 4: 20 slow driver outputs
   sized up 169 drivers, buffered 62 nets
   inserted 0 sg13g2_dlygate4sd3_1 cells for hold
   changed 231 cells, routed 465 nets again

The stage took 1,670 s at 8 threads. Detailed routing ended with no violation, and after one
round of antenna repair with no antenna violation.

A first run of the stage with a margin of 0.25 ns (60 slow outputs, 61 drivers sized up, 20 nets
buffered, 1,656 s) reached +0.228 ns. Its new worst path still held ``buf_1`` fanout buffers at
0.6 to 1.0 ns edges, just outside the margin, so the margin was widened to 0.5 ns, which covers
the whole class seen in the first table below.

Results
-------

The class, counted in the flow's extraction of each database (func, slow corner; a scratch script
that walks the paths as the stage does):

.. list-table::
   :header-rows: 1

   * - paths under
     - eco_shift: endpoints / driver outputs over 0.40 ns
     - first run, margin 0.25 ns
     - eco_setup, margin 0.5 ns
   * - 0.10 ns
     - 1 / 2
     - 0 / 0
     - 0 / 0
   * - 0.25 ns
     - 21 / 60 (23 ``buf_1``, 6 ``buf_2``, 6 ``nor2_1``, 5 ``nand4_1``)
     - 1 / 5 (4 ``buf_1``, 1 ``nor4_1``)
     - 0 / 0
   * - 0.50 ns
     - 175 / 176 (64 ``buf_1``, 16 ``buf_2``, 16 ``nand4_1``)
     - 51 / 61 (27 ``buf_1``, 9 ``buf_2``, 5 ``nor4_1``)
     - 3 / 0

Stage timing (``build/flow/*/timing.rpt``, extracted, propagated clocks):

.. list-table::
   :header-rows: 1

   * - mode and corner
     - eco_shift
     - first run
     - eco_setup
   * - func and mbist, slow: setup / hold
     - +0.024 / +0.267
     - +0.228 / +0.267
     - +0.467 / +0.256
   * - func and mbist, fast: hold
     - +0.051
     - +0.052
     - +0.061
   * - scan_shift, slow: setup / hold
     - +7.864 / +0.176
     - +7.864 / +0.181
     - +7.864 / +0.182
   * - scan_shift, fast: hold
     - +0.051
     - +0.052
     - +0.060

The old worst path now has +1.041 ns: the ``o21ai_1`` drives a ``buf_4`` at a 0.15 ns edge, and
the flop's setup time is 0.36 ns. The recovery paths from ``datapath_reset_sync_n`` have +2.683 ns.
The worst setup endpoint is now the ``path delay`` group's ``ing_data[4]`` into the pointer
synchroniser of ``dsk_read`` (+0.467 ns, a ``set_max_delay`` crossing that no stage changed), and
the worst ``core_clk`` path has +0.521 ns (``u_grp_align.eval_done_path[1]`` to
``u_grp_align.state[42]``), with no driver output slower than 0.40 ns on any path under 0.5 ns.

The sign-off figures of this layout are in runs/signoff-5.rst.
