Mutation survivors
------------------

Five mutants survived the mutation group of ``full3``. The registers run was extended for one of
them, and the rerun ``signoff run signoff/tsi24.toml -j 4 --only lock,design,bench,mutants,coverage
--out build/signoff/mutants-s3`` gave the figures below. The other four change state that no port
shows, or shows it only in a case that no run builds.

.. list-table::
   :header-rows: 1

   * - mutant
     - place
     - ``full3``
     - ``mutants-s3``
   * - 12
     - ``rtl/clock_gate.sv:8``
     - survived
     - survived
   * - 15
     - ``rtl/sync_2ff.sv:12``
     - survived
     - survived
   * - 21
     - ``rtl/grp_align.sv:543``
     - survived
     - survived
   * - 91 (control)
     - ``rtl/slot_map.sv:73``
     - survived
     - caught by ``test=registers``
   * - 96 (control)
     - ``rtl/ing_pointer.sv:231``
     - survived
     - survived
   * - caught, all / control (bar 26 / 14)
     -
     - 27 of 30 / 18 of 20
     - 27 of 30 / 19 of 20

The bench and coverage groups passed in the same run, and ``make sim`` passed every run in 37.6 s
together. The bench was not run on the netlists (gatesim), so the new check has not been seen on
gates.

Mutant 91 (``rtl/slot_map.sv:73``, ``map_busy`` stuck at 0 in the swap condition) lets the maps
flip while a host access is in flight. The registers run now places a COMMAND write so that it is
decoded in the last core cycle before row 8 word 718, timed from ``egr_j0j1``. With MAP_SWAP alone
the swap must take that boundary. With MAP_WRITE, MAP_READ and MAP_SWAP together it must wait for
the next boundary, and MAP_DATA must return the word just written. The mutant swaps a frame early
and sends the read to the other map, so STATUS and MAP_DATA both fail.

Mutant 96 (``rtl/ing_pointer.sv:231``, bit 1 of ``ais_count`` inverted in the LOP and AIS branch)
counts consecutive all-ones pointer words as 0, 3, 2 in place of 0, 1, 2. Only the value 2 is
compared, and 3 steps to 2 as 1 does, so the third AIS word sets AIS in the same frame. Every
entry into LOP or AIS writes a count of 0, because the NORM branch only counts while the slot
stays in NORM. The count is read nowhere else, so the mutant is equivalent on every reachable
state, although the proof did not settle it in its time.

Mutant 15 (``rtl/sync_2ff.sv:12``, ``u_dsk_read.u_sync_pointer.stage`` never reset) changes the
synchronised write pointers only in the first core cycle after the datapath reset ends. The fill
sweep reads them in that cycle for slot 1 alone. That visit can set ``j1_old`` of slot 1 and
change the frame minimum of its path, and nothing else it feeds is read while the paths wait for
``ingress_ready``. The next J1 event of the slot clears ``j1_old``, and it must come before the
slot counts as fresh. The frame minimum is reset by the path's decision in every frame, and a
decision is only taken after three frames in RUN.

Mutant 21 (``rtl/grp_align.sv:543``, ``justify_decrement`` no longer cleared at ``frame_start``)
keeps a decrement flag set past the frame boundary. For a path in RUN the decision applied at the
same boundary rewrites the flag, and at a swap boundary it is rewritten at ``swap_done``, early in
row 0. The flag is read only for running paths and only in row 3 (H1/H2 bits, the H3 byte, the
pointer step, the counter pulse and the H3 read), and every entry into RUN clears it. A path
that is not running therefore carries the old flag without effect.

Mutant 12 (``rtl/clock_gate.sv:8``, ``test_mode`` stuck at 1 on SCE of the J1 clock gate of slot 0
in ``u_dsk_read``) loads ``j1_held[0]`` with the ingress J1 address in every core cycle. After a
reset, and until the first J1 capture, slot 0 has no fresh J1 and its age can only set
``j1_old``. In every frame the new address is also seen two core cycles before the capture. A
visit of slot 0 that falls in those two cycles carries the new J1 while the normal design carries
the previous one, and it changes an alignment only when the path of slot 0 is evaluated in that
sweep and the previous J1 is younger than the 384-byte skew limit. That needs a new pointer at
least 399 bytes earlier than the old one, and the sweep placed on those two cycles. No run builds
this case, and mutant 12 remains a survivor.
