signoff-10: whole run of release 2.0's flow with --record
=========================================================

A clean clone of commit b017c27, with ``build/`` linked to an empty folder and a copy of the
locked limits beside the checkout: ``make gds FLOW_THREADS=8 THREADS=8`` (20:38 to 22:47 UTC,
7,770 s), then ``make signoff FLOW_THREADS=8 THREADS=14 SIGNOFF_FLAGS=--record`` in the same
``build/``, which found the GDS built and ran the sign-off command from 22:48. This is the one whole
run with ``--record`` that renews the ``tsi24`` rows of ``runs/signoff.csv`` before the release
run; it is not the release.

Verdict
-------

.. code-block:: text

   SIGNOFF PASS tsi24: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Groups passed: lock, design, size, placement, structure, antenna, grid, bench, parasitics,
electrical, corners, slack, crossings, macros, equiv, clocks, constrained, sdc, exceptions,
coverage, routing, power, rtl, gatesim, ir, mutants, lvs, drc (3 of 3, 3,285 s) and goals.
``report.json`` has an empty ``not_run`` list (``release`` false, since ``--record`` and
``--release`` do not go together). The two faults of signoff-9 are gone: ``grid`` passed 11 of 11
with the spares' supplies connected (346d066), ``parasitics`` 3 of 3 with no partial net (8071415),
and ``ir`` ran and passed.

The layout is that of signoff-9 wherever the fixes did not reach: the same worst slacks to the
picosecond, the same two macro inputs over 200 in the flow's antenna probe (255.8 and 204.7 at
``u_map1``, each given a diode), and the same cell area and wire length.

Figures (``build/signoff/full/report.json``)
--------------------------------------------

.. code-block:: text

   mode       setup/slow setup/typ setup/fast hold/slow hold/typ hold/fast
   func           +0.231    +2.072    +2.727    +0.109    +0.097    +0.056
   scan_shift     +7.142    +8.115    +8.671    +0.109    +0.097    +0.056
   mbist          +0.231    +2.072    +2.727    +0.109    +0.097    +0.056

   virus power 73.84 mW: clock 10.34, sequential 14.89, combinational 8.72, macros 13.69, pads 26.19
   static IR 0.326 % (3.91 mV)
   cell area 1,067,740 um2, 62,781 placed cells, utilisation 56.72 % of the core (sign-off's count)
   wire 5,173,672 um, 485,602 vias, router violations 0, DRC violations 0
   mutants 86.7 % (26 of 30), control 95.0 % (19 of 20); lines 99.23 %, branches 95.01 %
   bench RTL runs 71.0 s together

The renewed ``tsi24`` rows of ``runs/signoff.csv`` are those that the command wrote; the
``tsi24-eco1`` rows of release 1.2 were left as the command left them, as history, since the
configuration that reads them is only at 9fcf34f.

The rest of ``make signoff`` (strict antenna probe, own scripts, hand-off views, metal-only trial)
ran after the sign-off run in the same build; its results are added below when it ends.
