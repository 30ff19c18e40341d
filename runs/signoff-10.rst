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
``--release`` do not go together). The DRC group ran 863 KLayout rules and density, the kit's extra rules among them since this
is no release run, and found no marker outside the kit's black boxes. The two faults of
signoff-9 are gone: ``grid`` passed 11 of 11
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

The rest of ``make signoff``
----------------------------

The rest of ``make signoff`` ran in the same build and every part passed (make's exit status 0;
``make signoff`` took 4,456 s after the GDS, so the whole run took 12,226 s):

.. code-block:: text

   antenna-probe: 0 gates over 200, 0 over 220
   scan: pass, 24 chains shifted 470 cycles
   xprop: IDCODE 25424001, CHIP_ID 5424
   xprop: pass, no unknown output from 110 ns to 14250 ns
   check_chains: lengths 358 to 370
   check_chains: 44 of 44 idle spare flops tied and off the chains
   check_chains: pass
   check_floorplan: utilization 53.86 % with spares, 53.30 % without
   check_floorplan: spare cells 21954 um2, 0.56 points of the core
   check_floorplan: 1 passed, 0 failed
   check_layers: pass, no signal or clock wire above Metal5
   check_clock_headroom: 2168 leaves under 1246 nets
   check_clock_headroom: pass
   check_version_ties: pass, version 2 from four kept ties in build/flow/finish/tsi24.odb
   gating-equiv: Of those cells 21679 are proven and 0 are unproven.
   gating-equiv: pass in 103 s
   spare cells 2024 of 62781 (3.22 %), 21954 um2 of 1067740 um2 (2.06 %), 132 clusters
   spare leakage at slow 0.0011 mW
   (spare report: least margin +0.043 ns in u_grp_align, no register uncovered)
   handoff read-back: every view read back, worst slack setup 0.231 hold 0.109 ns at slow,
     hold 0.056 ns at fast; GDS box (0.00 0.00) (2827.68 2827.44) as the die
   IR map: VDD worst drop 3.91 mV, VSS 3.70 mV
   metal trial: IDCODE bit 28: 1 loads moved from u_core.u_tap.u_version_bit_28.tie (sg13g2_tielo)
     to u_core.u_tap.u_version_bit_28.twin (sg13g2_tiehi); detailed route 4 violations, then 0;
     GDS streamed with seal ring and fill; PASS frozen 6 of 6 items passed

The metal-only trial streamed its GDS this time (metal-trial-1 was a hand run without it). The
VDD drop is 0.55 mV above release 1.2's (3.36 mV) since the VDD feeds now end 36.5 um into their
pads, clear of the slotted TopMetal2.

``make picture`` on this build's final DEF gives a file equal byte for byte to
``doc/images/tsi24_spares_signoff9.png``.
