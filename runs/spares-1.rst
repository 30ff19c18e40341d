spares-1: spare clusters at placement and global route
=====================================================

The spare plan of the specification (Floorplan, Spare cells) was judged at placement and global
route before the first routed build of release 2.0.

Trial on release 1.1's placement
--------------------------------

``flow/spares.tcl`` was first run by hand on release 1.1's legal placement (release-4's build),
followed by ``detailed_placement``: 132 clusters (44 with a flip-flop, 21,954 um2), every
endpoint covered at the place stage's estimate, and legalization moved cells by at most 14.8 um
(delta HPWL 1%). The script took 7 s.

Placement in the flow
---------------------

At commit 8c47eaf the flow places the clusters after the place stage's setup repair and before its
detailed placement. Two faults of the first version were found by the floorplan and chain checks
on that build and fixed before the commit: the spare flip-flops' ``CLK`` was left open, because
the script tied only pins of signal type SIGNAL (``CLOCK`` added), and 30 cells of 8 clusters
were legalized up to 7.1 um into the capture and output strips (clusters now keep 20 um clear of
a strip). The build of 4f2fed2 gives:

.. code-block:: text

   clusters 132 of 132 allowed, 21954 um2 of 22000 um2
   endpoints 8859, 0 below the fixed cost, 2 with a spare costing more than their slack
   least slack uncovered: u_core.u_ptr_gen.path_pointer\[30\]$_DFFE_PN0P_ slack 0.268 ns, nearest cluster 91 um
   max displacement          234.2 u     (release 1.1: 248.8 u)
   delta HPWL                    3 %     (release 1.1: 3 %)
   check_floorplan: utilization 53.86 % with spares, 53.30 % without
   check_floorplan: registers on core_clk: 6647, nearest spare cluster median 64 um, 90th percentile 100 um, max 180 um
   check_floorplan: registers on ing_clk: 2152, nearest spare cluster median 64 um, 90th percentile 98 um, max 240 um
   check_floorplan: registers on tck: 67, nearest spare cluster median 59 um, 90th percentile 82 um, max 90 um
   check_chains: 44 of 44 idle spare flops tied and off the chains

Release 1.1 placed at 53.20%; the folded netlist with its version ties places at 53.30%, and the
spares add 0.56 points. Two endpoints are left with a cluster whose cost exceeds their slack at
this estimate; they are reported, and the release record measures the same on the routed
database with extracted parasitics (``make spare-report``).

Global route
------------

The first global route with spares (commit 8c47eaf's flow before the two fixes above, 4 threads
beside other runs) had no overflow, took 406 s (release 1.1's: 188 s at 8 threads) and used
20.63% of the derated resources against release 1.1's 19.61%. The worst setup endpoint at the
stage's placement estimate was a scan input of ``u_dsk_read`` bounded by the functional crossing
delay (``ing_data[11]`` to ``sweep_onehot[11]/SCD``, -0.437 ns), which ``eco_scan_in`` settles
after routing as in earlier releases. The worst ``core_clk`` path was -0.076 ns
(``eval_done_path[1]`` to ``state[10]`` in ``grp_align``).

Clock headroom
--------------

The tree builder now clusters the level above the leaves to seven loads. ``make
check-clock-headroom`` on that build's clock tree database:

.. code-block:: text

   check_clock_headroom: 2266 leaves under 1324 nets
   check_clock_headroom: nets by loads: 1 795 2 186 3 138 4 73 5 48 6 31 7 53
   check_clock_headroom: pass

On release 1.2's final database the same check fails, as it should: 34 nets above the leaves
drive eight or more loads. The worst slack after the clock tree stage was +0.085 ns setup and
+0.037 ns hold (release 1.1's build: +0.093 and +0.042).

Timing-driven global placement
------------------------------

``global_placement -timing_driven`` on the scan stage's database of this build stopped again in
OpenSTA's required-time search during the placer's rebuffering (assertion in
``std::vector::operator[]`` under ``sta::RequiredCmp::requiredsSave``, called from
``rsz::Rebuffer::fullyRebuffer`` and ``gpl::TimingBase::executeTimingDriven``), with the
installed OpenROAD. Placement stays wirelength-driven, as the README's weaknesses say.
