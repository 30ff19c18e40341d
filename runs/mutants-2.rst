mutants-2: survivors 23 and 101 on the justification flags
==========================================================

``grp_align`` keeps two flags per path, ``justify_increment`` and ``justify_decrement``. Both are
cleared at every frame boundary (``frame_start``) and on entry to RUN, and they are loaded from the
path's decision at the apply event, which is the frame boundary or, at a swap, the end of the member
compare (``swap_done``). The load is taken only by a path in RUN whose member set did not change at
the swap. The sign-off command's mutant group leaves two changes to these flags alive against the
locked bench and the extra bench.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - mutant
     - line
     - change
   * - 23
     - ``rtl/grp_align.sv:687``
     - ``frame_start`` stuck at 0 in the logic of ``justify_decrement`` alone, so the decrement flag
       is no longer cleared at the frame boundary
   * - 101
     - ``rtl/grp_align.sv:697``
     - the RUN and member-set condition stuck at 1 in the logic of ``justify_increment`` alone, so
       the increment flag takes ``next_increment`` at every apply

Both mutants are judged unobservable at the pins and registers. This rests on the argument below
and on the simulations that follow it, and it is not a proof.

Reads of the flags
------------------

Every read of the flags is gated by the path's state, directly or through a pointer that only a
running path captures.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - read
     - gate
   * - ``grp_align`` read requests (``path_read``)
     - ``state == RUN``, from the same registers, so the flag and the state change on the same edge
   * - ``ptr_gen`` J1 check (``payload``)
     - ``path_j1_mismatch`` needs ``path_running`` and ``path_captured``
   * - ``ptr_gen`` pointer step at H3
     - ``path_running`` and ``path_captured``
   * - ``ptr_gen`` H1/H2 value, NDF and H3 byte (``e_increment``, ``e_decrement``)
     - ``lane_pointer_ais``, which needs ``e_running`` and ``e_captured``, and row 3 only
   * - ``ptr_gen`` stuff byte (``e_stuff_round && e_increment``)
     - ``lane_ais``, which needs ``e_running``
   * - EGRESS_JUSTIFICATIONS (``ndf_sent & justify_*``)
     - ``ndf_sent`` pulses only after a first member of a running, captured path has sent H2 in row 3

``path_captured`` is cleared while a path is not in RUN and is set only by its first J1 byte after
entry. Both flags are cleared on that entry, so they are 0 by the time the path has captured.

The stuff byte is the one read that needs no captured pointer, and it has a timing exception. The
flags reach stage e of ``ptr_gen`` two registers after ``grp_align`` (``d_state_candidate``, then
``e_increment``), while the running bit takes one (``e_running``). A path that enters RUN with a
flag set therefore shows the old flag with ``e_running`` set for exactly one cycle, two cycles
after the ``visit_last`` of the entry. A probe on the unmutated RTL (``+test=justification``, which
enters RUN with ``justify_decrement`` kept from a realignment) placed these cycles as follows,
counted from the cycle after ``frame_start``:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - event
     - cycles
   * - ``visit_last``
     - 2 modulo 24 (4370 and 4394 around row 3)
   * - stage e holds the stuff byte (row 3, offset 0)
     - 4373 to 4388, two cycles per word
   * - stale flag with ``e_running`` set
     - 4 modulo 24, phase 0 (2380, 2428, 2740, 2788 seen, bytes FF)

A stale cycle falls in word 3 of byte times 1 modulo 3 or in word 7 of byte times 2 modulo 3. The
stuff byte is byte time 273, which is 0 modulo 3, and the frame is 12,960 cycles, a multiple of 24,
so the relation holds in every frame. ``egr_clk`` runs through a DATAPATH_RESET while the sweep
and the frame counters restart, so a release on the other phase of ``egr_clk`` moves ``visit_last``
one cycle earlier against the frame. The same probe, with DATAPATH_RESET set and cleared through
CONTROL after the bring-up and the release moved by one core cycle at a time, saw both cases:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - release
     - ``visit_last``
     - stale cycle
     - stale cycles seen
   * - power-up, or offsets 1 and 3
     - 2 modulo 24
     - 4 modulo 24, phase 0
     - 2380, 2740, 2788
   * - offsets 0 and 2
     - 1 modulo 24
     - 3 modulo 24, phase 1
     - 2379, 2739, 2787

The second case lands in the same words, one cycle earlier, on the phase whose stage-e byte
``egr_out`` never loads. In both cases the stuff byte is missed. These four probe runs ended in
BENCH FAIL (40 errors each), because ``+test=justification`` does not expect a datapath reset and
flags the egress held low, and they were read for the cycle positions alone.

Mutant 23
~~~~~~~~~

Without the clear, a set decrement flag survives a frame boundary only where the apply does not
reload it at that edge:

* The path is not in RUN at the boundary. The flag is then held until the next entry to RUN, which
  clears it, and every read above is gated meanwhile.
* The boundary carries a swap. The flag is held from ``frame_start`` to ``swap_done``, about 15
  cycles into row 0, where a path in RUN with an unchanged member set reloads it from
  ``next_decrement`` (0, because no decision follows a justification within three frames). Every
  read of the decrement flag lies in row 3. A path whose member set changed leaves RUN on the same
  edge.

``swap_done`` follows every swap at the end of the first pass over the map, and ``slot_map`` and
``grp_align`` share ``datapath_reset_n``, so an apply cannot be skipped for a whole frame.

Mutant 101
~~~~~~~~~~

``next_increment`` is set only by a decision taken while the path is in RUN. The mutant differs
from the RTL only when the apply finds the path out of RUN (it left RUN between the decision in
row 8 and the boundary) or finds its member set changed at the swap, which sends it to WAIT on the
same edge. In both cases the path is not in RUN after the edge, and the flag stays set only until
the next ``frame_start`` or the next entry to RUN, which clears it. The stale cycle above is the
only read that an entry leaves open, and it misses the stuff byte.

Simulations
-----------

Each mutant was applied to a copy of ``rtl/`` under ``build/`` with a shadow register of the
unmutated flag, which counts the cycles where the two differ. The extra bench was then built by hand
with the verilator command of ``tests/extra/extra.mk``::

   cp -r rtl build/mut23/     # one line edited in build/mut23/rtl/grp_align.sv
   verilator --binary --timing -O3 ... --top-module tsi24_extra_tb tb/... tests/extra/tsi24_extra_tb.sv \
     build/mut23/rtl/*.sv ...
   build/mut23/obj/Vtsi24_extra_tb +test=justification +period_ns=9.645

Every one of the 11 runs passed on both mutants, and none reached a cycle where the mutated flag
differs from the shadow. Two runs written for this check reach those states, and the egress words at
``egr_clk`` were written to a file on the RTL and on the mutant and compared:

.. list-table::
   :header-rows: 1
   :widths: 12 44 22 22

   * - mutant
     - sequence
     - differing cycles
     - pins and registers
   * - 23
     - 24 single paths with low 40 and high 8, every path decrements, and a swap to the same map at
       the next boundary
     - 360, all in RUN
     - 96,790 egress words equal, EGRESS_JUSTIFICATIONS equal (0x0100)
   * - 101
     - 24 single paths with low and high 24, three upstream increments on every slot so the next
       decision is positive, and a swap at that boundary that takes the even sources out
     - 155,340, all out of RUN (12 paths)
     - 90,310 egress words equal, EGRESS_JUSTIFICATIONS equal (0x0001 odd, 0x0000 even)

Both runs passed on the RTL and on the mutants, at 13 to 14 s each. They cannot fail on either
mutant, so they are not added to the extra bench, and no test or RTL file changes with this
record. The 11 runs took 8.3 to 17.5 s each on the mutant builds. On the unmodified RTL of 9d0efe8,
``make sim-extra TB_JOBS=4`` passed every run (8.0 to 15.3 s each, 129 s in all).

Not tried
---------

The locked bench was not run on the mutants, nor were gate-level or mutated-netlist runs. The
scratch runs were built at 8 group contexts only. The stale cycle was placed on the unmutated RTL
with the decrement flag, and no run made a path enter RUN with the increment flag that mutant 101
sets. No formal check compared the mutated and unmutated designs at the pins.
