place-1: minimum-size drivers on long nets
==========================================

The first placement of the full design (commit 9dd859c) missed ``core_clk`` setup by 7.7 ns at
the slow corner. The worst paths ran from ``reader_word[1]`` to ``u_grp_align.spacing[30]`` and
``justify_decrement[15]`` through 28 stages. The logic depth was not the cause: the paths were
long because ``repair_design`` had left minimum-size drivers on nets that cross the channel, and
each such driver took 0.5 to 1 ns.

Fix (commit 61136d9): after ``repair_design`` the placement script runs setup repair
(``repair_timing -setup -setup_margin 0.2``), which sized about 110 of those drivers up and added
about 60 buffers. The timing-driven placer's
buffering is left virtual because keeping it stopped OpenROAD with an assertion.

.. list-table::
   :header-rows: 1

   * - run
     - core_clk WNS (ns)
     - hold (ns)
     - utilization
   * - place-1
     - -7.7
     - -
     - -
   * - place-2
     - +0.118
     - -0.474
     - 53.43%

The worst remaining setup paths end at ``source_head`` and ``source_valid`` (from
``reader_word[2]``) and at ``path_changed`` (from ``u_slot_map.entry_head[4]``). They sit at the
repair margin and are the first to watch after routing. Hold misses are at SRAM input pins and
are repaired after the clock tree. Global routing of this placement (``make congestion``) had no
overflow, with 18.6% total usage and 31.7% on Metal2.
