tsi24 integration notes
=======================

tsi24 is a 2,827.68 by 2,827.44 um die in IHP SG13G2 with a ring of 83 pads: 67 signal pads of the kit's
3.3 V I/O cells and 16 supply pads. The core runs at 1.2 V and the I/O ring at 3.3 V. These notes
give what the package, the board and the test program need, taken from the hand-off views that
``make handoff`` writes from the final database. The ports, registers and bus formats are defined
in the tsi24 interface document and are not repeated here.

These notes describe release 2.0. Unless a figure names another run, it comes from run
signoff-13, in which ``make signoff`` built the layout and ran sign-off in one build from a clean
checkout of commit 83dc35c (runs/signoff-13.rst). Its RTL is frozen at commit aba2224, which holds
release 2.0 with seven mends of its function (runs/defects-1.rst and runs/j1-check-1.rst). Every
sign-off group that applied passed there (29 of them), and so did every later part of
``make signoff``, which ended with status 0. These parts are the strict antenna probe, the scan
shift and four-state simulations, the chain, floorplan, layer, clock-headroom and version-tie
checks, ``make gating-equiv``, the spare report, the hand-off views with their read-back and the
metal-only trial. The run was made with ``--record``, which cannot be combined with the release
bars. Run release-6 then ran the sign-off command with the release bars on the same build, from a
clean checkout of commit 0caf69f, whose flow inputs equal 83dc35c's, and it passed every group
that applies, its record group among them (runs/release-6.rst). Release 2.0 is signed off by that
run.
Figures of releases 1.0 to 1.2 are kept only where they show what changed for the board or the
test program, and each names its release and run.

Releases
--------

.. list-table::
   :header-rows: 1
   :widths: 8 28 30 14 20

   * - release
     - function
     - layout
     - commit, run
     - rebuilt by
   * - 1.0
     - one NDF ends loss of pointer, IDCODE 0x15424001
     - die of 2,842.56 um a side, 25 clock gates, 126.1 mW at the virus workload
     - 7e87d8c, release-1
     - ``make signoff`` at 7e87d8c
   * - 1.1
     - as release 1.0
     - die of 2,827.68 by 2,827.44 um, 307 clock gates, clock trees sized to their loads,
       72.79 mW
     - e6d5ca8, release-3
     - ``make signoff`` at 7ed29f3, whose flow is that of e6d5ca8 with the antenna probe's paths
       fixed
   * - 1.2
     - loss of pointer on the eighth consecutive NDF and no exit from it on an NDF, IDCODE
       0x25424001
     - release 1.1's layout with ECO 1's cells (383 added, 20 removed), 72.84 mW
     - 9fcf34f, release-4
     - ``make signoff`` at 9fcf34f, which rebuilds release 1.1 and makes ECO 1 on it
       (``make eco1-gds``, signed off by ``make eco1-signoff``)
   * - 2.0
     - release 1.2's with seven mends (LOP entry, skew limit, TAP after ``rst_n``, late slot
       enable, unprovisioning at a swap, stop after a J1 mismatch, J1 check of a member that no
       slot shows), IDCODE 0x25424001
     - a new layout of release 1.2's outline and pad order, with 90 spare cell clusters and the
       IDCODE version bits on kept tie pairs, 73.07 mW
     - 83dc35c (layout, signoff-13) and 0caf69f (release bars, release-6)
     - ``make signoff FLOW_THREADS=10 SIGNOFF_FLAGS=--release`` at 0caf69f

Each release is rebuilt at its own commit, because the sources of a later commit no longer build
it. Release 2.0 keeps release 1.2's ports, IDCODE, outline (524 rows of 4,127 sites), pad order
and package. Its function is release 1.2's with the seven mends of the next section, which the board
sees only in the cases that they correct. Its layout, timing, power and scan chains come from its
own build.

Release 2.0 against release 1.2
-------------------------------

Release 2.0 was placed and routed anew from sources into which release 1.2's function is folded,
rather than made as an ECO on an older database. Seven defects of that function were mended in the
sources before this layout (runs/defects-1.rst and runs/j1-check-1.rst). The pins behave as in release 1.2 except in the
cases that the mends correct:

- A slot whose eighth invalid or new pointer in a row is a new pointer goes to loss of pointer
  and keeps its count of that pointer. Release 1.2 cleared the count, so loss of pointer lasted
  two frames longer.
- A group whose members' J1 bytes are skewed by 380 to 382 bytes is aligned, which release 1.2
  did not do reliably. The limits are given in the interface document (Skew between members).
- ``rst_n`` clears ``test_mode`` and an MBIST request in the TAP (Resets), so a card that never
  asserts ``trst_n`` starts in functional mode. In release 1.2 either could survive ``rst_n``
  from power-up.
- An egress slot enabled at a swap on a path that had been running while no egress slot showed
  it sends the path's pointer from its first frame. Release 1.2 sent FF in H1, H2 and H3 in that
  case.
- The members of a group context taken out of use at a swap stop at the swap. In release 1.2 they
  ran on until a whole pass over the map's table words and could send payload in row 0 of the new
  map.
- After a J1 mismatch, a member sends FF from its next byte. Release 1.2 could send one more
  payload byte.
- A J1 flag out of place on a member that no enabled egress slot shows is a J1 mismatch, as on
  any other member, and its path realigns. Release 1.2 checked a member's J1 flags only where an
  enabled egress slot showed it, so a group whose hidden member moved kept sending its other
  members, and a slot enabled later on such a path sent a stale pointer and then stopped.

IDCODE still reads 0x25424001 (version 2), as in release 1.2, although the function differs in
these seven cases. Neither a tester nor the line card's software can therefore tell release 2.0 from
release 1.2 by IDCODE or CHIP_ID.

The figures that differ are these. The test program must follow the new scan chains (Scan shift).

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (signoff-13)
     - release 1.2 (release-4)
   * - virus power
     - 73.07 mW
     - 72.84 mW
   * - static drop, VDD and VSS
     - 3.76 mV, 3.27 mV
     - 3.36 mV, 3.74 mV
   * - setup, slow corner
     - +0.234 ns
     - +0.249 ns
   * - hold, fast corner
     - +0.058 ns
     - +0.020 ns
   * - flip-flops per scan chain
     - 358 to 373
     - 346 to 371

The VDD drop is higher than release 1.2's because the VDD feeds now end 36.5 um into their pads,
clear of the pads' slotted TopMetal2 (runs/signoff-10.rst). In releases 1.1 and 1.2 the west and
east feeds ended in the slots, and four pockets were filled in the GDS alone. Release 2.0 also
carries the spare cells and version ties of the section on metal-only releases, none of which a
tester sees.

Release 1.2's function, on which release 2.0 builds, differs from release 1.1 at the pins in two
ways.

- IDCODE reads 0x25424001 (version 2). Release 1.1 reads 0x15424001, so a tester or the line
  card's software tells release 1.1 from releases 1.2 and 2.0 by the version field.
- A slot that receives an NDF in eight consecutive frames goes to loss of pointer and stays there
  while the NDFs go on, and an NDF no longer ends loss of pointer. After a reset or a loss of
  pointer, a slot is present again on the third consecutive frame of equal normal pointers, where
  one NDF was enough in release 1.1. The rule is given in the tsi24 specification (Pointer
  interpretation), and the host's spacing of map swaps that change a running egress slot's entry
  in the interface document (Map access).

Pad order
---------

Pads are numbered clockwise from the west end of the north side, as ``flow/handoff.tcl`` lists
them in ``pad_order.csv``. The position is the centre of the I/O cell along its side. Every bond
pad is 70 um square and sits 70 um inside the die edge, outside its I/O cell. The tables were
generated from the ``pad_order.csv`` that signoff-13's ``make handoff`` wrote, and they give the
same pads, cells, signals and positions as release-3's.

.. include:: pad_order.inc

Each side carries one pad of each supply. The core supply pads of the east and west sides sit at
the height of the central channel between the deskew macros.

.. list-table:: Supply pads
   :header-rows: 1

   * - side
     - VDD
     - VSS
     - IOVDD
     - IOVSS
   * - north
     - 4 ``u_pad_vdd_0``
     - 16 ``u_pad_vss_0``
     - 17 ``u_pad_iovdd_0``
     - 3 ``u_pad_iovss_0``
   * - east
     - 32 ``u_pad_vdd_2``
     - 30 ``u_pad_vss_2``
     - 33 ``u_pad_iovdd_2``
     - 29 ``u_pad_iovss_2``
   * - south
     - 52 ``u_pad_vdd_1``
     - 51 ``u_pad_vss_1``
     - 53 ``u_pad_iovdd_1``
     - 50 ``u_pad_iovss_1``
   * - west
     - 71 ``u_pad_vdd_3``
     - 73 ``u_pad_vss_3``
     - 70 ``u_pad_iovdd_3``
     - 74 ``u_pad_iovss_3``

Power and static drop
---------------------

The virus workload is the bench run ``+test=virus``, counted from 1,125,515 ns to 1,625,512 ns,
in which every slot carries payload, every group justifies once, the maps swap every frame and
every SRAM port is busy whenever it can be. Sign-off's power analysis (mode ``func``, typical
corner, 1.2 V, 25 C, with 100% of its 211,454 pins annotated from the run) gives 73.07 mW. The
activity comes from a simulation without cell delays, so glitch power is not included.

.. list-table:: Power at the virus workload (signoff-13)
   :header-rows: 1

   * - share
     - mW
   * - clock network
     - 10.26
   * - sequential cells
     - 15.18
   * - combinational cells
     - 7.74
   * - macros
     - 13.69
   * - I/O pads
     - 26.20
   * - total
     - 73.07

The static drop was analysed on the core rails at the total less the pads' own current
(46.87 mW), with each rail fed only at its four core supply pads. IOVDD and IOVSS were not
analysed, because they feed no core cell. The mean is over every supply pin in sign-off's
voltage report, filler cells included.

.. list-table:: Static drop at virus power (signoff-13)
   :header-rows: 1

   * - rail
     - worst
     - mean
     - where it is worst
   * - VDD
     - 3.76 mV (0.31%)
     - 2.73 mV
     - (1,558.80, 1,992.57) um, ``core_clk_tree_6_1``, an ``sg13g2_buf_16`` of the ``core_clk``
       tree 46 um above ``u_dsk1``
   * - VSS
     - 3.27 mV (0.27%)
     - 2.55 mV
     - (1,417.68, 1,557.36) um, ``ANTENNA_168``, an ``sg13g2_antennanp`` where the gap between
       ``u_dsk0`` and ``u_dsk1`` meets the central channel

The limit is 1.6% at virus power, which is 2% at 1.25 times that power. The specification gives
the whole limit to the die, so the drop in the package and on the board comes on top of these
figures and is not budgeted here. The IR map of both rails is handed off as ``tsi24_ir.png``,
drawn from blue at no drop to red at 3.76 mV.

Clocks at the pins
------------------

.. list-table::
   :header-rows: 1
   :widths: 12 14 12 62

   * - clock
     - frequency
     - pad
     - relation
   * - ``core_clk``
     - 103.68 MHz (9.645 ns)
     - 10, north
     - Source of the core, the SPI sampling, MBIST and ``egr_clk``.
   * - ``egr_clk``
     - 51.84 MHz, ``core_clk`` / 2
     - 31, east
     - Output. It is the ``core_clk`` toggle register seen through its own pad, and the egress
       data leave on the same ``core_clk`` edge on which it rises, through the same pad type. Data
       change with the rising edge of ``egr_clk`` and are stable from 8.7 ns before the next
       rising edge until that edge, so the line framer captures on the rising edge.
   * - ``ing_clk``
     - 51.84 MHz, asynchronous
     - 72, west
     - Forwarded with the ingress bus by the fabric. It has no phase relation to ``core_clk``.
   * - ``tck``
     - up to 20 MHz, asynchronous
     - 11, north
     - TAP clock. ``tdo`` is launched on its rising edge.

The constraints (``constraints/func.sdc`` and the hand-off SDC of each mode) give the board the
following share of each interface, in ns at the pins:

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - interface
     - board's share
     - meaning
   * - ingress bus against ``ing_clk``
     - 12.5 max, 0 min
     - The fabric's clock-to-out and the backplane skew must place every change between the
       rising edge of ``ing_clk`` and 12.5 ns after it (65% of the period).
   * - egress bus against ``egr_clk``
     - 8.7 max, 0 min
     - The framer's setup and the board skew between data and clock must fit in the 8.7 ns
       (45%) before the next rising edge. Data change no earlier than the edge at the pins, so
       any hold time that the framer needs must come from the board's routing of clock and data.
   * - ``spi_*``, ``rst_n`` against ``core_clk``
     - 4.8
     - The SPI inputs are sampled through synchronisers. The budget bounds the path to the first
       flop and does not require a phase relation.
   * - ``spi_miso`` against ``core_clk``
     - 4.8
     - ``spi_miso`` changes at most every other core cycle, so the path has two cycles.
   * - ``tms``, ``tdi``, ``tdo`` against ``tck``
     - 20 (40%)
     - Inputs change at most 20 ns after the rising edge, and ``tdo`` is valid 20 ns before the
       next one.

Every output was timed into a 5 pF load. Clock inputs were timed with a 0.5 ns transition and
every other input with 1.0 ns. A heavier load or a slower edge on the board is outside what was
signed off.

Clock trees
-----------

Each clock has a tree of its own from its pad, built by the flow with buffers sized to their
loads. Behind the trees sit 307 clock gates (``sg13g2_slgcp_1`` through the ``clock_gate``
wrapper), 280 on ``core_clk`` and 27 on ``ing_clk``. They clock 6,104 of the 8,913 registers only
in the cycles in which their bank loads. Every gate is open while ``test_mode`` and the scan
enable are both 1, so scan shift clocks every register. The buffers, registers and levels of the
table were counted on the final DEF of signoff-13 (``build/flow/finish/tsi24.def``) by tracing
each clock from its pad through buffers and gates, with the antenna diodes on clock nets left out.
A level is one buffer or gate. The arrival is sign-off's mean over the registers of the clock,
at the slow corner with extracted wires.

.. list-table:: Clock trees (signoff-13)
   :header-rows: 1

   * - clock
     - buffers (``buf_16``, ``buf_8``, ``buf_4``, ``buf_2``)
     - registers, ungated and gated
     - levels from the pad
     - mean register arrival, slow (ns)
   * - ``core_clk``
     - 25, 59, 314, 2,925
     - 2,299 and 4,393
     - 12 to 19
     - 2.99
   * - ``ing_clk``
     - 3, 22, 111, 1,060
     - 441 and 1,711
     - 6 to 15
     - 2.35
   * - ``tck``
     - 0, 0, 2, 9
     - 69
     - 2
     - 0.65

At typical and fast the mean ``core_clk`` insertion at the registers is 1.88 ns and 1.25 ns.
Sign-off's clock skew figure is 1.19 ns, and no port register lies more than 0.25 ns from its
clock's mean arrival (``core_clk`` at slow in mode ``scan_shift`` is the widest, and ``ing_clk``
at slow follows with 0.24 ns). The worst clock slew at a register is 102.2 ps at typical. The I/O
budgets of the previous section already include these latencies, so the board sees only the pin
figures given there.

Resets
------

``rst_n`` resets every domain but the TAP controller and its instruction and data registers. It is
asserted asynchronously and released through a two-stage synchroniser in each of the ``core_clk``,
``ing_clk`` and ``tck`` domains, so ``ing_clk`` must run for the ingress to leave reset. In the TAP
it clears ``test_mode`` and the MBIST request, so the board need not assert ``trst_n`` at power-up.
``trst_n`` resets the TAP alone. INGRESS_RESET and DATAPATH_RESET are register bits (CONTROL) that
hold one domain in reset while they are 1. After the start of an MBIST run the datapath stays in
reset until the next ``rst_n``.

.. list-table:: Ports while the logic behind them is in reset
   :header-rows: 1
   :widths: 18 22 20 20 20

   * - ports
     - ``rst_n`` low
     - INGRESS_RESET
     - DATAPATH_RESET, or after an MBIST start
     - ``trst_n`` low
   * - ``egr_data``, ``egr_spe``, ``egr_j0j1``
     - low
     - frames continue, path AIS in every slot
     - low
     - unaffected
   * - ``egr_par``
     - high
     - as the data
     - high
     - unaffected
   * - ``egr_clk``
     - low
     - toggles
     - toggles
     - unaffected
   * - ingress bus and ``ing_clk``
     - ignored
     - ignored
     - tracked, not read out
     - unaffected
   * - SPI
     - ``spi_miso`` low, ``spi_cs_n`` ignored
     - works
     - works
     - unaffected
   * - TAP
     - works, ``test_mode`` and MBIST start held at 0
     - unaffected
     - unaffected
     - ``tms`` ignored, ``tdo`` low

After ``rst_n`` rises, an SPI frame is accepted only if ``spi_cs_n`` is still high at the third
rising edge of ``core_clk``, and no slot is sent until the host has written the standby map and
swapped. ``trst_n`` must rise at least 20 ns before a rising ``tck``.

Test access
-----------

Scan shift
~~~~~~~~~~

The flow inserts 24 scan chains, each from ``ing_data[k]`` to ``egr_data[k]``. They are enabled
through the TAP:

1. Hold ``rst_n`` and ``trst_n`` high, and drive ``core_clk`` and ``ing_clk`` in phase at 20 MHz
   (50 ns) from the tester.
2. Load instruction SCAN_MODE (1001) through Shift-IR and Update-IR. ``test_mode`` is 1 while it
   is the current instruction, which bypasses the reset synchronisers and switches every
   ``egr_data[k]`` to the end of its chain.
3. ``ing_spe`` is then the scan enable: 1 shifts, 0 captures.
4. Drive the scan inputs at most 20 ns after each shift edge and strobe the outputs 20 ns before
   the next one.

The TAP itself is not scanned. Chains keep to one clock domain:

.. list-table:: Chains of signoff-13 (``build/flow/stitch/chains.txt``)
   :header-rows: 1

   * - chains ``k``
     - clock
     - flip-flops per chain
   * - 4, 8, 9, 10, 11, 16
     - ``ing_clk``
     - 358
   * - 17
     - ``core_clk``
     - 373
   * - 0, 1, 6, 7, 13, 14, 15, 20, 21, 23
     - ``core_clk``
     - 372
   * - 2, 3, 5, 12, 18, 19, 22
     - ``core_clk``
     - 371

That is 8,838 scan flip-flops, and the full load takes 373 shift cycles. ``make scan-sim`` shifted
all 24 chains of the final netlist of signoff-13 for 473 cycles and passed. The clock gates are
open throughout the shift. The 30 spare flip-flops are in no chain, and the chain check found
every one of them idle, with all its pins tied.

The chains were stitched on release 2.0's own placement, so their lengths and the clock domain of
some chains differ from release 1.2's (346 to 371 flip-flops, release-4). A test program of
release 1.2 does not fit release 2.0. The chain ports and the shift procedure are unchanged.

Memory BIST
~~~~~~~~~~~

The March C- controller tests all six macros at once through their BIST ports, at the functional
``core_clk``. It is run through the TAP:

1. Keep ``rst_n`` high, ``core_clk`` at 103.68 MHz and ``ing_clk`` running with the ingress out
   of reset, because the run first stops the ingress writer by a handshake.
2. Load instruction MBIST (1000).
3. Shift 0x03C into the 12-bit MBIST register (algorithm 111, command 1) and pass Update-DR. The
   register shifts LSB first.
4. Wait at least 20,480 ``core_clk`` cycles (198 us at 103.68 MHz).
5. Capture and shift the register out. 0x03B is a pass: status 11, algorithm 111, no fail bit.
   Status 01 is a fail, and bits 11 to 6 name the failing macros (``u_dsk0`` to ``u_dsk3``,
   ``u_map0``, ``u_map1``). Status x0 means the run has not finished.
6. Pulse ``rst_n`` to resume functional traffic.

.. list-table:: MBIST register
   :header-rows: 1

   * - bits
     - field
     - written
     - read
   * - [11:6]
     - fail, one bit per macro
     - ignored
     - fail bits once done, 0 before
   * - [5:3]
     - algorithm, 111 March C-
     - taken with a start
     - algorithm of the last start
   * - [2]
     - command
     - 1 starts a run
     - 0
   * - [1:0]
     - status
     - ignored
     - 00 before a start, x0 running, 11 pass, 01 fail

The bench's TAP run (``+test=tap``) starts a run in mid-traffic, polls the register and requires
status 11 with no fail bit. It passed on the synthesized and the final netlist in signoff-13
(sign-off's gate-level simulation), with the testbench's behavioural models of the macros.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff`` from the final database and the sign-off
run in ``build/signoff/full``, then reads each one back with the tool that will use it and stops
if one cannot be read. The read-back is summarised in ``readback.rpt``.

.. list-table::
   :header-rows: 1
   :widths: 24 16 26 34

   * - view
     - corner
     - written by
     - read back by (signoff-13)
   * - ``tsi24.gds``, with seal ring and fill
     - 
     - ``make gds`` (``flow/stream.py``, the kit's seal ring and metal fill), copied by
       ``make handoff``
     - KLayout: top cell ``tsi24``, 395 cells, 57 layers, bounding box equal to the die
   * - ``tsi24.lef``, abstract
     - 
     - ``flow/handoff.tcl``
     - OpenROAD, beside the platform's ``sg13g2_tech.lef``: 2,827.68 by 2,827.44 um as the die,
       67 signal pins as the netlist ports, four supply pins
   * - ``tsi24.v``, netlist
     - 
     - ``flow/handoff.tcl``
     - OpenROAD, linked against the cell, pad and macro Liberty at each corner
   * - ``tsi24_power.v``, netlist with supplies
     - 
     - ``flow/handoff.tcl``
     - not read back
   * - ``tsi24.def``
     - 
     - ``flow/handoff.tcl``
     - only its die area is read, by the read-back scripts
   * - ``tsi24_slow.spef``, ``tsi24_fast.spef``
     - slow, fast
     - ``flow/handoff.tcl``, extraction scaled by 1.12 and 0.88
     - OpenROAD: every net with a load annotated
   * - ``tsi24_func.sdc``, ``tsi24_scan_shift.sdc``, ``tsi24_mbist.sdc``
     - 
     - ``flow/handoff_sdc.tcl``, one mode per session
     - OpenROAD, at each corner with its SPEF (slacks below)
   * - ``tsi24_slow.lib``, ``tsi24_fast.lib``, timing model
     - slow, fast
     - ``flow/handoff.tcl``, from the ``func`` constraints
     - OpenROAD: cell ``tsi24`` with the 67 ports and 4 supply pins
   * - ``pad_order.csv``
     - 
     - ``flow/handoff.tcl``
     - ``scripts/pad_table.py`` (the pad tables above)
   * - ``tsi24_virus_activity.tcl``, ``tsi24_ir.png``
     - typical
     - sign-off's activity of the virus window, ``flow/ir_map.py``
     - not read back

The slow corner is 1.08 V and 125 C, the fast corner 1.32 V and -40 C. The read-back in signoff-13
gave these worst slacks, in ns:

.. list-table::
   :header-rows: 1

   * - mode
     - setup, slow
     - hold, slow
     - hold, fast
   * - ``func``
     - +0.234
     - +0.088
     - +0.058
   * - ``scan_shift``
     - +6.987
     - +0.088
     - +0.058
   * - ``mbist``
     - +0.234
     - +0.088
     - +0.058

They equal the sign-off run's worst slacks for the same modes and corners.

A tool that reads both corners into one session must time ``egr_clk``, which is generated on its
own output port, with the latency of each corner. OpenROAD applied the slow latency to the fast
hold check and reported -3.85 ns on the egress ports (handoff-1, on an earlier layout), so the
read-back uses one session per corner. The timing models carry the supplies as plain input pins.
Their reader gives two warnings on each model in signoff-13, which handoff-1 found to be the timing
group that ``egr_clk`` has from an output port.

Spare cells and metal-only releases
-----------------------------------

Release 2.0 is the base for releases that change only metal and vias, from release 2.1 on. Such a
release keeps every cell of the base in its place and size, fill cells included, so the die, the
pads, their positions and the package stay as they are. Its function, timing and hand-off views
come from its own database and its own sign-off, which holds the base layers unchanged
(``keep = ["base_layers", ...]`` in its configuration).

The base carries clusters of spare cells among the logic for such changes. The tsi24
specification (Floorplan, Spare cells) gives the contents of a cluster, the delay that a spare adds
at a distance and the rule by which the clusters are placed.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - object
     - name
   * - spare cell
     - ``spare_<cluster>_<kind>``, with kind ``nand2``, ``nor2``, ``inv``, ``xor2``, ``mux2``,
       ``a21oi``, ``o21ai``, ``buf`` (``sg13g2_buf_2``), ``clkbuf`` (``sg13g2_buf_4``), ``dly``
       (``sg13g2_dlygate4sd3_1``), ``diode`` (``sg13g2_antennanp``), ``tielo0`` to ``tielo2``,
       ``tiehi``, and ``dff`` (``sg13g2_sdfrbpq_1``) in one cluster of three
   * - tie nets of a cluster
     - ``spare_<cluster>_lo0`` to ``spare_<cluster>_lo2``, ``spare_<cluster>_hi``
   * - version tie cells
     - ``u_core.u_tap.u_version_bit_<bit>.tie`` drives IDCODE bit ``<bit>`` (28 to 31), and
       ``u_core.u_tap.u_version_bit_<bit>.twin`` of the other value sits beside it

In signoff-13 the spares are as follows. The distances come from the floorplan check on the
placed database, and the margin from the spare report on the final database with sign-off's
parasitics at the slow corner, which charges a spare 0.061 ns plus 0.0029 ns for each um of
distance.

.. list-table:: Spare cells of release 2.0 (signoff-13)
   :header-rows: 1
   :widths: 40 60

   * - figure
     - value
   * - clusters
     - 90, of which 30 hold a spare flip-flop
   * - spare cells
     - 1,380 of the 62,140 placed cells (2.22%)
   * - spare cell area
     - 14,969 um2, 1.42% of the cell area and 0.38 points of the core's utilization (53.93% with
       the spares and 53.55% without, at placement)
   * - leakage at the slow corner
     - 0.0008 mW
   * - least margin of a spare against a register's slack
     - +0.142 ns (``u_ing_capture``), with no register left uncovered

.. list-table:: Distance from a register to the nearest spare, at placement (signoff-13)
   :header-rows: 1

   * - clock
     - registers
     - nearest cluster, median and largest (um)
     - nearest spare flip-flop, median and largest (um)
   * - ``core_clk``
     - 6,692
     - 82, 229
     - 162, 729
   * - ``ing_clk``
     - 2,152
     - 87, 281
     - 204, 741
   * - ``tck``
     - 69
     - 87, 146
     - 104, 179

A metal-only change uses the spares as follows.

1. The change takes the cluster nearest to the logic that it alters. The delay that a spare adds
   grows with its distance and depends on its kind and input pin, as the specification's table
   gives it, and the endpoint's slack must cover it. The placement only ensures that a single
   inverter, or a nand2 joined at pin A, fits.
2. Each input of a spare gate that the change uses moves from its tie net to its new net, and the
   gate's output is connected to its loads. A tie that has loads to spare can also give a constant
   to a new input. OpenROAD refuses to connect or disconnect a pin of a dont_touch instance or on a
   dont_touch net, so the change clears dont_touch on the spare gates and tie nets that it rewires.
3. Hold repair takes the cluster's buffer first, joined with enough detour for the hold delay
   needed. The delay cell costs 0.586 ns of setup at the slow corner even beside its endpoint.
   Antenna repair uses a spare diode joined on the violating layer or a lower one, or a change of
   layer by the router near the pin.
4. A new register is a spare flip-flop. Its ``CLK`` comes from the cluster's clock buffer, hung as
   a new leaf on the level above the leaves of its bank's tree, which drives at most seven loads in
   the base (1,337 such nets over 2,181 leaves in signoff-13). Its ``RESET_B`` moves from the tie
   to its domain's reset net, through the cluster's data buffer where the net's driver is full,
   and its ``SCE`` to the scan enable, through the cluster's multiplexer with ``S`` left on its tie
   where that driver is full. Its ``SCD`` and ``Q`` join a chain of its clock domain in metal, and
   the change writes its own chains file for the scan shift simulation. The chain check traces
   the chains in the database itself.
5. The change's sign-off must pass the ``frozen`` check with the base layers kept.

Spare gates, ties and tie nets are dont_touch in the base, and spare flip-flops are in no scan chain
until a change puts them in one. The chain check takes a spare flip-flop whose ``CLK`` is on its
cluster's tie net as idle, with every pin tied and on no chain, and one whose ``CLK`` is on a clock
as a scan flip-flop, which must lie on a chain. A tester sees no spare cell.

IDCODE version
~~~~~~~~~~~~~~

IDCODE reads 0x25424001 in release 2.0, as in release 1.2. Each bit of its version field (bits 31
to 28, 0010 for version 2) comes from a tie cell of its own, with a tie cell of the other value
beside it, so a metal-only release that changes the function can set a new version by moving the
bit's net from one cell of the pair to the other. Version 3, for example, moves bit 28 from
``u_core.u_tap.u_version_bit_28.tie`` (``sg13g2_tielo``) to ``u_core.u_tap.u_version_bit_28.twin``
(``sg13g2_tiehi``), and IDCODE then reads 0x35424001. A tester or the line card's software tells
releases of different function apart by this field, with the one exception of release 2.0. It
reads version 2, as release 1.2 does, although its function differs from release 1.2's in seven
mends (Release 2.0 against release 1.2). In signoff-13 each twin lies 1.92 um to 5.70 um from its
tie. The metal-only trial of that run (``make metal-trial``) made this move of bit 28 on a copy
of the final database, routed it with no violation left, streamed it, and passed the ``frozen``
check with the base layers kept (6 of 6 items).

Known limits
------------

- The metal fill is added to the GDS after extraction (the kit's filler for Metal1, Metal3,
  Metal4 and the top metals, ``flow/metal_fill.py`` for Metal2 and Metal5), so neither the SPEF nor
  sign-off's timing sees its coupling. Fill lies at least 0.42 um from any wire and adds at most
  about 0.04 fF/um to the side of a wire that it lies beside. The setup margin of +0.234 ns at
  the slow corner (signoff-13) is the only allowance for it.
- The kit provides the macros' fast Liberty at 1.32 V and -55 C only. The fast corner uses it with
  the cells and pads at -40 C.
- ``tdo`` is launched on the rising edge of ``tck``, not the falling edge that IEEE 1149.1
  requires, because a falling-edge launch leaves 3.5 ns against the 4.35 ns that the pads and the
  register take at the slow corner. A board chain that samples ``tdo`` on the rising edge sees the
  expected bits. No compliance with IEEE 1149.1 is claimed.
- Signals are routed on Metal1 to Metal5. The ports are the bond pads on TopMetal2, which sign-off
  does not bound, so the rule that signals stay on Metal1 to Metal5 is held by the project's own
  layer check (``make check-layers``), not by sign-off. It passed on the final database of
  signoff-13, where the 448,178 segments of the 60,910 routed signal and clock nets lie on Metal5
  or below.
- Sign-off judges antennas on the routed database with OpenROAD's ``check_antennas``, from the
  LEF's antenna areas, and found no net over a rule in signoff-13. The inputs of
  ``bondpad_70x70`` and ``sg13g2_IOPadOut16mA`` are not checked, because the LEF gives them no
  gate area. The kit's own KLayout antenna deck was last run in antenna-probe-2, on an earlier
  layout, and found nothing. A stricter variant of that deck, which credits a diode on a layer
  only if the layers up to that one already join it, is the project's ``make antenna-probe``. The
  flow runs it on its own routing (stage ``antenna_probe``), and ``eco_antenna`` then puts an
  ``sg13g2_antennanp`` diode beside each gate over the ratio of 200. It also takes a size-1 driver
  of such a gate's net to size 2, because in signoff-12 a diode's load slowed a macro address pin's
  edge past the macro's limit. In signoff-13 the probe found four macro inputs (``B_ADDR[7]`` of
  ``u_dsk0`` at 269.2, ``A_ADDR[4]`` of ``u_map1`` at 253.5, ``A_ADDR[4]`` of ``u_map0`` at 233.4
  and ``A_ADDR[9]`` of ``u_dsk2`` at 217.1) and two cell inputs (``A`` of the delay cell
  ``hold11081`` at 201.7 and of the buffer ``fanout8270`` at 200.6). ``eco_antenna`` placed the six
  diodes and took three drivers to size 2, and the probe on the final layout found no gate over
  200.
- Signoff-13 passed every sign-off group that applied, with ``--record`` and so without the
  release bars, and release-6 passed them with the release bars on the same layout.
  ``signoff/pending`` is empty. The design's own bench alone caught 27 of 30 mutants, 18 of 20 in
  control logic, which is the figure that binds at a release. A release run
  of over 10,000 cells leaves out the kit's extra DRC rules, so signoff-13 is the run that checked
  them on release 2.0's layout. Its DRC group ran 863 rules and density on the GDS, with no
  patch, and found no marker outside the kit's black boxes. The 954 markers inside them, where a
  bond pad meets its I/O cell, are not counted.
- The I/O supply drop, the pads' own current, ESD, package parasitics and the power-up order of
  the core and I/O supplies were not analysed, and nothing in the design database specifies them.
