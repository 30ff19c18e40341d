cts-5: the clock-gated design judged at the clock tree stage
============================================================

cts-5 is the first build of release 1.1: the clock-gated RTL (af3c468) through synthesis,
placement and the clock tree stage, with the flow's own sized trees (``flow/cts.tcl`` and
``flow/clock_tree.tcl`` at a79cdd7). Placement has no clock buffers and ideal clocks, so the
change is judged here, before global routing, against the same stage of release 1.0 (the clean
build of 7e87d8c in release-1). Both databases were measured by ``make stage-power`` with the same
activity source (a gate-level run of the database's own netlist under the locked bench, virus
window 1,000,516 to 1,500,513 ns), the typical corner, ``func`` and the placement estimate.
Every pin of both databases was annotated from the simulation.

Two faults stopped the first attempt and were fixed in the flow:

* Timing-driven global placement stopped in OpenSTA's required-time search
  (``RequiredCmp::requiredsSave``, an out-of-range index, also with the gates' timing arcs
  disabled). Placement is now driven by wirelength, and the repair after the tree takes the
  timing (6ae3e40).
* The tree builder looped on gates whose registers lie more than 800 um apart, because clusters
  stayed bounded by the last span and never reduced to one buffer. It grew past 25 GB before it
  was stopped. Past the listed spans clusters are now bounded by count alone (a79cdd7).

Power
-----

Virus power in mW, typical corner, placement estimate, gate-level activity (stage-power-1 for
release 1.0)::

   group            internal  switching    leakage      total
   sequential         13.787      1.022      0.006     14.815
   combinational       1.647      5.423      0.006      7.076
   clock               4.661      5.194      0.001      9.855
   macro              13.566      0.000      0.003     13.569
   pad                 6.251     19.976      0.000     26.227
   total              39.911     31.614      0.016     71.540

.. list-table::
   :header-rows: 1

   * - group
     - release 1.0 (7e87d8c)
     - release 1.1 (a79cdd7)
   * - clock
     - 43.34
     - 9.86
   * - sequential
     - 33.63
     - 14.82
   * - combinational
     - 7.58
     - 7.08
   * - macro
     - 13.57
     - 13.57
   * - pad
     - 26.23
     - 26.23
   * - total
     - 124.34
     - 71.54

Clock and sequential power fall from 76.97 to 24.67 mW. The clock share falls because most of the
tree below the gates stops, and because the branch and leaf buffers are ``sg13g2_buf_2`` and
``sg13g2_buf_4`` instead of ``sg13g2_buf_16``. The sequential share falls because 6,032 of the
8,800 flip-flops of the database see a clock edge only when their bank loads. The final figure is
sign-off's, on the routed and extracted database. In stage-power-1 the same estimate read 1.2%
below sign-off on release 1.0's final database.

Gates, tree and cells
---------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - clock gates, flip-flops on a gated clock
     - 25, 280
     - 307, 6,032
   * - clock buffers (core_clk, ing_clk, tck)
     - 2,113 (2,036 ``buf_16``)
     - 3,431, 1,082, 12 (24 ``buf_16``, 76 ``buf_8``, 447 ``buf_4``, 3,978 ``buf_2``)
   * - cells at the end of the stage, fill left out
     - 60,928
     - 59,684
   * - design area less the macros
     - 1,002,202 (cts-4's measure)
     - 1,023,465

The tree report at typ (``make clock-report``) gives the late arrival of each register group::

   clock core_clk
     ungated flops  2254  levels 14 to 23  arrival min 2.406 mean 2.531 max 2.676 spread 0.270 ns
     gated flops    4393  levels 15 to 24  arrival min 2.399 mean 2.529 max 2.681 spread 0.282 ns
   clock ing_clk
     ungated flops   441  levels  6 to 11  arrival min 1.465 mean 1.544 max 1.614 spread 0.148 ns
     gated flops    1639  levels  7 to 12  arrival min 1.401 mean 1.477 max 1.603 spread 0.202 ns

``build/flow/cts/gates.rpt`` lists each gate's clock arrival against its registers' at the slow
corner. Over the 307 gates the gate's clock leads its earliest register by 0.32 to 2.06 ns (the
largest lead belongs to gates with a tree of their own below them), and the gated registers' mean
arrival lies within -0.060 to +0.069 ns of the 32 nearest ungated registers of the same clock.
The gate's lead is the time that its enable path loses, and the timing below includes it.

Timing
------

After the stage's repair, in the flow's session at the slow corner with propagated clocks, scan
flip-flops, the gates, 5% derates and the uncertainties::

   worst slack max 0.093
   worst slack min 0.042
   tns max 0.000

The stage report (``build/flow/cts/timing.rpt``) reads -0.234 ns in ``func`` at slow, on three
paths from ``ing_data`` pads into the scan data pins of the first flip-flops of chains, which the
repair leaves to the shift session. That is within 5% of the 9.645 ns period (0.48 ns). Hold at
fast reads -0.014 ns in ``func`` before routing. Release 1.0's stage ended at +0.113 ns of setup
after repair (cts-4).

Not checked here: routing, extraction, the post-route ECO and sign-off, the ``mbist`` and
``scan_shift`` power, and glitches (the activity comes from a zero-delay simulation). The clock
and sequential shares are on the same footing as release 1.0's, so the build went on to routing.
