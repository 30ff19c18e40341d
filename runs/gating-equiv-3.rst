gating-equiv-3: the gold with release 2.0's six function mends
==============================================================

The six function mends of release 2.0 (runs/defects-1.rst, commits b65c990 to 84080a2) changed
``rtl/`` but not ``scripts/gating_equiv_ref.patch``, so the gold of ``make gating-equiv`` still
had release 1.2's function. On commit 90e607c the check stopped in the proof, and the model
already showed registers that gold lacks::

   flip-flop bits: 9197 in gold, 9232 in gate, 9188 of gold's matched by name, 0 of them on another clock
     Unproven $equiv ... \u_core.u_tap.test_mode_gold \u_core.u_tap.test_mode_gate
     Unproven $equiv ... \u_core.u_grp_align.commit_gold \u_core.u_grp_align.commit_gate
   Found a total of 106 unproven $equiv cells.
   gating-equiv: FAIL in proof

Every one of the 106 cells belongs to a mend.

.. list-table::
   :header-rows: 1

   * - mend
     - unproven cells
   * - LOP entry keeps the new-value count (``ing_pointer``)
     - 6, ``next_candidate_count`` of the three lanes
   * - skew limit 383 and J1 expiry, tables current at ``swap_done`` (``grp_align``)
     - 29, ``j1_old`` (24), ``commit``, ``eval_fresh``, ``final_ok``, ``tables_stale``,
       ``tables_last_seen``
   * - a flip restarts the table pass (``slot_map``)
     - 5, ``table_index``
   * - capture in source order, running at the last stage (``ptr_gen``)
     - 27, ``path_capture`` (24) and ``e_running`` (3)
   * - ``rst_n`` clears the TAP controls (``tap``)
     - 39, ``test_mode``, ``mbist_request`` and ``mbist_algorithm`` in ``u_tap``, ``u_core`` and
       ``u_mbist``, one bit of the MBIST input synchroniser, and the 24 scan output multiplexer
       selects

The patch now carries each mend as it stands in ``rtl/``, written on release 1.0's ungated
registers and with the gate side's names (``page_scan_j1``, ``scan_candidate``, ``d_scan_head``,
``e_scan_head``, ``running_now``, ``u_tap.u_reset_chip``), so that every register is matched by
name. Only one mend reaches a clock gate's enable. In ``slot_map`` a flip opens ``u_table_gate``,
and the gated register then takes ``table_index`` 24 and holds ``table_issue``, the threshold
and the context words. Gold puts ``flip`` ahead of the table turn in the load condition of those
registers and leaves ``threshold_valid`` on its own condition, as the gate side does. The capture
in ``ptr_gen`` still requires a running path that has not captured, which the enable of the path
pointer gates relies on, so that enable is unchanged. After the port, each gold file differs from
its gate file only in the clock gating and the IDCODE version ties, as before the mends.

The second run passed::

   gold: 25 gates, 280 gated flip-flops, 0 gates without a load
   gate: 307 gates, 6215 gated flip-flops, 0 gates without a load
   flip-flop bits: 9232 in gold, 9232 in gate, 9232 of gold's matched by name, 0 of them on another clock
     Of those cells 21758 are proven and 0 are unproven.
   gating-equiv: pass in 78 s

All 21,758 cells were proven by ``equiv_simple`` (reads 8 s each, model 2 s, proof 60 s). The
check still fails on bad inputs. ``tests/cases/gating_equiv_skew_limit.patch`` puts
``SKEW_LIMIT`` of the gate side back to 384, and the proof left the alignment commit open::

   make gating-equiv EQUIV_BUILD=build/gating_equiv_skew EQUIV_PATCH=tests/cases/gating_equiv_skew_limit.patch
     Unproven $equiv ... \u_core.u_grp_align.commit_gold \u_core.u_grp_align.commit_gate
   Found a total of 1 unproven $equiv cells.
   gating-equiv: FAIL in proof

The bad input of gating-equiv-2 (``gating_equiv_missing_load.patch``) still applies to the
mended ``ptr_gen`` and failed again on exactly the 24 ``entry_ndf`` bits. The two bad inputs ran
at the same time, each in its own ``EQUIV_BUILD``.

.. list-table::
   :header-rows: 1

   * - gold patch
     - gate RTL
     - flip-flop bits (gold, gate, matched)
     - result
     - time
   * - release 1.2's function
     - 90e607c
     - 9,197, 9,232, 9,188
     - 106 of 21,541 cells unproven, fail
     - about 280 s
   * - with the six mends
     - 90e607c
     - 9,232, 9,232, 9,232
     - 21,758 of 21,758 cells proven
     - 78 s
   * - with the six mends
     - 90e607c, ``SKEW_LIMIT`` 384
     - 9,232, 9,232, 9,232
     - 1 unproven (``commit``), fail
     - about 160 s
   * - with the six mends
     - 90e607c, NDF clear left out of the entry gates
     - 9,232, 9,232, 9,232
     - 24 unproven (``entry_ndf``), fail
     - about 175 s

The time of a failing proof is taken from the log files, because ``runtime.txt`` records only
steps that pass. The proof depth, time limit and exclusions are those of gating-equiv-2.

The check compares the gate side with the gold and not with the specification. That the gold
carries the intended function rests on its port matching ``git diff 279d045 90e607c -- rtl/``
and on the extra bench tests of runs/defects-1.rst, which this run did not repeat. The limits of
gating-equiv-1 stand. The check covers ``func`` and ``mbist`` at ``GROUP_CONTEXTS`` 8, macros,
pads and scan output multiplexers are black boxes, and the gate is an ideal load enable. Resets
are taken as synchronous, so the asynchronous clear of the TAP controls through
``u_tap.u_reset_chip`` between ``tck`` edges is not covered, and neither is the order in which
``rst_n`` and ``tck`` arrive.
