j1-check-1: the J1 check of members that no egress slot shows
=============================================================

A running path must find the J1 flag of every member exactly where its egress pointer puts J1,
and any other flag is a J1 mismatch (the specification, Running). In the RTL of 75cc5ad, the same
as that of 7ae269c, ``ptr_gen`` compared the flags only on the three egress lanes of a word, from
the page read of each enabled entry's source. A member that no enabled egress slot takes was
therefore never compared, so a J1 flag out of place on it raised no alarm and left its path
running. Commit a033266 makes the check read ``page_scan_j1``, the flags of every source in source
order, and look up each source's path state at the same stages as an egress lane.

Two runs of the extra bench (``tests/extra/tsi24_extra_tb.sv``) show the defect at the pins. Both
were written from the specification and the interface, and both move the J1 of a hidden member 40
bytes earlier with one NDF frame (H1/H2 with NDF 1001 and the pointer less 40, then that pointer as
a normal pointer). Ingress is low 16 and high 48 in every path, at 0 ppm.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - run
     - case
     - expected at the pins
   * - ``hidden_member``
     - Group context 0 takes sources 2, 10 and 18 (head 10, J1 bytes 0, 100 and 200 bytes apart)
       on the egress slots of the same numbers, first on slot 2. Every other slot is a single
       path. Egress slot 18, the only entry that takes source 18, is disabled. The J1 of source 18
       moves once the group runs.
     - Slots 2 and 10 send payload up to the byte of the first flag out of place and FF for the
       40 bytes after it. GROUP_STATUS reads 0x0101 four frames after the move, and the group has
       started again with NDF 1001.
   * - ``hidden_single``
     - 24 single paths, egress slot 13 alone disabled. Slot 14 carries its J1 in the same ingress
       word as slot 13, so the two paths start with the same pointer. The J1 of slot 13 moves one
       frame after the paths run, and eight frames later the same map with slot 13 enabled is
       swapped in.
     - Slot 13 sends NDF 0110 with the pointer of path 14 less 40 (one byte either way) in both
       captured frames, H3 00, and its path's payload from row 0 column 3 of the first frame on,
       with its J1 at that pointer.

The bench is the same on both RTLs: commit bb358e3's ``tests/`` on the working tree of a033266,
and copied into an export (``git archive``) of 75cc5ad. Each was built and run with::

   make sim-extra TB_JOBS=4

Verilator 5.046 was used, and the machine carried a routing run of another build at the same time,
so the wall times vary by about a fifth from run to run.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - 75cc5ad
     - a033266
   * - ``justification``
     - BENCH PASS 21.33 s
     - BENCH PASS 15.60 s
   * - ``waiting``
     - BENCH PASS 9.93 s
     - BENCH PASS 9.11 s
   * - ``lop_exit``
     - BENCH PASS 18.81 s
     - BENCH PASS 14.45 s
   * - ``skew_limit``
     - BENCH PASS 15.18 s
     - BENCH PASS 14.82 s
   * - ``tap_powerup``
     - BENCH PASS 9.39 s
     - BENCH PASS 10.01 s
   * - ``late_enable``
     - BENCH PASS 8.88 s
     - BENCH PASS 8.30 s
   * - ``unprovision``
     - BENCH PASS 8.51 s
     - BENCH PASS 8.09 s
   * - ``stop_timing``
     - BENCH PASS 11.66 s
     - BENCH PASS 10.37 s
   * - ``hidden_member``
     - BENCH FAIL 13.04 s
     - BENCH PASS 13.69 s
   * - ``hidden_single``
     - BENCH FAIL 13.74 s
     - BENCH PASS 15.11 s

On 75cc5ad the group kept running past the flag out of place, and slot 13 showed the pointer that
it had before the move::

   1375503685 ERROR egress slot 2 sent 31 1 bytes after the J1 of hidden slot 18 out of place, expected FF from its next byte
   1375503685 ERROR egress slot 10 sent 8c 1 bytes after the J1 of hidden slot 18 out of place, expected FF from its next byte
   1558618085 ERROR register 17 GROUP_STATUS four frames after the J1 move of hidden slot 18 reads 0100, expected 0101 (mask ffff)
   1558618085 ERROR group 0 not aligned again four frames after the J1 move of hidden slot 18 (starts 1)

   2125498885 ERROR egress slot 13 sent H1/H2 61f8 in its first row 3 after its enable, expected NDF 0110 with pointer 464 (one byte either way)
   2125498885 ERROR egress slot 13 sent H1/H2/H3 ffff ff in row 3 of frame 1 after its enable, expected 61d0 00
   2125498885 ERROR egress slot 13 sent ff at SPE byte 465 after its enable, expected 3c of its path with pointer 464

Slot 13 sent 504, the pointer of path 14, and its J1 left 40 bytes earlier. The lane check then
found the mismatch, and the path stopped from byte 465 and aligned again. On a033266 the group
stopped after the flag and ran again with pointer 342 (383 before), and slot 13 showed 464::

   1375503685 slot 18 J1 out of place at SPE byte 1909 of the capture, pointer 383
   1417469080 egress frame 11: path 10 starts, pointer 342
   2125498885 egress slot 13 shows pointer 464

The ten runs took 119.6 s together on a033266, of which the eight earlier runs took 90.8 s.
The locked bench passed on a033266 with the same build (``make sim TB_JOBS=4``, 11 of 11, 160 s
together, and ``ndf`` alone in 37 s).

Four group contexts
-------------------

``make sim-extra GROUP_CONTEXTS=4`` builds the extra bench in ``build/extra_4`` with the design's
``GROUP_CONTEXTS`` set to 4 (a define and ``defparam`` since cdb2472; the first form, a parameter
of the bench passed to ``tsi24``, stopped the sign-off command's mutant build, whose netlist of
``tsi24`` has no parameter). The monitor takes 8 from the bench package, which only matters for
context indices 4 to 7. Both runs use context 0. The table gives the runs with the first form;
with cdb2472 on a033266 the two passed again at 4 contexts (14.21 s and 18.50 s) and
``unprovision`` failed as below.

.. list-table::
   :header-rows: 1

   * - run at 4 contexts
     - 75cc5ad
     - a033266
   * - ``hidden_member``
     - BENCH FAIL 11.75 s
     - BENCH PASS 11.75 s
   * - ``hidden_single``
     - BENCH FAIL 17.23 s
     - BENCH PASS 13.23 s

The errors on 75cc5ad were the same as at 8 contexts. ``unprovision``, whose group 5 lies above
the fourth context, failed at 4 contexts on a033266 (``path 9 not running by egress frame 8``),
which shows that the parameter reached the design. The other extra runs were not run at 4.

Sign-off's bench groups
-----------------------

Commit 626e180 adds both runs to the extra bench of ``signoff/tsi24.toml``. On cdb2472,
``signoff run signoff/tsi24.toml -j 6 --only lock,design,bench,mutants,coverage`` passed every
group it ran, beside a layout build that held 8 threads::

   PASS  bench        17 of 17 items passed, 108 s
   PASS  coverage     3 of 3 items passed, 116 s
   PASS  mutants      2 of 2 items passed, 1838 s
         note: all: 90.0% by the design's own bench alone, which is what binds at a release
         note: control: 90.0% by the design's own bench alone, which is what binds at a release

The survivors are those of signoff-11: 15, 23 and 30 of the 30 drawn, and 101 among the control
mutants, which the two new runs do not catch either. Lines and branches stay at 99.2% and 95.1%.
The first attempt, on 626e180, stopped in the mutant group's build, since the bench passed
``GROUP_CONTEXTS`` to a netlist of ``tsi24`` that has no parameter; cdb2472 sets it by a define.

Second form of the mend
-----------------------

The first form (a033266) looked up each scanned source's head and path state through a copy of
the egress lanes' pipeline: about 200 flip-flops and the candidate multiplexers. The clean build
of that commit placed at 54.90% with the spares (``check_floorplan``), and the CI trial of 825dbbb
failed there::

   check_floorplan: utilization 54.90 % with spares, 54.34 % without
   check_floorplan: FAIL utilization 54.90 % is not within 1 point of 53 %

Commit aba2224 makes the check per path instead. For each path, the J1 flags of the sources
scanned in the word (``e_scan_head``, the head lookup that the pointer capture already uses) are
compared with the path's pointer, justification and captured state as they stand at the strobe,
and running is taken from the cycle before (``check_running``, 24 flip-flops), so that the word
after a mismatch is not judged again while the path state leaves RUN. The flow's spare budget
falls from 22,000 to 15,000 um2. ``make place check-floorplan FLOW_THREADS=4`` on each:

.. list-table::
   :header-rows: 1

   * - commit
     - logic cells after synthesis
     - placed utilization, without and with spares
     - spare clusters
   * - 75cc5ad (before the mend)
     - 43,653
     - 53.43%, 53.99%
     - 132
   * - a033266 (first form; clean build at 8 threads)
     - 45,811
     - 54.34%, 54.90%
     - 132
   * - aba2224 before the budget change
     - 43,993
     - 53.55%, 54.11%
     - 132
   * - aba2224
     - 43,993
     - 53.55%, 53.93%
     - 90

On the RTL of aba2224 the locked bench (12 of 12) and the extra bench (10 of 10,
``hidden_member`` 11.73 s and ``hidden_single`` 14.08 s) passed, ``make gating-equiv`` proved
21,779 of 21,779 cells with the gold patch carrying the second form, and ``verilator --lint-only``
at 4, 6 and 8 contexts gave no error and no warning in ``ptr_gen`` beyond those of the gated
arrays. The tables above with the fail and pass on 75cc5ad were made with the first form.

The CI trial of aba2224 (``.ci/run`` on a clean clone with an empty HOME, beside a layout build)
ran the sign-off command's bench groups on the second form and passed them: bench 17 of 17,
coverage 3 of 3, and mutants 90.0% of all and of the control mutants by the locked bench alone
(1,544 s), with the same survivors (15, 23, 30 and 101). Its flow part failed on the version-tie
check, which 1321763 mends (the twin of bit 30 stood 10.92 um from its tie after the smaller
spare budget).

Not checked
-----------

- No gate-level simulation was made of the two runs.
- The pointer after a realignment is checked only in ``hidden_single``, within one byte of the
  twin path's pointer less 40. The specification gives no exact delay from the fill reaching the
  hold point to the start, and the group in ``hidden_member`` moved by 41 bytes. Its new pointer is
  checked by the monitor alone (J1 at the NDF pointer, payload after it).
- ``hidden_member`` checks FF for 40 bytes after the flag. The monitor checks the rest of the
  stop (H1/H2 FFFF in the next frame) and the start that follows.
- Only a J1 moved earlier was tried. A hidden member whose J1 is late, so that the missing flag
  comes first, or whose flag falls in H3 of a decrement, was not.
- ``make model`` was not run for this record. ``make gating-equiv`` passed on a033266 with the gold
  patch of that commit (21,989 of 21,989 cells proven).
