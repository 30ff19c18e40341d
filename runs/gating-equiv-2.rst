gating-equiv-2: the clock-gated RTL against release 1.0
=======================================================

``make gating-equiv`` compared the RTL of commit af3c468, with its 307 clock gates, against the
RTL of release 1.0 (7e87d8c), each gate taken as a load enable and ``test_mode`` at 0. The first
run stopped on 25 unproven cells, all of them the ``test_enable`` wires inside the 25 clock gate
wrappers that release 1.0 already had::

   Unproven $equiv ... \u_core.u_dsk_read.g_j1[8].u_j1_gate.test_enable_gold \u_core.u_dsk_read.g_j1[8].u_j1_gate.test_enable_gate
   ERROR: Found 25 unproven $equiv cells in 'equiv_status -assert'.

These wires differ by design (``test_mode`` then, the scan enable now). The script already proves
on each side that every gate's test enable is 0 while ``test_mode`` is 0, so the wrappers' own
test enable wires are now left out of the name matching. The second run passed::

   gold: 25 gates, 280 gated flip-flops, 0 gates without a load
   gate: 307 gates, 6143 gated flip-flops, 0 gates without a load
   flip-flop bits: 9125 in gold, 9125 in gate, 9125 of gold's matched by name, 0 of them on another clock
     Of those cells 21595 are proven and 0 are unproven.
   gating-equiv: pass in 180 s

With ``EQUIV_PATCH=tests/cases/gating_equiv_missing_load.patch``, which drops the NDF clear from
the enable of the entry gates of ``ptr_gen``, the check failed as it must, on exactly the 24
``entry_ndf`` bits::

   Unproven $equiv ... \u_core.u_ptr_gen.entry_ndf_gold [23] \u_core.u_ptr_gen.entry_ndf_gate [23]
   Found a total of 24 unproven $equiv cells.
   gating-equiv: FAIL in proof

.. list-table::
   :header-rows: 1

   * - gate RTL
     - gates
     - gated flip-flops
     - result
     - time
   * - af3c468
     - 307
     - 6,143
     - 21,595 of 21,595 cells proven
     - 180 s
   * - af3c468 with the NDF clear left out
     - 307
     - 6,143
     - 24 unproven (``entry_ndf``), fail
     - about 300 s

The limits of gating-equiv-1 stand: the check covers ``func`` and ``mbist`` (``test_mode`` 0),
the macros, pads and scan output multiplexers are black boxes, resets are taken as synchronous,
and the gate is an ideal load enable. Scan with the gates is left to the scan shift simulation,
which passed on the stitched netlist of the gated RTL (24 chains, 471 shift cycles).
