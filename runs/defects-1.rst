defects-1: six function defects of 279d045, their tests and mends
==================================================================

Six defects of the RTL at commit 279d045 were shown at the pins in simulation. Each has a test
of its own in the extra bench (``tests/extra/tsi24_extra_tb.sv``), written from the interface and
the specification. Every test fails on the RTL of 279d045 and passes on that of 7ae269c. The runs
below were made with ``make sim-extra`` (Verilator 5.046): on 7ae269c in its own checkout, and with
7ae269c's bench files on a checkout of 279d045.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - test
     - defect and mend
     - first error on 279d045
   * - ``lop_exit``
     - A NEW frame that was the eighth INVALID-or-NEW frame in NORM took the slot to LOP and also
       cleared its new-value count, so LOP lasted two frames too long. The LOP entry now keeps
       the count (``ing_pointer``).
     - ``slot 4 after its third NEW frame (source frame 13): INGRESS_LOP 1 INGRESS_AIS 0,
       expected NORM``
   * - ``skew_limit``
     - A group skewed by 380 to 382 bytes never aligned, because the alignment check comes a few
       bytes after the latest J1 and the earliest member's address had expired at 384 bytes.
       ``grp_align`` now holds the spread of the ages to 383 bytes and expires an address only
       above 500.
     - ``group 0 (slots 0, 1 and 2, J1 skew 382 bytes) not running four frames after the swap``
   * - ``tap_powerup``
     - With ``trst_n`` never asserted, ``test_mode`` or an MBIST request could survive ``rst_n``
       from power-up. ``rst_n`` now clears both, and the algorithm field, through a reset
       synchroniser on ``tck`` (``tap``).
     - ``egress word 0 after rst_n with the TAP left in SCAN_MODE: 000000 spe 1 j0j1 0 par 0,
       expected f6f6f6 of row 0``
   * - ``late_enable``
     - A path that ran while no egress slot showed it had no egress pointer, so a slot enabled on
       it later sent FF in H1, H2 and H3. ``ptr_gen`` now takes the pointer from J1 flags read
       from the reorder page in source order (``reorder``), whatever the egress entries hold.
     - ``egress slot 1, enabled at the swap, sent H1/H2 ffff in its first row 3, expected its
       path pointer with NDF 0110``
   * - ``unprovision``
     - A group context taken out of use at a swap kept its members running until a whole pass
       over the table words, so they sent payload in row 0 of the new map. A swap now restarts
       the pass at the context words (``slot_map``), and provisioning follows the new map from
       the end of the swap (``grp_align``).
     - ``egress slot 4: payload wrong from window offset 522`` (the locked monitor), then the
       test's own ``sent 2a in row 0 column 3``
   * - ``stop_timing``
     - After a J1 mismatch, a member read early in the next round sent one more payload byte.
       ``ptr_gen`` now looks up the path state at its last stage and counts a J1 mismatch of the
       word before as stopped.
     - ``egress slot 0 sent 2a 1 bytes after the J1 of slot 21 out of place, expected FF from its
       next byte``

Results on 7ae269c (wall time with four cores shared with another build)::

   justification  BENCH PASS   17.05 s
   waiting        BENCH PASS   10.07 s
   lop_exit       BENCH PASS   17.24 s
   skew_limit     BENCH PASS   15.20 s
   tap_powerup    BENCH PASS    8.09 s
   late_enable    BENCH PASS    9.19 s
   unprovision    BENCH PASS    7.55 s
   stop_timing    BENCH PASS    9.87 s

On 279d045 with the same bench, ``justification`` and ``waiting`` passed and the six new runs
failed. The locked bench passed on 7ae269c (the 11 runs of ``make sim``, and ``ndf`` run alone), and the model's
own tests (``make model``) passed 28 of 28, with new cases for the LOP entry, the skew limits and
a path shown by a swap after running unseen.

Skew. A throw-away sweep of two-member groups (90 runs, three J1 phases and 15 ingress clock
offsets) gave alignment at 380 to 382 bytes either way round and the alarm at 384, 385 and 398
bytes on the mended RTL. A 383-byte skew led by the other member raised the alarm in 6 of 45
runs, so the interface gives 383 and 384 bytes as a band where either outcome can happen. On
279d045 382 bytes never aligned and 380 or 381 failed in one run of three.

TAP. A throw-away copy of the locked bench with ``trst_n`` high and ``tck`` idle started the TAP
from forced power-up states. On 279d045 ``test_mode`` at 1 gave 39 egress errors and an MBIST
request with March C- stopped the egress for good. On the mended RTL all five states passed.
Pre-layout timing of the new synchroniser (OpenSTA on the synthesized netlist at the slow corner)
left 4.46 ns from ``rst_n``, and 47.7 ns of recovery and 0.60 ns of removal on ``tck``. No timing
exception or crossing entry was added.

Not covered, and listed in the README:

- The other causes of a stop (an absent member, read underflow, a fill alarm) now reach the
  egress from the first word loaded after the path state leaves RUN. A word loaded in the cycle of
  the change can still be sent, and the moment of an absence is not visible at the pins, so no
  test pins it down. ``stop_timing`` covers the J1 mismatch alone.
- ``unprovision`` covers a context taken out of use. A context index at or above
  ``GROUP_CONTEXTS`` needs a build with fewer than 8 contexts, which the bench cannot make (its
  package fixes 8). It was run only in a throw-away bench at 4 contexts.
- A hidden member's J1 flag is still checked only where an egress slot shows it.
- ``tap_powerup`` reaches the test states through ``tms`` with ``trst_n`` high, not through random
  power-up values.
