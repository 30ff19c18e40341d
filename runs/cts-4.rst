cts-4: a clock tree sized to its loads
======================================

Release 1.0 built its clock trees with TritonCTS below the hand-made ``core_clk`` trunk. Every
branch and leaf buffer was ``sg13g2_buf_16``: 2,036 of them, with 77 ``sg13g2_buf_8`` and 899
dummy loads that the tool adds to even out sibling loads. The binary H-tree put a buffer at every
branch point and every 200 um, so a ``core_clk`` register sat 16 or 17 buffers from the pad, and
a register behind one of the 25 clock gates 19 to 21. The last buffer of such a path
(``clkbuf_leaf_235_core_clk_tap``) drove six registers and 30 fF.

Fix (commits fbb4002 and 3e75907): ``flow/cts.tcl`` builds the trees itself, with the procedures
in ``flow/clock_tree.tcl``, for ``core_clk`` below its trunk and for ``ing_clk`` and ``tck`` from
their pads.

- Registers are clustered by eight at most, level by level, with a buffer at each cluster's middle
  and clusters up to 120, 300, 600 and 800 um across. Above the clusters a stem and equal branches
  carry the clock at most 600 um a stage.
- Each buffer is the smallest of ``sg13g2_buf_2``, ``_4``, ``_8`` and ``_16`` whose estimated load
  (pins and wire) gives at most 150 ps of output slew at the slow corner (42, 84, 168 and 336 fF).
  A driver whose worst load pin still reads over 150 ps there, from the wire's own resistance, is
  sized up one step.
- Clock gates are found by their master, ``sg13g2_slgcp_1``. Each is placed at the middle of its
  registers. It drives them itself where eight at most and 20 fF of load allow, and otherwise a
  small tree of its own that ends in one buffer beside it. The gate then counts as many stages as
  that tree, so its registers end as far from the root as the ungated ones. Macro clock pins hang
  one level above the leaves, as before.
- Branches whose latest register is early of the clock's latest register by 120 ps or more at the
  slow corner get ``sg13g2_buf_2`` stages at their own pin, from the top down, in two rounds.
- ``build/flow/cts/gates.rpt`` lists every gate with its registers' arrivals and the mean of the 32
  ungated registers of its clock nearest to them.

In the session the tree is built, ``estimate_parasitics -placement`` left the new nets and the nets
of resized pins without wire parasitics, and the first sizing chose ``sg13g2_buf_2`` nearly
everywhere. Each clock net is now estimated on its own (``est::estimate_parasitic_net``) before
its load is read. The setup and TNS figures before repair are equal in the session and in a fresh
one on the saved tree.

With the new tree, ``repair_timing -hold`` and the one delay cell of ``flow/egress_hold.tcl`` left
``egr_j0j1`` at -0.019 ns at the fast corner. That script now adds up to three delay cells before
an egress pad until it has the 50 ps margin (commit f8a2271).

How it was run
--------------

Release 1.0's placed and stitched databases (``build/flow/place`` and ``build/flow/stitch`` of the
release build) were copied into the build folder, and the stage's commands from
``flow/backend.mk`` were run on them at commit 3e75907, with ``FLOW_THREADS=4``::

   FLOW_CTS_SOURCE=stitch openroad -threads 4 flow/cts.tcl && openroad -threads 4 flow/shift_hold.tcl \
     && openroad -threads 4 flow/egress_hold.tcl

then ``flow/stage_timing.tcl`` in ``func`` at the slow and fast corners, and
``scripts/clock_report.tcl`` (``make clock-report``) at typ, slow and fast, on the new database
and on release 1.0's own ``cts`` database. Both are judged the same way: placement parasitics,
propagated clocks, the ``func`` constraints. Power is ``report_power`` at the typical corner with
the default activity and no activity file. Clock nets toggle every cycle there as in any workload,
so the clock network's figure compares trees; register and logic power are not the virus's.
Release 1.0's figure, 43.4 mW, is close to the 43.9 mW that sign-off found at virus activity.

The stage took 321 s at 4 threads on a machine that other jobs shared (load average 4 to 14);
release 1.0's took 255 s at 8 threads. The tree itself, with its reports, takes about 80 s.

Results
-------

Arrivals are late ones at the ``core_clk`` register clock pins, from the clock's edge at the pad.
Levels count buffers and gates from the pad, the five trunk buffers included.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - cts-4
   * - clock network power, typ (internal, switching)
     - 43.36 mW (29.18, 14.18)
     - 12.26 mW (4.04, 8.21)
   * - register power, typ
     - 62.58 mW
     - 62.04 mW
   * - clock buffers, all clocks: buf_16, buf_8, buf_4, buf_2
     - 2,036, 77, 0, 0
     - 8, 47, 454, 1,365 (259 of them delay stages)
   * - dummy loads
     - 899
     - 0
   * - levels, ungated and gated registers
     - 16 to 17, 19 to 21
     - 13 to 19, 14 to 17
   * - arrival spread of ungated registers, typ / slow / fast
     - 0.631 / 0.722 / 0.569 ns
     - 0.132 / 0.136 / 0.124 ns
   * - mean and latest arrival, slow
     - 2.774, 3.148 ns
     - 2.907, 2.967 ns
   * - mean and latest arrival, fast
     - 1.469, 1.779 ns
     - 1.342, 1.390 ns
   * - gated registers, mean arrival against ungated, typ
     - 2.408 against 1.941 ns
     - 1.904 against 1.921 ns
   * - ``ing_clk`` register spread, typ
     - 0.612 ns
     - 0.126 ns
   * - ``report_clock_skew -setup``, ``core_clk``, typ
     - 1.148 ns
     - 0.910 ns
   * - worst clock-pin slew, typ, all clocks: registers, macros
     - 61, 93 ps
     - 102, 91 ps
   * - ``func`` setup at slow after the stage's repair
     - +0.113 ns
     - +0.001 ns
   * - ``func`` hold at fast after the stage's repair
     - +0.050 ns
     - +0.053 ns
   * - hold buffers of the stage (``func``, shift, egress)
     - 1,665 (307, 1,298, 60)
     - 993 (224, 718, 51)
   * - core cells at the end of the stage (56,127 before it)
     - 60,922
     - 59,104

The worst skew that ``report_clock_skew`` reads is between a register and a clock gate's pin, which
is early by design in both trees. The gates report, at the slow corner::

   gate                                          flops   gate    min   mean    max within   near offset
   u_core.u_dsk_read.g_j1\[0\].u_j1_gate.u_gate      9  2.272  2.861  2.901  2.935     85  2.881 +0.020
   u_core.u_slot_map.u_read_data_gate.u_gate        64  2.133  2.900  2.919  2.944     83  2.939 -0.019

Every gate's registers lie within 0.053 ns of the ungated registers near them (-0.019 to +0.053),
and every gate's own clock pin is 0.57 to 0.83 ns ahead of its registers. All 25 gates drive trees
of their own (the j1 gates nine registers, the read data gate 64), so the direct case was not
exercised. The register of release 1.0's worst fast setup path,
``u_spi_regs.u_sync_pins.stage[1]``, now sits behind the trunk, two branch stages, six cluster
levels and two delay stages, and its leaf is an ``sg13g2_buf_2`` with eight registers.

Setup repair after the tree stopped 5 endpoints short of its 0.1 ns margin (RSZ-0062), at
``u_grp_align.state[21]`` from ``reader_word[2]``::

   final |  0 |  69 |  21 |  0 |  14 |  +0.0% |  0.009 |  0.0 |  0.0 |  5 | u_core.u_grp_align.state\[21\]$_DFFE_PN0P_/D

Release 1.0 reached +0.102 on the neighbouring ``state[20]``. The launch and capture registers
arrive within 30 ps of each other, and the 5% derates on their 2.7 ns of clock path cost 0.19 ns
after 0.087 ns of CRPR. A
run of the same tree before the slew step (commit f8a2271) ended at +0.111. The path is the
accumulator loop that the specification names as a known risk, and routing and the post-route
stages repair setup again.

Not run or not checked
----------------------

- Global and detailed routing, extraction, the post-route ECO stages and sign-off were not run on
  this tree, so clock-pin slew, skew and power after routing, and the virus-activity power, are
  not known.
- Only ``func`` was timed after the stage; ``scan_shift`` and ``mbist`` were not. The shift
  session's own report reads +0.004 ns of hold after repair (release 1.0: +0.024 ns).
- The gated netlist of release 1.1 does not exist yet. Only the 25 gates of release 1.0 ran
  through the gate code; a gate that drives another gate is not handled.
- ``make`` was not run from a clean checkout. The stage's commands were run by hand on copied
  databases, so CI and the stage's input stamps were not exercised.
