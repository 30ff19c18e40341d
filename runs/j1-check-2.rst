j1-check-2: a late J1, upstream justifications and H3 on members that no egress slot shows
==========================================================================================

The J1 flag of every member of a running path must come out exactly where the path's egress
pointer puts J1, and a flag anywhere else or its absence there is a J1 mismatch (the specification,
Running). Since a033266, and in its second form since aba2224, ``ptr_gen`` compares the flags of
every member in source order, whether an egress slot shows the member or not. j1-check-1 showed
this with J1 bytes moved earlier. A J1 moved later, whose missing flag comes first, and a J1 read
in H3 of a decrement were not tried.

The extra-bench run ``hidden_moves`` (``tests/extra/tsi24_extra_tb.sv``, commit 04b37d4) covers
both, together with upstream justifications of a hidden member. It was written from the
specification and the interface. Two groups run beside 18 single paths, and each group has one
member that no enabled egress slot takes. Group 0 has low 16 and high 48, group 1 low 40 and high
8, so that group 1 makes a negative justification in every fourth frame.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - phase
     - case
     - expected at the pins and registers
   * - justifications
     - Group context 0 takes sources 2, 10 and 18 (head 10, first on slot 2, J1 bytes 0, 100 and
       200 bytes apart). Egress slot 18 is disabled. Source 18 takes an increment in one fabric
       frame and a decrement in the next.
     - INGRESS_POINTER_EVENTS of slot 18 reads 0x0101 and GROUP_STATUS 0x0300. Group 0 keeps its
       pointer and does not start again, and slots 2 and 10 carry their payload throughout.
   * - late J1
     - One NDF frame on source 18 moves its J1 40 bytes later.
     - Slots 2 and 10 send payload up to and including their J1 at the old position, and FF for
       the 40 bytes after it. GROUP_STATUS reads 0x0301 four frames after the move, and group 0
       has started again with NDF 1001.
   * - H3
     - Group context 1 takes sources 5, 13 and 21 (head 13, first on slot 5). Egress slot 21 is
       disabled. The group starts with pointer 2, and its decrements take the pointer to 1, 0 and
       then 782.
     - In the decrement from 0, slots 5 and 13 send their J1 byte in H3. Group 1 runs from its
       start to the end with no alarm, GROUP_STATUS reads 0x0300 at the end, GROUP_ALARM 0x0000,
       and EGRESS_JUSTIFICATIONS of heads 10 and 13 equal the justifications sent on the line.

An upstream increment leaves out the stuff byte and a decrement adds H3 as payload (the
specification, Writing the store), so the J1 bytes of the slot stay 783 payload bytes apart in its
ring and only its fill moves by one byte. No mismatch is therefore expected from them. The
fabric source of the bench does not generate a decrement from pointer 0 (it stops the run with an
error), so the ingress case in which a slot's own J1 arrives in H3 was not tried. The H3 case
above is the one that the J1 check itself reads, the decrement of the egress pointer from 0 to
782.

The bench of 04b37d4 was built and run on its own tree, whose ``rtl/`` is that of aba2224, and
copied into an export (``git archive``) of 75cc5ad. Each was run with::

   make sim-extra TB_JOBS=3
   make sim-extra GROUP_CONTEXTS=4 TB_JOBS=3

On 75cc5ad only ``hidden_moves`` was run (``EXTRA_RUNS=hidden_moves``). Verilator 5.046 was used,
and the machine carried another large job at the same time, so the wall times vary by about a
fifth from run to run.

Results
-------

.. list-table::
   :header-rows: 1

   * - RTL
     - ``hidden_moves``, 8 contexts
     - ``hidden_moves``, 4 contexts
     - other extra runs
   * - aba2224
     - BENCH PASS 18.59 s
     - BENCH PASS 17.56 s
     - 10 of 10 pass at 8 contexts, 8 of 10 at 4
   * - 75cc5ad
     - BENCH FAIL 20.10 s
     - BENCH FAIL 18.82 s
     - not run

On aba2224 the group stopped at the missing flag and ran again 40 bytes later, and group 1
passed 0 in frame 18::

   917481925 group 0 runs with pointer 383, group 1 with pointer 2 from egress frame 6
   1542468280 egress frame 12: path 10 stops
   1625502085 slot 18 J1 missing at SPE byte 383 of the capture, pointer 383
   1808616485 group 0 runs again with pointer 423
   2431052485 group 1 took pointer 0 to 782 in egress frame 18

On 75cc5ad, at both context counts, the late J1 phase failed, and the justification and H3 phases
passed as they do on aba2224::

   1625502085 ERROR egress slot 2 sent f1 1 bytes after the missing J1 of hidden slot 18, expected FF from its next byte
   1625502085 ERROR egress slot 10 sent 65 1 bytes after the missing J1 of hidden slot 18, expected FF from its next byte
   1808616485 ERROR register 17 GROUP_STATUS four frames after the J1 move of hidden slot 18 reads 0300, expected 0301 (mask ffff)
   1808616485 ERROR group 0 not aligned again four frames after the J1 move of hidden slot 18 (starts 1)

At 4 contexts ``skew_limit`` and ``unprovision`` fail on aba2224, because they provision group
contexts 4 to 7. Every error names one of those groups or path 9 of group 5.

The two phases that expect no alarm were each seen to fail once, on a change to a copy of the RTL
that was made for this record and not committed.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - change
     - ``hidden_moves``
   * - ``dsk_write`` leaves out H3 of an upstream decrement, on aba2224
     - FAIL in the justification phase: ``GROUP_STATUS after the justifications of hidden slot 18
       reads 0201, expected 0300``, then ``path 10 stopped (H1/H2 FFFF)``
   * - the same on 75cc5ad
     - no error in the justification phase, and the late J1 phase fails as above, so the alarm on
       aba2224 comes from the check of the hidden member
   * - ``ptr_gen`` expects no J1 flag in H3, on aba2224
     - FAIL in the H3 phase: ``egress frame 18 row 3 TOH group 2 slot 13: ff, expected 15``,
       then ``GROUP_STATUS at the end reads 0302, expected 0300``

Time
----

``hidden_moves`` simulates 2.44 ms (19.5 frames) and took 16 to 20 s of wall time here, at 120 to
170 us of simulated time per second. Group 1 sets the length, because its pointer needs three
decrements four frames apart. A start pointer of 0 would save four frames, but the start pointer
moves by a byte or two with the delay (a delay one byte shorter gave 0), and a start at 782 would
need a whole walk round the SPE. The run therefore starts at 2 and accepts 0 to 3. With it the
extra bench at 8 contexts took 132.2 s for its 11 runs, against 113.6 s for the 10 others in the
same pass. The mutant group of the sign-off command runs the extra bench again for every
surviving mutant, so the run should add about 20 s for each survivor, an estimate that was not
measured.

Not checked
-----------

- ``signoff run`` was not run, so neither the bench group nor the mutant score with
  ``hidden_moves`` was measured, and no gate-level simulation of the run was made.
- A decrement from pointer 0 at the ingress (a slot's own J1 in H3) was not generated.
- Only one late move (40 bytes, on the member with the latest J1) and one increment and decrement
  pair were tried. The pointer of group 0 after its realignment is checked by the monitor alone.
- The FF after the missing flag is checked for 40 bytes. The monitor checks the rest of the stop
  and the start that follows.
- The other extra runs were not run on 75cc5ad for this record.
