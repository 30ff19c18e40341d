signoff-5: setup margin, own Metal2 and Metal5 fill, and the corrected limits
==============================================================================

Signoff-5 is the whole ``signoff run`` on the layout of commit d206025. It was built from the
database of signoff-4 (layout of commit 5e3fffe), which ``make gds`` kept up to the ``eco_shift``
stage because the content of no input before it had changed, with three changes after it:

- the locked limits no longer set ``[routing] top_layer``, and hold the die area to at most
  8,081,000 um2 as a goal (commit c9dd1cb). The pending row ``tsi24:routing:top_layer`` was
  dropped, and the project's own layer check (``make check-layers``, runs/check-layers-1.rst) now
  holds signal and clock wiring to Metal1 to Metal5;
- a fourth post-route ECO stage, ``eco_setup``, sizes up or buffers the slow drivers of every path
  under 0.5 ns (runs/eco-setup-1.rst);
- the Metal2 and Metal5 fill is drawn by ``flow/metal_fill.py`` at the filler rules' spacing, after
  the kit's fill of the other metals (runs/fill-1.rst), and the two density rows were dropped from
  ``signoff/pending``.

The command was ``signoff run signoff/tsi24.toml -j 14 --record --out build/signoff/full5``.
``--record`` renewed ``runs/signoff.csv``, since the ECO moved the slack and area figures by more
than the record group's 2%.

Sign-off results
----------------

The run ended in ``SIGNOFF PASS`` after 6,474 s, most of it in the decks. From
``build/signoff/full5.log``::

   PASS  lock, design, bench (16 of 16), size, placement, structure, antenna, grid, macros,
         parasitics, electrical (28 of 28), slack (63 of 63), corners, coverage, crossings,
         equiv, constrained, clocks, exceptions, sdc, gatesim (22 of 22), routing (5 of 5),
         power, mutants, ir, rtl, lvs (24 of 24), drc (3 of 3, 6,461 s), goals (2 of 2)
   N/A   rebuilt, frozen, levels, faults
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... die_area_um2=8.0801e+06 core_area_um2=3.9834e+06 cell_area_um2=1.1192e+06
            wire_length_um=5.0557e+06 power_mw=126.11 period_ns=9.645 setup_slack_ns=0.46684
            hold_slack_ns=0.045652 timed_endpoints=72899 ...
   SIGNOFF PASS tsi24: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record group judges nothing in a run with ``--record``, so the figures of this run were not
compared with those of signoff-4. Against runs/signoff.csv of signoff-4 they moved as follows:
setup slack +0.024 to +0.467 ns, hold slack +0.042 to +0.046 ns, cell area 1,117,680 to
1,119,216 um2 (the 231 cells of the ECO), wire length +90 um, power 126.09 to 126.11 mW. Sign-off
counts 46,775 logic cells and a utilization of 57.16%, and the goals hold the throughput at 2.0
core cycles per egress word and the die at 8,080,147 um2 against 8,081,000.

Timing
------

.. list-table:: Worst slack in ns (``runs/signoff-5-paths.txt``, taken by ``scripts/worst_paths.py``)
   :header-rows: 1

   * - mode
     - setup slow
     - setup typ
     - setup fast
     - hold slow
     - hold typ
     - hold fast
   * - func, mbist
     - +0.467
     - +1.846
     - +2.581
     - +0.256
     - +0.139
     - +0.056
   * - scan_shift
     - +7.864
     - +8.570
     - +8.974
     - +0.182
     - +0.099
     - +0.046

The worst setup path at slow in func and mbist is now ``ing_data[4]`` into the pointer
synchroniser of ``dsk_read``, a crossing timed by ``set_max_delay`` which no ECO stage touched. The
worst ``core_clk`` register path has +0.521 ns in the flow's extraction. Against signoff-4, setup
at slow rose from +0.024 to +0.467 ns, func hold at fast from +0.053 to +0.056 ns, and scan_shift
hold at fast from +0.042 to +0.046 ns. The flow's stage timing after ``eco_setup`` gave the same
setup figure (+0.467 ns) and read hold at fast 5 to 14 ps higher than sign-off.

Density and fill
----------------

The drc group passed all three of its items. The density deck found no marker, so every Metal2
and Metal5 window now holds at least 25% of drawn metal and fill (the two rows of signoff-4 were
dropped before the run). The only markers are the kit's Pad.fR where each bond pad meets its I/O
cell, which sign-off notes and does not count::

   PASS  drc          3 of 3 items passed, 6461 s
           note: not counted: 954 markers inside black boxes, where a bond pad meets its I/O cell
           (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

``scripts/window_density.py`` on the final GDS, which measures the deck's windows::

   Metal2 chip 43.50% lowest 32.19@1600,800 32.36@1600,1200 33.32@1600,1600 ... highest 49.87@0,0
   Metal5 chip 50.91% lowest 40.19@400,1600 40.28@1600,1600 40.49@1600,800 ... highest 58.22@2000,2000

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-4
     - signoff-5
   * - Metal2 worst window, windows under 25%
     - 23.24%, 6
     - 32.19%, 0
   * - Metal5 worst window, windows under 25%
     - 22.15%, 8
     - 40.19%, 0
   * - Metal2 / Metal5 over the chip (35 to 60%)
     - 35.44% / 42.09%
     - 43.50% / 50.91%
   * - Metal2 / Metal5 highest window (75% at most)
     - 42.07% / 53.25%
     - 49.87% / 58.22%
   * - LVS
     - 24 of 24
     - 24 of 24

LVS stays clean with the new fill, which keeps 0.42 um from every drawn shape.

Power, IR and the bench
-----------------------

Power at the virus workload is 126.11 mW (126.09 in signoff-4). The static drop is 6.35 mV (0.53%)
on VDD and 7.70 mV (0.64%) on VSS, against 1.6%, and the map is redrawn from this run. The bench
passed on RTL and both netlists (gatesim 22 of 22); the runs took 44 s in all, which sign-off
notes as over the 40 s aim. Mutants: 27 of 30 caught and 19 of 20 in control logic (bars 26 and
14). Mutant 0 survived, because its proof did not end inside sign-off's CPU limit this time
(runs/signoff-4.rst), and 15, 21 and 96 survived as before. Mutant 106 was proved equivalent.

Own scripts on the same database
--------------------------------

``make scan-sim xprop-sim check-layers`` on the final database of this run::

   scan: pass, 24 chains shifted 470 cycles
   xprop: pass, no unknown output from 110 ns to 14250 ns
   check_layers: 61441 signal and clock nets, 61246 routed, 457275 segments, 119690 patches, by layer Via1 214908, Metal2 342935, Via2 213983, Metal3 179402, Via3 43876, Metal4 40533, Via4 18187, Metal5 14095, highest layer Metal5, 0 shapes above Metal5 inside pad cells
   check_layers: pass, no signal or clock wire above Metal5

Not run or not checked
----------------------

- No timing figure includes the metal fill, which exists in the GDS alone.
- The layout was not rebuilt from an empty build folder for this run. The stages up to
  ``eco_shift`` are those of signoff-4, whose build started from an empty folder.
