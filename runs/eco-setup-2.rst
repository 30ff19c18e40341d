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
