signoff-9: first release 2.0 build and its sign-off run
=======================================================

``make gds FLOW_THREADS=8`` of commit 4f2fed2 (restarted once in ``eco_scan_in`` after the fix of
bb250a9), then ``make signoff FLOW_THREADS=8 THREADS=14 SIGNOFF_FLAGS=--record`` in the same
``build/``. This is a trial run, not a release, and its record row was not committed, because the
run found two faults of the spare stage that change the database.

Faults and fixes
----------------

``eco_scan_in`` stopped in its placement check:

.. code-block:: text

   [WARNING DPL-0005] Overlap check failed (1).
    u_core.threshold_path\[4\]$_DFFE_PN0P_ (sg13g2_sdfrbpq_1) overlaps u_core.positive_justification\[13\]$_DFF_PN0_ (sg13g2_sdfrbpq_2)
   [ERROR DPL-0033] detailed placement checks failed.

The stage locks every cell that it did not resize, and looked each name up with ``lsearch``,
which takes an escaped name such as ``positive_justification\[13\]`` as a glob pattern. The
resized flip-flop was therefore locked at its new, wider size over its neighbour. Commit bb250a9
matches names exactly, and the stage then passed. Four more look-ups of this kind in ``eco.tcl``,
``eco_fix.tcl``, ``eco_setup.tcl`` and ``eco_size.tcl`` only keep lists free of repeats; they
were left as they are, as in releases 1.0 to 1.2, and are listed in the README.

The sign-off run failed ``grid`` and could not run ``ir``:

.. code-block:: text

   fail pins: 3960 supply pins are on no net of their kind (global_connect ties cells that were
   added late): spare_131_tiehi/VDD, spare_131_tiehi/VSS, ...
   error run: the current of spare_131_tiehi, spare_131_tielo2, spare_131_tielo1 and 1977 more
   cannot be counted, since their supply pins are on no supply net

``flow/spares.tcl`` set the spare gates and ties dont_touch before its ``global_connect``, which
skips a dont_touch cell. Commit 346d066 connects the supplies first, and the floorplan check now
fails a spare on no supply net: it fails on this build's placement and passes on the fixed
stage's, whose cell placement is otherwise identical (the DEF's COMPONENTS equal). The supply pins
take no part in placement or routing, so the rest of this build stands for the fixed flow.

``parasitics`` failed at all three corners on one net:

.. code-block:: text

   fail slow_1p08V_125C: 1 of 60879 loaded nets have no or partial parasitics (unrouted or open?): spare_32_lo0

The wire is connected (the Via1 at the tie's pin lies inside the pin, the GDS shows one polygon,
and sign-off's routing group passed). The extraction orders each wire into a tree first, and at
the one point of the design where five shapes meet, ``spare_32_lo0``'s Metal2 junction above
``spare_32_nand2/A``, it left the tie's branch detached from the eight loads. The result follows
the order of the router's paths, not the geometry. Commit 8071415 rewrites such a wire in the
finish stage with two collinear segments through the point joined into one path; the shapes are
unchanged, and the sign-off command's own extraction script on the rewritten copy gives one tree
with the same total capacitance (0.00232688 pF). No other net of this build has more than four
shapes meeting at one point.

On a copy of the final database with the spares' supplies connected by a script, ``signoff run
--only grid,ir,lvs,parasitics`` passed ``grid`` (11 of 11) and failed ``parasitics`` on the same
net, as expected before the finish fix.

What passed
-----------

Every other group that finished passed: lock, design, size, placement, structure, antenna, bench,
crossings, macros, electrical (28), corners (15), slack (63 of 63 items, every mode and corner),
equiv, constrained (the tied spare flip-flops are not taken as unclocked registers), clocks,
sdc, exceptions, coverage, routing, power, gatesim (24), rtl, mutants and lvs (24 of 24). The
strict antenna probe on the final layout found no gate over 200; the probe inside the flow had
found two macro inputs of ``u_map1`` (255.8 and 204.7) before the diodes.

``SIGNOFF FAIL tsi24 (not signed off): 26 passed; failed: grid, ir, parasitics``, with DRC (3 of
3, 3,282 s) and LVS passed. Worst slacks in ns:

.. code-block:: text

   mode       setup/slow setup/typ setup/fast hold/slow hold/typ hold/fast
   func           +0.231    +2.072    +2.727    +0.109    +0.097    +0.056
   scan_shift     +7.142    +8.115    +8.671    +0.109    +0.097    +0.056
   mbist          +0.231    +2.072    +2.727    +0.109    +0.097    +0.056

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (release-4)
     - this build
   * - setup, slow
     - +0.249 ns
     - +0.231 ns (``datapath_reset_sync_n`` to ``source_valid[14]``)
   * - hold, slow / fast
     - +0.056 / +0.020 ns
     - +0.109 / +0.056 ns (``rst_n`` to ``u_reset_datapath.stage`` at fast)
   * - virus power
     - 72.84 mW
     - 73.84 mW
   * - clock network power
     - 10.18 mW
     - 10.34 mW
   * - cell area
     - 1.0431e6 um2
     - 1.0677e6 um2, with 21,954 um2 of spares
   * - wire length
     - 4.906e6 um
     - 5.174e6 um

The hold repair margins of 0.1 ns (functional) and 0.08 ns (shift) raised hold at slow from +0.056
to +0.109 ns. At fast the worst hold is the reset input's path to its synchronizer, +0.056 ns,
which the repair of the post-route stages leaves alone. The clock network takes 0.16 mW more for
the free load above each leaf.

``scripts/spare_report.tcl`` (the steps of ``make spare-report``, run by hand on this build's
final database with the sign-off run's slow parasitics) finds every register's slack above the cost
of a spare at its nearest cluster:

.. code-block:: text

   spare cells 2024 of 62781 (3.22 %), 21954 um2 of 1067740 um2 (2.06 %), 132 clusters
   spare leakage at slow 0.0011 mW
   unit             registers  least ns    far um margin ns uncovered
   u_core                1793     0.585       145     0.328         0
   u_dsk_read            1885     0.950       164     0.806         0
   u_grp_align           1267     0.372       130     0.043         0
   u_ing_pointer          948     9.356       147     9.109         0
   u_ptr_gen              937     0.712       186     0.387         0
   u_spi_regs            1098     0.874       139     0.576         0
   (ten smaller units, each with a margin of +0.449 ns or more)

The least margin, +0.043 ns, is in ``grp_align``, the fill accumulator's unit. The two endpoints
that the place stage's estimate left uncovered are covered with the routed slack.

The routed layout of this build, with the 132 spare clusters outlined in red (``flow/image.py``
on the final DEF), is ``doc/images/tsi24_spares_signoff9.png``.

Placement and global route of the same flow are in :doc:`spares-1`.
