stage-power-1: virus power of release 1.0 after the clock tree and at the end
============================================================================

The sign-off run measures power on the final routed database alone. ``make stage-power`` gives
the same figure for any stage database, so that the clock gating of the next release can be
judged after the clock tree stage. This run took release 1.0's clock tree database as the
baseline, and its final database as a sanity check against the sign-off figures.

How it was run
--------------

Both databases come from the clean build of commit 7e87d8c (release-1) and were read in place.
The scripts are those of commit c4613e4::

   make stage-power STAGE=cts STAGE_ODB=/var/cache/tsi24/release/build/flow/cts/tsi24.odb \
     POWER_DIR=build/power/release-cts
   make stage-power STAGE=finish STAGE_ODB=/var/cache/tsi24/release/build/flow/finish/tsi24.odb \
     POWER_DIR=build/power/release-finish

Each run writes the database's netlist (``write_verilog``), builds the locked testbench around it
with the kit's cell models and the testbench's SRAM models, and runs the virus test::

   verilator --cc --exe --build --timing -O3 --trace-saif --trace-underscore ... \
     --top-module tsi24_tb ... flow/stage_activity.cpp
   stage_activity +test=virus +period_ns=9.645 +saif=virus.saif.raw \
     +window_start_ns=1000516 +window_end_ns=1500513

The window is the one that the RTL run of the same test prints. The SAIF file holds the
switching of every traced signal from the window's start to its end, and ``flow/stage_power.tcl``
then reads it into OpenROAD with the typical-corner Liberty (cells, pads and both SRAM macros),
``constraints/func.sdc`` with propagated clocks and ``estimate_parasitics -placement`` after the
flow's own layer and via resistances.

Both gate-level runs passed the bench::

   FIGURE virus_start_ns 1000496
   FIGURE virus_end_ns 1500493
   BENCH PASS

The netlist's window opens 20 ns (two core cycles) before the RTL's and has the same length, so
the activity was taken 20 ns late at both ends, out of 499,997 ns.

Results
-------

Power at the typical corner in mW, with the sign-off figures of release-1 (extracted
parasitics) beside them:

.. list-table::
   :header-rows: 1

   * - group
     - clock tree stage
     - final database
     - sign-off (release-1)
   * - sequential
     - 33.63
     - 33.55
     - 33.66
   * - combinational
     - 7.58
     - 7.90
     - 8.64
   * - clock
     - 43.34
     - 43.34
     - 43.89
   * - macro
     - 13.57
     - 13.57
     - 13.70
   * - pad
     - 26.23
     - 26.23
     - 26.21
   * - internal
     - 83.36
     - 83.52
     - 83.59
   * - switching
     - 40.96
     - 41.05
     - 42.50
   * - leakage
     - 0.018
     - 0.019
     - 0.019
   * - total
     - 124.34
     - 124.58
     - 126.11

Every leaf pin and signal port took its activity from the simulation: 213,639 of 213,639 on
the clock tree database and 215,916 of 215,916 on the final database, none left out. The report
of the clock tree database reads::

   annotated from simulation 213639 of 213639 pins (100.00%), 0 not

OpenSTA's own annotation summary is not used for the share. Its SAIF count includes 1,416 pins
that need no activity, such as the supply ports, so its unannotated count wrapped below zero
(``unannotated 18446744073709550200``).

Both databases hold 8,804 flip-flops and 25 clock gates, and 280 flip-flops sit on a gated clock.

Run times on the 15-core machine, with the two databases run side by side at four threads each:

.. list-table::
   :header-rows: 1

   * - step
     - clock tree stage (s)
     - final database (s)
   * - Verilator build of the netlist and bench
     - 886
     - 886
   * - virus run (1.5 ms simulated, tracing inside the window)
     - 1,457
     - 1,429
   * - power report
     - 43
     - 45

The RTL run that gives the window takes 4 s. Tracing every cell pin slows the gate-level run
inside the window to about a third of its speed outside it.

Against the sign-off figures
----------------------------

Read against the sign-off figures, the final database comes out 1.53 mW (1.2%) lower, and
1.45 mW of that is switching power. The placement estimate gives each net its Steiner length,
while the sign-off run reads the routed and extracted wires with their detours, vias and
coupling, so the nets with the most wire lose the most: the combinational group 0.74 mW and the
clock group 0.55 mW. Internal power moves by 0.07 mW. The macro and sequential groups are 0.13 and 0.11 mW lower, and the pad group
agrees to 0.02 mW. The sign-off run's activity comes from its own simulation of the final
netlist, and was not compared with this run's.

The clock tree stage gives 0.24 mW less than the final database with the same estimate. Its
combinational group is 0.32 mW lower, because the routing and ECO stages added the hold delay
cells and buffers that raise the pin count from 213,639 to 215,916, and its sequential group is
0.08 mW higher. The clock and pad groups are equal. On release 1.0 the clock tree figure sits
1.77 mW (1.4%) under the sign-off figure, most of it in the clock and combinational groups.

What went wrong on the way
--------------------------

The first gate-level build used the kit's cell models unchanged. Every register stayed in
reset through the window: the models feed their flip-flop primitive from a delayed copy of the
reset, which only their ``$recrem`` check drives, and Verilator drives the delayed signals of
``$setuphold`` alone. The make rule now builds the models from a copy with ``$setuphold`` in place
of ``$recrem``. The kit's models in this PDK have no ``FUNCTIONAL`` or ``UNIT_DELAY`` switch. A
build with the Liberty-function cells of the scan shift simulation stopped Verilator instead
(``V3Localize.cpp:210: AstVarRef not under function``, and an internal fault with
``-fno-localize``).

OpenSTA's SAIF reader then stopped at the scope of the package beside the bench and at the scopes
that Verilator gives unnamed primitives (``$unnamedudp1``). ``flow/saif_scopes.awk`` drops both.
With those fixed, only 39.36% of the pins were annotated (84,084 of 213,639 on the clock tree
database) and the 95% check failed, because Verilator leaves names with a leading underscore
out of the trace, and synthesis gives that to most cells. The build now has
``--trace-underscore``. The same check had been seen to fail once before on a SAIF file holding
the clock pad alone (3 of 213,639 pins).

Not checked
-----------

- The activity comes from a zero-delay simulation, so it holds no glitches.
- The SAIF writer counts a toggle for every signal that is high when the window opens, which
  adds at most one toggle per pin over 51,840 core cycles.
- The SRAM macros' power rests on their typical Liberty and on the testbench's models of them,
  and is an estimate.
- The window check against the RTL (100 ns) was seen to fail only on its awk expression run by
  hand with the window moved by 200 ns, not through make.
- Nothing was run on the project's own clock tree database (``make stage-power STAGE=cts``
  without ``STAGE_ODB``), which this worktree has not built.
