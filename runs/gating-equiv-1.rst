gating-equiv-1: sequential equivalence with the RTL of release 1.0
==================================================================

``make gating-equiv`` proves that the working tree's RTL behaves as the RTL of release 1.0
(commit 7e87d8c) in ``func`` and ``mbist``, with every clock gate taken as a load enable. Gold is
taken from git at run time (``git archive 7e87d8c rtl design.json``) and gate is a copy of the
working tree, so neither is kept in the repository. Both are read with ``read_slang`` at
``GROUP_CONTEXTS`` 8 as synthesis reads them, with the kit's cells, pads and macros as black boxes
from their Liberty, then flattened and optimized. Every ``sg13g2_slgcp_1`` (the cell inside
``clock_gate``) is removed, and the flip-flops on its gated clock take its clock and its enable as
a load enable, beside any enable of their own. Enables then become hold multiplexers
(``dffunmap``), resets become synchronous inputs (``async2sync``), and ``equiv_make`` matches the
two netlists by signal name, for ``equiv_simple -seq 2``, ``equiv_induct`` and
``equiv_status -assert``.

Two checks go with the proof. With ``test_mode`` at 0, a SAT proof on each side shows that every
gate's test enable is 0, which is what makes the gate a load enable alone. The proofs step every
register on one clock, so the clock of every register bit is also compared by name, and a bit
that moved to another clock fails the check.

Runs
----

The scripts are those of commit 1a90680, run with one thread each. The trial gating is described
below and was kept in the build folder, not in ``rtl/``.

.. list-table::
   :header-rows: 1

   * - gate
     - gates (gold, gate)
     - gated flip-flops (gold, gate)
     - ``$equiv`` cells proven
     - result
     - time
   * - unchanged RTL
     - 25, 25
     - 280, 280
     - 21,608 of 21,608, all by ``equiv_simple``
     - pass, exit 0
     - 191 s
   * - trial gating of ``ptr_gen``
     - 25, 33
     - 280, 448
     - 21,608 of 21,608, all by ``equiv_simple``
     - pass, exit 0
     - 171 s
   * - trial with the clear left out of the enable
     - 25, 33
     - 280, 448
     - 21,584 of 21,608
     - fail in the proof, exit 2
     - 351 s

The time of a pass is made of the two reads (about 20 s each), the model (5 s) and the proof
(146 s on unchanged RTL, 136 s of it in ``equiv_simple``). Both sides hold 9,125 flip-flop bits
after optimization, and every one of gold's is matched by name in gate, on the same clock. The
matched black boxes are the six macros, the 83 pad cells and the 24 scan output multiplexers
(``sg13g2_mux2_1``), whose inputs are proved equal and whose outputs are shared.

Trial gating
------------

The trial put each column ``k`` of ``entry_copy`` and ``entry_ndf`` in ``ptr_gen`` behind its own
gate, ``g_entry[k].u_entry_gate``, with ``scan_enable`` as a new input of ``ptr_gen``. The enable
is the column's turn or the global NDF clear::

   assign entry_turn = a_valid && phase && a_column == 3'(k);
   assign entry_load = entry_turn || entry_clear;

The copy keeps ``if (entry_turn)`` inside the gated block, because the clear alone must not load
it. ``verilator --lint-only`` accepts the form with a MULTIDRIVEN warning on both arrays, since
eight blocks with different clocks drive them. The bad input changed the enable to
``entry_turn`` alone, so a clear in a cycle without the column's turn no longer reaches
``entry_ndf``. The make output ended with::

   Unproven $equiv $auto$equiv_make.cc:295:find_same_wires$54926: \u_core.u_ptr_gen.entry_ndf_gold [0] \u_core.u_ptr_gen.entry_ndf_gate [0]
   Found a total of 24 unproven $equiv cells.
   ERROR: Found 24 unproven $equiv cells in 'equiv_status -assert'.
   gating-equiv: FAIL in proof
   make: *** [scripts/gating_equiv.mk:34: gating-equiv] Error 1

``equiv_simple`` left the 24 bits of ``entry_ndf`` open, and ``equiv_induct`` failed its induction
step at each of four steps (18.2 million clauses at the fourth) and then each bit alone.

Other failures
--------------

The check was also run on inputs that must stop it. Each ended with exit 2.

.. list-table::
   :header-rows: 1

   * - input
     - where it stopped
     - tool's line
   * - trial with ``.test_enable (1'b1)`` on the column gates
     - SAT proof of the test enables, gate side
     - ``ERROR: Called with -verify and proof did fail!``
   * - a missing semicolon in ``ptr_gen``
     - reading gate
     - ``ERROR: Design elaboration failed; see full log for details``
   * - a patch that does not apply
     - patch
     - ``1 out of 1 hunk FAILED``
   * - unchanged RTL with ``EQUIV_TIMEOUT=60``
     - proof
     - ``gating-equiv: proof stopped after 60 s``

Not checked
-----------

The proof covers the functional modes only. In scan shift every gate is open, which the scan
shift simulation covers, and scan capture, in which the gated RTL's gates follow their enables
while those of release 1.0 are open, is compared with nothing. The gate cell is replaced by its
model, so its latch and the time its enable needs before the clock edge are left to timing
analysis. The macros, pads and scan output multiplexers are black boxes. Reset is modelled as a
synchronous input, so an asynchronous reset between clock edges is not. The proof is inductive:
it shows that matched registers and outputs stay equal once they are equal, as after reset, and
takes registers without a reset as equal at the start. The proofs ignore how the three clocks
interleave, which the comparison of clocks by name makes safe only while both sides keep every
register on the same clock. Only ``GROUP_CONTEXTS`` 8 was run. The check is not part of
``make ci`` or ``make signoff``.
