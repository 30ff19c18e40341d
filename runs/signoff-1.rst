signoff-1: first routed database and whole sign-off run
=======================================================

The layout came from the RTL of commit ac1cc5a and the flow of commit 40ace78 (clock trees by
``flow/cts.tcl``, global and detailed routing, fill, GDS with seal ring and metal fill), with the
scan chains of the first stitch. The sign-off run started at commit a342276, so its RTL checks
(coverage, mutants, bench) read the RTL of commit 7770714. The run was
``signoff run signoff/tsi24.toml -j 8 --out build/signoff/full``. The DRC decks
had not finished when this record was written, so the run has no verdict. Every item below that
failed stands in ``signoff/pending``.

Flow figures, with the flow's own extraction:

.. list-table::
   :header-rows: 1

   * - stage
     - mode
     - slow setup WNS / TNS (ns)
     - slow hold (ns)
     - fast setup (ns)
     - fast hold (ns)
   * - after the tree
     - func, mbist
     - -9.225 / -155 (ingress pads to chain heads, see cts-1); core_clk +0.121
     - +0.086
     - -6.014
     - +0.050
   * - after the tree
     - scan_shift
     - +7.932
     - +0.060
     - +8.949
     - +0.031
   * - after routing
     - func, mbist
     - -1.464 / -9.86
     - +0.036
     - +2.631
     - -0.159
   * - after routing
     - scan_shift
     - +8.012
     - -0.219
     - +8.979
     - -0.181

Global routing had no overflow, and the router's checker ended with no violation. Detailed routing
took 2,742 s on 8 threads.

Sign-off results (``build/signoff/full.log``)::

   PASS  structure    6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  crossings    20 of 20 items passed
   PASS  equiv        6 of 6 items passed
   FAIL  electrical   7 of 28 items passed
   FAIL  slack        50 of 63 items passed
           fail setup/func/slow_1p08V_125C: -2.4124 ns (at least 0), u_core.u_slot_map.entry_head[2]$_DFFE_PN0N_/Q to u_core.path_changed[12]$_DFFE_PN0P_/D; 443 of 17791 endpoints miss
   FAIL  constrained  24 of 26 items passed
   FAIL  clocks       30 of 33 items passed
   FAIL  gatesim      18 of 22 items passed
   PASS  power        5 of 5 items passed
   FAIL  routing      4 of 6 items passed
           fail shorts: 1 shorts: VDD to VSS on TopMetal1 at 1468.360 391.360 um
   PASS  ir           2 of 2 items passed
   FAIL  lvs          23 of 24 items passed

Static IR from the ``+test=virus`` activity, fed from the four core supply pads of each rail
(``build/signoff/full/ir``)::

   VDD  Worstcase IR drop: 6.08e-03 V   Percentage drop  : 0.51 %
   VSS  Worstcase IR drop: 5.39e-03 V   Percentage drop  : 0.45 %

Causes and what followed:

- Setup after extraction is 0.95 ns worse than the flow's own figure. The failing paths are long
  routed nets with weak drivers (``entry_head`` to ``path_changed`` in the slot map's swap
  compare). A post-route ECO (``flow/eco.tcl``: sizing and buffering in an incremental global
  route, then detailed route) took setup from -1.464 to +0.281 ns on global-route parasitics,
  with hold at -0.627 ns there. It is not yet judged by sign-off.
- Hold at the fast corner and on the egress outputs was repaired before routing only.
- Ten clock pins read 294 ps of slew because the tree builder tied flops to an upper tree net
  530 um away, and two roots drove 16 buffers. ``flow/cts.tcl`` now buffers far flops and splits
  nets over fanout 8 (commits f5f460e, 259e56c); on the current stitch no clock pin is over
  150 ps at the tree stage. That tree is not routed yet.
- The crossing check found the ingress pads' paths to the ``core_clk`` chain heads without a
  bound, because the constraints had a false path there. They now carry a bound of one ingress
  period (commit 218e1d0).
- The gate simulations of ``+test=alignment`` and ``+test=absence`` and the RTL comparison fail
  because the netlist predates the RTL fixes of a9f0f90 and later. The layout is to be rebuilt.
- One VDD-VSS short on TopMetal1 in the grid near the south core edge shows in routing and LVS.

The mutation check of this run read the bench of commit 7770714 and caught 22 of 30 mutants
(the bar is 26). New checks in the bench (commits 9ad00b4 and 9f49e58: pointer words with two
inverted I or D bits, decrement counters, the MBIST run time) caught three more survivors, and a
separate run (``--only lock,design,bench,mutants``) then caught 26 of 30, and 15 of 20 in control
logic. The run was stopped during the DRC decks, after the lines above.

Not checked in this run: the scan shift simulation on this netlist (two chains of the first stitch
are broken by reset synchroniser flops; the current stitch leaves them out and shifts clean on the
stitched netlist), and the four-state simulation on the final netlist (it passes on the
synthesized netlist).
