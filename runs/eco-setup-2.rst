eco-setup-2: slow edges on paths with more slack
================================================

release-5 (:doc:`release-5`) ended at +0.017 ns of setup at slow, against +0.231 ns in
signoff-10, on ``u_ptr_gen.c_head[2]`` to ``d_state_candidate[30]``. Its stage timing gives
+0.041 ns after ``eco_setup`` and +0.017 ns after ``eco_scan_in`` (the flow's stage timing
runs after ``eco_setup``, ``eco_scan_in`` and ``eco_antenna`` only).

Cause
-----

Read on release-5's databases (build of d22f6bd, kept after that run) with OpenSTA and the
stages' own SPEF at slow:

- The last gates of the path, ``_61748_`` (``sg13g2_a221oi_1``) and ``_61749_`` (``sg13g2_nor2_1``),
  stand 370 um apart from placement on, in every stage (the same locations in ``route_detail``,
  ``eco``, ``eco_size``, ``eco_shift``, ``eco_setup`` and ``eco_scan_in``).
- At the start of ``eco_setup`` (``eco_shift``'s database) the path had +0.627 ns, with 93 fF on
  the a221oi's net and a 1.86 ns edge at its output. The stage judged only paths under 0.5 ns, so
  this driver was not among its 257 slow outputs.
- The stage rerouted 691 nets around its 342 changed cells. In its SPEF the same net has 61 fF
  of coupling against 22 fF before (ground 58 against 68 fF, 119 against 90 fF in all); the
  a221oi's edge became 2.41 ns, and the path ended at +0.041 ns.

The a221oi gained 0.41 ns for 29 fF and the nor2 behind it 0.15 ns (about 19 ps for each fF),
so the coupling of a long net to whatever is routed beside it later decides the path.

Change (commit f1791d0)
-----------------------

``eco_setup`` now also sizes up, or buffers where the family has no larger cell, each driver whose
edge is slower than 1.0 ns on a path under 1.0 ns (``long_edge``, ``long_margin``), beside the
drivers slower than 0.4 ns on paths under 0.5 ns as before.

Trial
-----

The stage alone, with the changed script, on release-5's ``eco_shift`` database and SPEF
(``FLOW_BUILD`` pointed at a folder whose ``eco_shift`` links to that build's), 8 threads; then
``flow/stage_timing.tcl`` on its result in ``func`` and ``scan_shift`` at slow and fast. ``mbist``
was not timed in the trial.

.. list-table::
   :header-rows: 1

   * - figure
     - release-5's ``eco_setup``
     - trial
   * - endpoints under 0.5 ns at the start (under 1.0 ns)
     - 432
     - 432 (1,045)
   * - slow driver outputs in round 1
     - 257
     - 318
   * - drivers sized up, nets buffered
     - 240, 104
     - 278, 141
   * - cells changed, nets routed again
     - 342, 691
     - 417, 866
   * - detailed route violations at the end
     - 0
     - 0
   * - ``check_antennas`` at the end of the stage
     - 0 nets
     - 1 net (``_33069_``; the later stages repair what that check finds)
   * - func setup at slow
     - +0.041 ns (``d_state_candidate[30]``)
     - +0.148 ns (``read_address[102]/SCD``, the functional crossing bound); ``core_clk`` +0.175 ns
   * - func hold at slow, at fast
     - +0.093, +0.052 ns
     - +0.100, +0.059 ns
   * - scan_shift setup at slow
     - +7.144 ns
     - +7.142 ns

The trial shows the change on the database where the miss was found; the whole build of
f1791d0 is the run that judges it.

First build of f1791d0
----------------------

Two clean clones of f1791d0, in folders of different names, each with ``build/`` linked to an
empty folder, ran ``make signoff FLOW_THREADS=8 THREADS=7`` side by side (one with
``--record``, one with ``--release``). Both were stopped in ``eco_scan_in``, once the faults below
were found; a stop meant for one of them ended both, since they shared a process group.

Repeat
~~~~~~

Every stage database the two builds wrote, from ``synth`` through ``eco_setup``
(``floorplan``, ``pdn``, ``scan``, ``gpl``, ``place``, ``stitch``, ``cts``, ``cts_tree``,
``cts_repair``, ``cts_shift``, ``route_global``, ``route_detail``, ``eco``, ``eco_size``,
``eco_shift``, ``eco_setup``), was equal byte for byte (``cmp``), and so was the place stage's
DEF; each stage's slow SPEF was equal but for its ``*DATE`` line. The stages after
``eco_setup`` did not run in both.

Setup after ``eco_setup``
~~~~~~~~~~~~~~~~~~~~~~~~~

Timed alone at slow on the stage's SPEF, ``func``: -0.031 ns at ``u_grp_align.hold_armed[12]``.
The same endpoint had -1.450 ns at the stage's start (``eco_shift``): this build's ``eco`` stage
left -2.626 ns where release-5's left -0.459 ns. The pass buffered the path's ``_82234_``
(a21oi_2 on 277 fF, 1.79 ns edge) but its own timing still gave that driver 1.792 ns in
``class_after.rpt``, so the later rounds kept the same path for the endpoint; the path that
remained runs through ``_82229_`` (nand4_1 on 128 fF, 2.28 ns edge), which no round saw.

Second pass: the same script with ``ECO_SETUP_PASS=2`` (commit 834d4c2) on this build's
``eco_setup`` database and SPEF, 8 threads, then ``flow/stage_timing.tcl`` in all three modes at
both corners:

.. list-table::
   :header-rows: 1

   * - figure
     - after ``eco_setup``
     - after ``eco_setup_2`` (trial)
   * - endpoints under 0.5 ns at the pass's start (under 1.0 ns)
     - 379 (1,069)
     - 67 (317)
   * - slow driver outputs in round 1
     - 295
     - 20
   * - drivers sized up, nets buffered, cells changed, nets routed again
     - 232, 163, 394, 797
     - 19, 6, 25, 55
   * - func and mbist setup at slow
     - -0.031 ns
     - +0.206 ns (``read_address[102]/SCD``, the functional crossing bound); ``core_clk`` +0.270 ns
   * - scan_shift setup at slow
     - not timed
     - +7.098 ns
   * - hold at slow; scan_shift hold at fast
     - +0.086 ns; not timed
     - +0.082 ns; +0.053 ns
   * - func hold at fast
     - -0.379 ns (``egr_data[7]``)
     - -0.379 ns (``egr_data[7]``), the egress fault below
   * - detailed route violations, antenna nets at the end
     - 0, 1
     - 0, 1

Egress hold
~~~~~~~~~~~

``eco_egress`` had put its limit of six delay cells in front of every egress pad and left each
output 0.27 to 0.52 ns short at fast (its ``egress.txt``); release-5 needed one to five. Timed at
fast, ``egr_clk_core``'s clock arrives at 2.015 ns against 1.415 ns in release-5: the tree branch
from ``core_clk_tree_7_0`` to ``core_clk_balance_0`` has 2.41 kOhm from driver to pin in the SPEF
against 0.98 kOhm (the net 0.715 against 0.509 pF), and the buffer's stage took 0.773 against
0.198 ns. Of the cells read on that branch (``core_clk_trunk_4``, ``core_clk_tree_7_0``,
``core_clk_balance_0`` and ``_1``, ``core_clk_tree_6_2``, the loads of ``core_clk_tree_7_0``),
all stand where they stood in release-5 but ``core_clk_balance_0`` and ``_1``, which moved by one
row and by 1.9 um between ``cts_repair`` and ``route_global``. The branch is
routed like any signal net, so its resistance follows the routing.

Change (commit 834d4c2): ``eco_egress`` may insert up to 24 cells, not 6. The outputs' setup has
about 6.9 ns to spare at slow. Run alone on this build's ``route_detail`` database and fast SPEF
(18 s), it asked for 11 to 14 cells an output and left each at +0.084 ns or more against its
margin of 0.08 ns.

The clock branch's resistance is left as it routes; no routing rule for the tree's nets was tried.

Build of 941c024 to the last ECO stage
--------------------------------------

The first build's folder (clean clone of f1791d0) was brought to 941c024 with ``git pull`` and
``make gds FLOW_THREADS=8`` went on in it: the stamps rebuilt from ``eco`` on (``eco_egress``
changed), so ``synth`` to ``route_detail`` are the clean build's. This is a resumed build, not a
whole run, and no sign-off run was made on it in this session. The flow's own stage timing
(``flow/stage_timing.tcl``, one mode and one corner a run, the stage's extracted SPEF):

.. list-table::
   :header-rows: 1

   * - stage
     - func setup at slow
     - func hold at slow
     - func hold at fast
     - scan_shift setup at slow
     - scan_shift hold at fast
   * - ``eco_setup``
     - +0.062
     - +0.066
     - +0.052
     - +7.111
     - +0.051
   * - ``eco_setup_2``
     - +0.207
     - +0.066
     - +0.052
     - +7.111
     - +0.051
   * - ``eco_scan_in``
     - +0.207
     - +0.066
     - +0.052
     - +7.111
     - +0.051
   * - ``eco_antenna``
     - +0.207
     - +0.066
     - +0.052
     - +7.111
     - +0.051

The least setup slack after the last stage is ``read_address[102]/SCD`` against the functional
crossing bound; ``core_clk``'s is +0.461 ns (``u_grp_align.state[30]``). ``mbist`` equals ``func``
in every figure. Stage figures:

- ``eco_egress`` asked for 11 to 14 cells an output (8, 12, 6 and 1 outputs), as in the trial.
- ``eco`` took 2,013 s (release-5: 1,167 s), ``eco_size`` 777 s, ``eco_shift`` 602 s, ``eco_setup``
  684 s, ``eco_setup_2`` 297 s, ``eco_scan_in`` 366 s, ``eco_antenna`` 286 s.
- ``eco_setup``: 265 slow outputs in round 1, 215 sized, 145 buffered, 359 cells changed;
  ``eco_setup_2``: 34 in round 1, 24 sized, 15 buffered, one hold cell, 40 cells changed.
- The flow's strict antenna probe found 4 macro inputs over 200 (worst 255.8), and
  ``eco_antenna`` put a diode at each.

Against release-5's stage figures after ``eco_antenna`` (+0.017 ns setup at slow, +0.093 ns
hold at slow, +0.051 ns at fast; its sign-off run read +0.017, +0.093 and +0.041 ns), setup has
0.19 ns more, hold at slow 0.027 ns less and hold at fast about the same. How close the sign-off
command's figures come to these is for the whole run with ``--record`` to show.

Sign-off timing on that build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After ``make gds`` ended in that folder (die box check passed), ``signoff run
signoff/tsi24.toml -j 14 --only timing --out build/signoff/timing-trial`` took 130 s and printed
``SIGNOFF PARTIAL tsi24 (not signed off): 8 passed`` (electrical, corners, slack, constrained,
clocks, sdc, exceptions and the rest of the timing group; every other group not run). Its figures
line:

.. code-block:: text

   figures: period_ns=9.645 setup_slack_ns=0.20723 hold_slack_ns=0.02089 timed_endpoints=74284
   exceptions=49 excepted_endpoints=3522 max_delays_ns=48.935 multicycles=3

Setup equals the flow's stage figure. Hold at fast is +0.021 ns on
``u_ptr_gen.offset[2]`` to ``path_pointer[232]/D`` in every mode, where the flow's stage timing
read +0.052 ns; hold at slow is +0.066 ns and at typical +0.071 ns. So the hold margin at fast is
thinner than in release-5 (+0.041 ns) and signoff-10 (+0.056 ns), and the flow's view of hold at
fast reads 0.03 ns high on this build. Not run on it: DRC, LVS, IR, power, the record and every
own script.
