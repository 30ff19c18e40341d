handoff-2: the views of signoff-5 read back
==========================================

``make handoff HANDOFF_SIGNOFF=build/signoff/full5 THREADS=8`` wrote the hand-off views from the
final database of signoff-5 (layout of commit d206025) and read each one back, as described in
:doc:`handoff-1`. It took about 6 minutes while the sign-off decks ran on two cores. Every view
was read, and every slack of the read-back equals sign-off's figure for that mode and corner.
From ``build/handoff/readback.rpt``::

   netlist tsi24.v at slow: 185208 instances of 71 masters, 67 ports, linked (7 masters physical only: bondpad_70x70 sg13g2_Corner sg13g2_Filler1000 sg13g2_Filler200 sg13g2_Filler2000 sg13g2_Filler400 sg13g2_Filler4000)
   spef tsi24_slow.spef: every net with a load annotated; 1027 floating outputs and 67 port nets without wire
   sdc tsi24_func.sdc at slow: clocks core_clk egr_clk ing_clk tck; worst slack setup 0.467 hold 0.256 ns
   lef tsi24.lef on sg13g2_tech.lef: macro tsi24 2842.56 x 2842.56 um as the die, 67 signal pins as the netlist ports, supplies IOVDD IOVSS VDD VSS
   liberty tsi24_slow.lib: cell tsi24 with 71 pins (67 ports, 4 supplies), as the netlist; 2 reader warnings
   netlist tsi24.v at fast: 185208 instances of 71 masters, 67 ports, linked (7 masters physical only: bondpad_70x70 sg13g2_Corner sg13g2_Filler1000 sg13g2_Filler200 sg13g2_Filler2000 sg13g2_Filler400 sg13g2_Filler4000)
   spef tsi24_fast.spef: every net with a load annotated; 1027 floating outputs and 67 port nets without wire
   sdc tsi24_func.sdc at fast: clocks core_clk egr_clk ing_clk tck; worst slack hold 0.056 ns
   liberty tsi24_fast.lib: cell tsi24 with 71 pins (67 ports, 4 supplies), as the netlist; 2 reader warnings
   sdc tsi24_scan_shift.sdc at slow: clocks core_clk ing_clk tck; worst slack setup 7.864 hold 0.182 ns
   sdc tsi24_scan_shift.sdc at fast: clocks core_clk ing_clk tck; worst slack hold 0.046 ns
   sdc tsi24_mbist.sdc at slow: clocks core_clk egr_clk ing_clk tck; worst slack setup 0.467 hold 0.256 ns
   sdc tsi24_mbist.sdc at fast: clocks core_clk egr_clk ing_clk tck; worst slack hold 0.056 ns
   gds tsi24.gds: top cell tsi24, 393 cells, 57 layers drawn, bounding box (0.00 0.00) (2842.56 2842.56) as the die

The netlist with supplies is not read back, and the DEF only for its die area. The timing models
were read for their pins alone, and no path was timed through them.
