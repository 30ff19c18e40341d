Runs
====

Each row is one run of the flow on the full design. Slack is the worst setup (WNS) and hold at
the slow corner in ``func`` unless the row says otherwise, in ns. Area is standard-cell area
without macros. A dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cell area (um2)
   * - synth-1
     - c4449c4
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 834,000 (45,258 logic cells)
   * - place-1
     - 9dd859c
     - placement
     - -7.7
     - -
     - -
     - -
     - -
     - -
   * - place-2
     - 61136d9
     - placement
     - +0.118
     - 0
     - -0.474
     - 0 (global route, 9373475)
     - -
     - 930,613
   * - cts-1
     - 40ace78
     - global route
     - -9.225
     - -155.2
     - -0.006
     - 0
     - -
     - -
   * - cts-2
     - 8702e63
     - global route (constraints only)
     - +0.090
     - 0
     - -
     - 0
     - -
     - -

   * - route-1
     - 40ace78 (RTL ac1cc5a)
     - detailed route, GDS
     - -1.464 (flow), -2.412 (sign-off)
     - -9.86 (flow), -150 (sign-off)
     - -0.159 (fast)
     - 0
     - 0 (router); decks not finished
     - -
   * - place-3
     - faab824
     - placement
     - +0.095
     - 0
     - -0.475
     - -
     - -
     - - (46,795 logic cells)
   * - cts-3
     - 249f749
     - clock tree and repair; global route started
     - +0.122 after the tree; -1.194 at global route before repair
     - 0 after the tree; -130.5 at global route before repair
     - -0.025 after the tree; -0.269 at global route before repair
     - 0
     - -
     - -

cts-3 is the current RTL with the reworked tree (``flow/cts.tcl`` of f5f460e and 259e56c), built
with ``make route-global``. The egress outputs kept +0.055 ns of hold and ``scan_shift`` +7.918 ns
of setup after the tree. Repair at global route was still running at the end of the session.

Records: :doc:`synth-1`, :doc:`place-1`, :doc:`cts-1`, :doc:`signoff-1`.
