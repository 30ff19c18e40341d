eco1-1: trials of ECO 1 on release 1.1's database
==================================================

ECO 1 (release 1.2) was tried on two databases of release 1.1: that of release-3, and that of a
clean build of commit 1b4c1c5 at 8 threads made for this work (``make gds``, 5,958 s; its sign-off
run, with the same configuration as release-3, printed ``SIGNOFF PASS tsi24: 30 passed`` with
setup +0.249 ns, hold +0.022 ns and 72.785 mW, and its record group passed 19 of 19). The trials
on the second database went through ``make eco1-gds`` and a whole sign-off run of
``signoff/tsi24_eco1.toml``; those on release-3's ran the stages by hand. This record gives what
each trial showed and the fix that followed. The run that was recorded is eco1-2.

Netlist difference
------------------

Synthesis is flat, and ABC maps the whole netlist at once, so a change in one module moves the
mapping elsewhere. With the IDCODE alone changed, 161 endpoints differed in structure, in a lane
of ``ing_pointer`` far from the TAP. With the first form of the NDF change, 4,467 endpoints
differed. Structure alone therefore cannot tell which registers changed.

- A first proof with Yosys's ``equiv_simple``, one endpoint at a time, gave wrong answers while
  internal wire names of both cones matched each other by name, and after that fix it ran for 33
  minutes on 4,467 endpoints without ending.
- ``eco/netlist_diff.py`` now simulates both cones on 4,096 random words over the leaves (registers,
  ports and macro outputs matched by name) and proves every pair that agrees with ABC's ``cec``,
  splitting a failing set until each failure stands alone. On the first form of the change, 4,177
  endpoints were proved equal in 6 s and 290 changed.
- Internal nets of a changed cone are matched to start nets by structure, then by function (equal
  random words, proved in one ``cec`` call, a refused match banned and the copy made again). This
  cut the gates to copy from 1,359 to 716 on that form.
- The final form of the RTL lets the pointer follow an NDF in LOP as release 1.1 did, since the
  pointer of a slot in LOP is never read. Only 26 endpoints change (``slot_lop`` of the 24 slots,
  ``data_shift[28]`` and ``[29]`` of the TAP), 72 registers are added and 209 gates copied.
- The check was seen to fail on a bad input: with one ``nand2`` of the patched netlist turned into
  a ``nor2`` (``_44840_``, in lane 1 of ``ing_pointer``), 173 endpoints came out changed against
  26, so the tool refused the proof for every endpoint that the wrong gate feeds.

Netlist and repair step
-----------------------

- ``repair_design`` stopped with RSZ-3006 when start cells were dont_touch and it tried to buffer
  ahead of one of them. Start cells are now free and every net that a start cell drives is
  dont_touch; the step stops (FLW-113) if a start cell was resized or removed. A start net that
  feeds two or more ECO inputs feeds them through one ECO buffer (49 in the final form).
- Start nets that the first rule left free for fanout also took the diode-carrying nets of release
  1.1, which OpenROAD counts as loads: ``repair_design`` split 16 of them in the core and the
  post-route setup fell to -2.076 ns. Only nets that the ECO touched are left free now.
- The ECO's net names equalled its buffers' instance names, which the SPEF reader then confused
  (STA-1652). Nets now take the suffix ``_net``.
- Seven groups of eight new flops needed more chains than the bank's six ``ing_clk`` chains. Each
  group now goes ahead of the nearest bank flop in the chain that has taken the fewest so far, with
  an ECO buffer at the head of the group.

Trial sign-off on release-3's database (first RTL form, timing and logic groups only)
-------------------------------------------------------------------------------------

Equivalence with the patched synthesis and the structure check passed, and frozen failed only on
the removed start cells, which ``eco/frozen_except.py`` now writes into the configuration. Timing
showed three faults:

- slew 2.62 ns at ``eco1_g60/A2`` (limit 2.5), an ECO ``nand4`` placed 440 um from its load by the
  first placement of new cells (the mean of up to 12 neighbours, four rounds). The placement is
  now 30 rounds of a weighted mean (a net of n pins weighs 1/(n-1)), with start cells fixed.
- clock slew 188 ps at 16 new flops (limit 150 at typical): groups of eight had been cut from a
  list sorted by row. Groups are now halved along their longer side, and each leaf and middle
  buffer is placed at the centre of what it drives.
- hold -0.029 ns at slow on a start scan path, ``capture_data[2]`` to ``history[113]/SCD``, which
  the ECO's clock buffers had delayed; ``eco1_fix.tcl`` may repair only ECO-driven nets. A last
  round now repairs hold misses anywhere with a margin of 0.02 ns, under the ECO's prefix.

First ``make eco1-gds`` and sign-off on the clean build (final RTL form)
-------------------------------------------------------------------------

The strict antenna probe on the ECO's layout before fill found 7 gates over 200 (worst 642.3 at the
input of the scan buffer ``eco1_scan_5``); ``eco1_antenna`` read the escaped instance names
wrongly (Tcl list parsing drops backslashes) and stopped, and reads its fields by hand now. After
the fix it put 7 diodes, and the probe on the final GDS found no gate over 200. The sign-off run
of ``signoff/tsi24_eco1.toml`` (``--record``, stopped before its end) gave:

.. code-block:: text

   PASS  frozen       7 of 7 items passed         cells_added=394 cells_removed=20
   PASS  equiv        6 of 6 items passed         cells_resized=0 cells_moved=0 nets_rerouted=837
   FAIL  slack        hold/func/slow_1p08V_125C: -0.41011 ns, u_core.frame_data[15]$_DFF_PN0_/Q
                      to u_core.u_ing_pointer.g_lane[1].history[66]$_DFF_PN0_/SCD
   FAIL  clocks       slew/func/typ_1p20V_25C: 255.1 ps (at most 150), 16 of 8866 pins over
   FAIL  electrical   capacitance/func/slow_1p08V_125C: hold9875/X 304.5 fF (at most 300)
   ERROR coverage     run test=justification of tsi24_extra_tb does not pass
   PASS  lvs          24 of 24 items passed

- Both middle buffers of the ECO's clock tree hung on balance buffers of size 2
  (``ing_clk_balance_749`` and ``_750``), which then drove 264 fF at a slew of 0.84 ns and delayed
  their whole branch by about 0.7 ns: the hold miss of the start path above and the slew at the
  new flops. The ECO now hangs its middle buffers on nets driven by a buffer of size 4 or more.
- The wire of the start hold cell ``hold9875`` was routed again beside the ECO's nets and crossed
  the 300 fF limit. ``eco1_fix.tcl`` now runs ``repair_design`` on every net before any hold
  buffer. The same call after the hold buffers stopped with RSZ-0074 (no global route for a pin
  that a hold buffer had moved). An attempt to leave fanout out of that pass with
  ``set_max_fanout`` changed nothing, since the limit of eight also comes from Liberty, so the pass
  also splits start nets that carry eight loads and a diode (12 nets, 18 buffers in eco1-2).
- The extra bench's start-up sent four NDF frames, after which release 1.2 needs three more frames
  of normal pointers, so its paths had not started two frames after the swap. The patched extra
  bench starts without NDF frames, waits until every slot in use reads present, and its watchdogs
  are 500 us longer. The main bench's start-up was changed the same way.

The project's own scripts passed on that database: the four-state simulation (IDCODE 25424001),
the chain check (chains 0, 5, 10, 12 and 17 longer by 8 or 16 flops, 346 to 371), the layer check,
the locked bench on the patched RTL (``tap`` and ``hard_resets`` fail on the IDCODE alone, as
``eco/locked_bench.txt`` lists) and the scan shift simulation through all 24 chains.
