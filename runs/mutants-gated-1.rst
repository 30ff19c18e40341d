mutants-gated-1: mutation survivors on the clock-gated RTL
==========================================================

The sign-off command's mutation check on the clock-gated RTL, with the locked bench alone, caught
25 of 30 mutants drawn over all modules, one short of the bar of 26, and 17 of 20 in control logic::

   all fail 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
   control pass 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

The gated RTL's new text moved the draw onto cases that the locked bench never drives: thresholds
with low above high, a path that realigns and runs again inside the frame of a justification
decision, and a path that waits while other waiting paths hold fresh J1 addresses. Each of the
mutants in ``grp_align`` acts on one path or on a range of slots, which the mutated netlist shows
in its decodes of ``decide_path`` and ``visit_slot``. The change of mutant 92 is taken only when
``decide_path`` is 15::

   assign _04211_ = _14416_ == 4'hf;
   assign _04582_ = _05322_ ? _06979_ : _14715_;

.. list-table::
   :header-rows: 1
   :widths: 8 12 50 30

   * - mutant
     - draw
     - change
     - with the extra bench
   * - 1
     - all
     - ``ptr_gen.e_member`` never reset
     - survives, not observable
   * - 15
     - all
     - ``dsk_read.u_sync_pointer.stage`` never reset
     - survives, not observable
   * - 23
     - all
     - no clear of ``justify_decrement`` at the frame boundary (path 21)
     - survives, not observable
   * - 31
     - all
     - ``ptr_gen.entry_copy`` never reset
     - survives, not observable
   * - 32
     - all
     - no clear of the justification flags on entry to RUN (path 17)
     - caught by ``+test=justification``
   * - 92
     - control
     - increment decided above high as well (path 15)
     - caught by ``+test=justification``
   * - 102
     - control
     - ``justify_increment`` loaded at every decision apply, whatever the state (path 13)
     - survives, not observable
   * - 108
     - control
     - ``visit_unseen`` set at every visit of slots 0 to 8
     - caught by ``+test=waiting``

Extra bench
-----------

``tests/extra/tsi24_extra_tb.sv`` instantiates ``tsi24`` as ``dut`` with the locked bench's
fabric source, egress monitor and SPI master, and checks against the specification's
Justification and Alignment sections and the interface's EGRESS_JUSTIFICATIONS register. It runs
the ingress at exactly half the core rate, measures the ingress position at an egress frame
boundary and then places every J1 in the egress frame by its slot's pointer. Its cases cover all
24 paths, so that they do not depend on the path that a draw picks. ``make sim-extra`` runs both.

* ``+test=justification`` provisions 24 single paths with low 40 and high 8, whose J1 bytes
  arrive two bytes apart early in egress row 0. Every path must make one negative justification
  four frames after its NDF, with no positive one. In the frame of the next decision the fabric
  moves every J1 80 bytes on with an NDF. Each path misses its J1, realigns on the moved one and
  runs again ahead of row 3. It must send NDF 1001 with its new pointer and H3 00, and its
  register must count the first justification alone.
* ``+test=waiting`` gives paths 0 and 1 a hold point of 0, so they never align, with J1 bytes
  60 bytes before and 100 bytes after the provisioning boundary. Path 2, with its J1 at byte 420,
  must run within two frames of the swap, and paths 0 and 1 must never start.

Mutant 92 sends both pointer inversions in path 15's first justification. Mutant 32 keeps the
decrement flag of path 17 into its new run, so the NDF carries the decremented pointer, H3 carries
data and the register counts two::

   917472280 ERROR egress frame 7: path 15 pointer 597, H1/H2 61aa
   1417469080 ERROR egress frame 11: path 17 pointer 599, H1/H2 93fc
   1417623400 ERROR egress frame 11 row 3 TOH group 2 slot 17: 81, expected 00
   1616026885 ERROR EGRESS_JUSTIFICATIONS 17 reads 0200, the line carried 0 positive 1 negative

Mutant 108 leaves paths 0 and 1 wanted in every sweep, and the lower head wins the single check
of the sweep, so path 2 is never checked while its J1 is young::

   694952485 ERROR path 2 not running two frames after the swap of frame 3

Before the second sign-off run the bench was built against the first run's mutated design in the
way of that run's own bench build (the flattened ``tsi24`` of ``mutated.v`` with ``rtl21.sv`` in place of
``rtl/tsi24.sv``, random initial values) and run with ``+signoff_mutant=N``. Both runs passed
with no mutant and failed as above with mutants 32, 92 and 108. Mutants 1, 15, 23, 31 and 102
passed both runs.

Survivors
---------

* 1 and 31. ``e_member`` is a pipeline stage that loads in every cycle. Without its reset it loads
  0 from its reset source one cycle into any reset, and the egress registers are held in reset
  meanwhile. ``entry_copy`` keeps its value through a reset and only decides which slots send an
  NDF for a changed entry. Its flags are cleared at the first H3 after the release, and until then
  no path has both run and captured its pointer with a justification flag set, because the first
  frame boundary after a reset applies no decision. A path that has captured by then sends NDF
  1001 with the same pointer either way.
* 15. The first stage of the write pointer synchroniser follows its input through a reset. The
  core ignores the write pointers until four cycles after the synchronised ingress reset flag
  falls, and by then both stages have loaded the live pointer.
* 23. The justification flags are read only while the path runs and has captured its pointer.
  A path in RUN at a frame boundary loads its flags from the decision at the same boundary, or
  at the end of the member compare of a swap, which still falls in row 0, and a path that is not
  in RUN has its flags cleared when it enters RUN. The missing clear is never seen.
* 102. A flag loaded into a path that is not in RUN, or whose member set changes at the swap and
  so leaves RUN in the same cycle, is cleared when the path enters RUN, before any use.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - all modules
     - control logic
     - mutants check time
   * - locked bench alone (``--only mutants,coverage``)
     - ee11d15
     - 25 of 30 (83.3%), fail
     - 17 of 20 (85%), pass
     - 2,134 s
   * - with the extra bench (``--only design,bench,mutants``)
     - 0abfba3
     - 26 of 30 (86.7%), pass
     - 19 of 20 (95%), pass
     - 1,731 s

The second run ended in SIGNOFF FAIL only on its pending item, since nothing failed under the
pending row of the mutation check, and that row is removed::

   fail pending/all: nothing fails under the pending row tsi24:mutants:all: remove the row
   note: all: 83.3% by the design's own bench alone, which is what binds at a release

The note matters at a release. The sign-off command counts an extra bench for mutants and
coverage but not at a release, and the locked bench alone still catches 25 of 30, so a release run
on this draw will miss the all-modules bar. Coverage was not run with the extra bench, nor were
gate-level runs of it. The bench check passed, 16 of 16 items, with the locked bench's runs at
120 s together. The extra bench's runs took 12 to 15 s (``justification``) and 6 to 10 s
(``waiting``) each on RTL.
