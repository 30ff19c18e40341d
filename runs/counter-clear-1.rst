counter-clear-1: a second read of INGRESS_POINTER_EVENTS
=======================================================

INGRESS_POINTER_EVENTS (0x20 + s) counts the increments and decrements accepted on slot ``s`` and
is cleared on read (the interface, Registers). In ``spi_regs.sv`` the clearing read loads each
count with the event of that cycle::

   end else if (clear_pointer[s]) begin
     increment_count[s] <= {7'd0, increment_event[s]};
     decrement_count[s] <= {7'd0, decrement_event[s]};

A fault that replaces the first of those assignments with an empty statement passed every test of
CI at e40dbb5. The extra-bench run ``hidden_moves`` read the register of slot 18 at 0x0000 before
the slot's upstream increment and decrement and at 0x0101 after them, and read it no more.

Commit 922f9ef adds a third read of that register straight after the second, with no pointer event
on the slot in between, and expects 0x0000. The RTL is unchanged.

How it was run
--------------

Each case was built and run with ``make sim-extra EXTRA_RUNS=hidden_moves`` (Verilator 5.046) in
a copy of the tree with its own build folder. The faults were made in those copies alone, by
replacing the named line of ``rtl/spi_regs.sv`` with ``;``, and were not committed. For lines 469,
501 and 502 the whole locked bench (``make sim``) and the whole extra bench (``make sim-extra``)
were run, with the bench of 922f9ef.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - RTL
     - bench
     - result
   * - as committed (aba2224)
     - 922f9ef
     - ``hidden_moves`` BENCH PASS, 17.85 s
   * - line 468 empty (increment count kept on a read)
     - e40dbb5
     - ``hidden_moves`` BENCH PASS, 16.59 s
   * - line 468 empty
     - 922f9ef
     - ``hidden_moves`` BENCH FAIL, one error: ``INGRESS_POINTER_EVENTS of hidden slot 18 read
       again reads 0001, expected 0000``
   * - line 469 empty (decrement count kept on a read)
     - 922f9ef
     - locked bench: 11 of 11 pass. Extra bench: 10 of 11 pass, ``hidden_moves`` fails with
       ``INGRESS_POINTER_EVENTS of hidden slot 18 read again reads 0100, expected 0000``
   * - line 501 empty (positive justification count kept on a read)
     - 922f9ef
     - locked bench 11 of 11 and extra bench 11 of 11 pass
   * - line 502 empty (negative justification count kept on a read)
     - 922f9ef
     - locked bench 11 of 11 and extra bench 11 of 11 pass

So the new read catches the fault named above and the same fault in the decrement count, which the
locked bench alone also missed. The same fault in either count of EGRESS_JUSTIFICATIONS
(0x40 + h) still passes both benches. No test for it was written here.

Not checked
-----------

- The sign-off command's bench, mutant and coverage groups ran on 8fb96d8 (this record's commit)
  only in the CI trial, ``.ci/run`` from a clean clone with an empty HOME: bench 17 of 17,
  mutants 90.0% of all and of control by the locked bench alone (survivors 15, 23, 30 and 101, as
  before), lines 99.2% and branches 95.1%; it passed in 2,332 s. The faults above are not in that
  command's mutant set.
- A pointer event in the same core cycle as the clearing read, which must leave the count at 1,
  was not aimed at by the new read.
- Only slot 18 is read a second time. The 24 counters are copies of one generate loop.
