mutants-eco1-1: the patched bench and the release mutant bar
============================================================

At a release the sign-off command counts the design's own bench alone for mutants. On release
1.2's patched sources that bench caught 25 of the 30 mutants drawn over all modules (run of
2026-12-23 on the patched sources of eco1-2), one short of 26. The survivors were 15, 23, 30, 31
and 33, and only the extra bench's ``+test=justification`` caught 31.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - what a test can see
   * - 15
     - ``u_dsk_read.u_sync_pointer.stage`` never reset
     - nothing after the first two core cycles of a reset: the stages keep sampling the write
       pointer, which its own reset holds at 0
   * - 23
     - ``frame_start`` stuck at 0 in the clear of ``justify_decrement``
     - nothing that the egress shows: ``apply`` rewrites the flag at the same boundary, and where
       it does not (a path out of RUN, or a swap that changes the path) every reader is gated by
       the path running, and the flag is cleared on entry to RUN
   * - 30
     - ``u_ptr_gen.entry_copy`` never reset
     - only the H1/H2 of the first frame after a reset, which every path sends as AIS
   * - 31
     - the clear of ``justify_decrement`` on entry to RUN stuck at 0
     - a path that realigns in the frame of a negative justification and runs again before row
       3 sends a second decrement
   * - 33
     - ``spread <= SKEW_LIMIT`` stuck at 1 in ``commit``
     - nothing: every member's age is at most 384 when the path may commit, so the spread is too

Only 31 can be reached by a short test. The realignment case of the extra bench was therefore
added to the patched bench's run ``+test=skew``, after a chip reset that follows the skew case,
because the bench already has its twelve runs. It counts its path starts and justifications from
its own reset, since the monitor's counts run on through a chip reset.

Runs
----

- ``+test=skew`` of the patched bench on the patched RTL: ``BENCH PASS``, 4 ms simulated in
  9.7 s (1 ms and 3.8 s before the case).
- The same run on the patched RTL with mutant 31 applied by hand (the clear of
  ``justify_decrement`` at the entry to RUN removed): ``BENCH FAIL``, first on
  ``egress frame 26: path 0 pointer 566, H1/H2 93d2`` and the same for every path.
- ``signoff run signoff/tsi24_eco1.toml --only mutants -j 6`` (927 s):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 927 s
         note: all: 86.7% by the design's own bench alone, which is what binds at a release
         note: survivor 15 (all): ... u_core.u_dsk_read.u_sync_pointer.stage is never reset
         note: survivor 23 (all): ... u_core.u_ptr_gen.frame_start stuck at 0 as the condition of
               'if (frame_start) begin', in the logic of u_core.u_grp_align.justify_decrement
         note: survivor 30 (all): ... u_core.u_ptr_gen.entry_copy is never reset
         note: survivor 33 (all): ... 'spread <= SKEW_LIMIT' stuck at 1, in the logic of
               u_core.u_grp_align.commit
         note: control: 90.0% by the design's own bench alone, which is what binds at a release

The patched bench alone now catches 26 of 30 over all modules and 18 of 20 in control logic, so
the pending row for release 1.2's mutant bar is removed. Mutants 15, 23, 30 and 33 stay survivors:
the reasons above were found by reading the RTL and were not proved, and the command's own proof
did not decide them within its limit. The case adds about 6 s to the bench, whose twelve runs
took 66 s together in the bench group of eco1-2, over the 40 s aimed for.
