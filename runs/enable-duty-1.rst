enable-duty-1: register load enables under the virus run
========================================================

Every register bank of the release 1.0 RTL (the RTL of commit 7e87d8c, unchanged on this branch)
was listed with its clock domain, its flip-flop count and its load enable, and the duty of that
enable was counted in the virus run of the testbench. The run was ``make enable-duty`` from an
empty build folder with the scripts of commit 41917b9 (Yosys 0.69, Verilator 5.046), 3 min 7 s
in all. The figures are the starting point for clock gating and are not a power estimate.

The window is the bench's own: the virus test printed ``FIGURE virus_start_ns 1000516`` and
``FIGURE virus_end_ns 1500513``, so the counts cover 499,997 ns, which is 51,840 cycles of
``core_clk``, 26,024 of ``ing_clk`` (the virus test runs the ingress 0.4% fast) and 10,000 of
``tck``. The duty of an enable is the fraction of its domain's rising edges in the window at
which it is 1. The CSV of every bank is runs/enable-duty-1.csv.

Method
------

``scripts/enable_duty.tcl`` reads the RTL with ``read_slang`` keeping the hierarchy, runs
``proc`` and converts the frontend's bitwise muxes (from an element written by a variable index)
and demultiplexers into one mux per bit, so that every element keeps its own select. Undefined
mux inputs are taken as the other input, as synthesis does. ``opt_dff -nosdff`` then turns each
hold into a flip-flop enable and leaves synchronous resets and clears in the data path, so that
the enable is the OR of every load condition, clears included.

``opt_dff`` does not follow a hold through a mux that has more than one reader, and the
frontend shares the hold mux of arrays written from two places (``read_address`` in ``dsk_read``
is advanced by a read and loaded by the alignment). Nor does it see a hold through logic, as in
a sticky bit (``q | set``), a toggle (``q ^ flip``) or an accumulator (``q & keep``).
``scripts/enable_duty.py`` therefore computes, for every flip-flop bit, the condition under
which the logic in front of it returns its own output (through muxes, and through AND, OR and
XOR with its own output), and takes the load enable as the ``opt_dff`` enable AND NOT that hold.
The CSV names the source of each enable (``opt_dff``, ``mux feedback``, ``logic feedback``).
For a bank with logic feedback the enable is the condition under which the bit can change
(set, flip, clear), which is what a gate needs, and not every cycle in which the RTL assigns
it. A flip-flop behind one of the two existing clock gates (``u_j1_gate`` in ``dsk_read``, ``u_read_data_gate``
in ``slot_map``) also has the gate enable in its load enable. Bits of one RTL signal form a
bank, and bits of a bank with the same enable net form one element. The clock of each bank is
traced up the hierarchy to a port of ``tsi24_core``.

The script adds a counting cell beside every bank and leaves every flip-flop as it was. The
netlist (``write_verilog``, pad ring from ``rtl/tsi24.sv``) runs under the locked bench, built as
``tb/tb.mk`` builds it, twice: once to find the window and once to count in it. Both runs ended
``BENCH PASS`` with ``FIGURE core_cycles_per_word 2.000`` and the window above, the same lines as
the virus run of the RTL itself (``make tb-build``). The counter also counts the cycles in which
a load changed the value (the change column of the CSV) and the cycles in which any flip-flop of
the bank changed while its enable was 0.

The report step stops when a bank changed with its enable off, when a bank has no count, or
when its clock did not run in the window. In this run no bank changed with its enable off, so
no extracted enable misses a load that the virus run makes. The check cannot find an enable
that is wider than the RTL's load condition, which is why the conditions were also read. The check was seen to fail once: with
the enable of ``page`` in ``reorder`` tied to 0 in a copy of the netlist it stopped with
``changed with the enable off: tsi24.u_core.u_reorder.page (25640 cycles)``. Given a run log cut
after five lines it stopped with ``no counts for banks [0, 1, 2, ...] (415 in all)``.

The RTL gives 9,137 flip-flops in 415 banks. Synthesis counts 8,798, because it merges and removes
flip-flops across the flattened hierarchy that this RTL-level view keeps.

Checks against the RTL
----------------------

The load conditions in the tables below were written from the RTL, more briefly for the
MBIST, TAP and SPI shift registers. These cases carry their extra terms in the extracted enable:

- ``frame_minimum`` (``grp_align``) loads on a visit of the head with a smaller fill and also
  restarts to all ones on the group decision for the path (``decide``).
- ``entry_ndf`` (``ptr_gen``) loads on a changed entry on its column and on the global clear at
  the H3 end.
- ``read_address`` (``dsk_read``) advances on a lane read and takes the alignment load. This is
  the shared hold mux that ``opt_dff`` misses. With the hold pass its element enable is 2.01%.
- ``path_captured`` and ``path_ndf`` (``ptr_gen``) clear every cycle while the path is not
  running, so 14 of the 24 elements load every cycle in the virus run (58.3% element duty).
- ``bit_count`` (``spi_regs``) clears in every cycle with chip select idle (44.4%).
- ``instruction`` and ``test_mode`` (``tap``) reload in every ``tck`` cycle in
  Test-Logic-Reset, where the TAP rests during the virus run (100%).

With the logic feedback found, one register remains whose hold the scripts cannot express:
the TAP state (``state`` in ``tap``, 4 flip-flops) is next-state logic and is listed as loading
every cycle. It did not change in the window.

Totals
------

Flip-flops by the bank duty of their enable:

.. list-table::
   :header-rows: 1

   * - domain
     - under 5%
     - 5 to 25%
     - 25 to 60%
     - over 60%
     - every cycle
     - total
   * - core_clk
     - 2,636
     - 81
     - 1,682
     - 216
     - 2,180
     - 6,795
   * - ing_clk
     - 1,427
     - 0
     - 0
     - 216
     - 644
     - 2,287
   * - tck
     - 41
     - 0
     - 0
     - 5
     - 9
     - 55
   * - all
     - 4,104
     - 81
     - 1,682
     - 437
     - 2,833
     - 9,137

Flip-flops with an enable under 25% (bank duty), by unit: ing_capture 1 of 54, ing_frame 10 of
59, ing_pointer 1,176 of 1,320, dsk_write 240 of 848, dsk_read 216 of 1,868, grp_align 926 of
1,425, slot_map 165 of 531, reorder 0 of 546, ptr_gen 302 of 1,047, egr_out 0 of 28, spi_regs
952 of 1,175, tap 41 of 55, mbist 156 of 171, tsi24_core glue 0 of 10. In all 4,185 of 9,137.

Judged by the element duty, so with a gate per element, the counts rise in dsk_write to 456,
dsk_read to 504, grp_align to 1,294, slot_map to 405, reorder to 432 and ptr_gen to 446, and
the total to 5,873.

Largest banks by flip-flops x (1 - duty)
----------------------------------------

With one gate per bank the bank duty counts, with one gate per element the element duty.
``j1_held`` and ``map_read_data`` are gated already in release 1.0.

.. list-table::
   :header-rows: 1

   * - unit
     - bank
     - flops
     - element %
     - bank %
     - flops x (1 - bank duty)
     - flops x (1 - element duty)
   * - reorder
     - ``page``
     - 432
     - 3.125
     - 50.000
     - 216
     - 418
   * - ptr_gen
     - ``path_pointer``
     - 240
     - 0.001
     - 0.004
     - 240
     - 240
   * - ing_pointer
     - ``slot_pointer``
     - 240
     - 0.015
     - 0.123
     - 240
     - 240
   * - dsk_read
     - ``read_address``
     - 240
     - 2.014
     - 34.246
     - 158
     - 235
   * - dsk_read
     - ``j1_held``
     - 216
     - 0.008
     - 0.185
     - 216
     - 216
   * - grp_align
     - ``frame_minimum``
     - 216
     - 0.014
     - 0.284
     - 215
     - 216
   * - dsk_write
     - ``j1_address``
     - 216
     - 0.015
     - 0.369
     - 215
     - 216
   * - grp_align
     - ``middle``
     - 216
     - 1.562
     - 37.500
     - 135
     - 213
   * - spi_regs
     - ``decrement_count``
     - 192
     - 0.000
     - 0.000
     - 192
     - 192
   * - spi_regs
     - ``increment_count``
     - 192
     - 0.000
     - 0.000
     - 192
     - 192
   * - spi_regs
     - ``positive_count``
     - 192
     - 0.000
     - 0.000
     - 192
     - 192
   * - spi_regs
     - ``negative_count``
     - 192
     - 0.001
     - 0.004
     - 192
     - 192
   * - dsk_write
     - ``write_pointer_gray``
     - 216
     - 12.085
     - 96.680
     - 7
     - 190
   * - ing_pointer
     - ``g_lane[0].history``
     - 152
     - 0.123
     - 0.123
     - 152
     - 152
   * - ing_pointer
     - ``g_lane[1].history``
     - 152
     - 0.123
     - 0.123
     - 152
     - 152
   * - ing_pointer
     - ``g_lane[2].history``
     - 152
     - 0.123
     - 0.123
     - 152
     - 152
   * - ptr_gen
     - ``entry_copy``
     - 144
     - 6.250
     - 50.000
     - 72
     - 135
   * - slot_map
     - ``source_head``
     - 120
     - 6.250
     - 50.000
     - 60
     - 112
   * - ing_pointer
     - ``g_lane[0].member_ring``
     - 104
     - 0.246
     - 0.246
     - 104
     - 104
   * - ing_pointer
     - ``g_lane[1].member_ring``
     - 104
     - 0.246
     - 0.246
     - 104
     - 104

The largest gains lie in banks that load once a frame or less but are written by slot or group
turn (``path_pointer``, ``slot_pointer``, ``frame_minimum``, ``j1_address``, the ``history`` and
``member_ring`` rings of ``ing_pointer``, the four pointer event counters of ``spi_regs``) and
in three banks whose element enable is low but whose bank enable is high because some element
loads in most cycles: ``page`` in ``reorder`` (3.1% per element, 50% for the bank),
``read_address`` in ``dsk_read`` (2.0%, 34%) and ``middle`` in ``grp_align`` (1.6%, 37.5%, and
the value never changed in the window). ``write_pointer_gray`` in ``dsk_write`` gains only with
a gate per element (12.1% against 96.7%). ``j1_held`` is gated per element already.

Registers without an enable are not in this list. The largest are the ``ing_clk`` to
``core_clk`` synchronizer of the write pointers (``u_sync_pointer`` in ``dsk_read``, 432
flip-flops, changing in 48.5% of cycles), the deskew write registers of ``dsk_write``
(``dsk_write_data`` and ``dsk_write_mask``, 248) and the pipeline stages a to e of ``ptr_gen``.
They would need new enables before a gate could hold them.

Not covered
-----------

Only the virus test was counted. The duty of banks that the virus run leaves idle (MBIST, the
TAP registers, the SPI counters and soft resets) is 0 or near it here, and other tests drive
them. Asynchronous resets are not load conditions and were not counted (none was asserted in the
window). The 9,137 flip-flops are the RTL view before synthesis, which keeps 8,798. No power was
estimated from these duties.

Banks by unit
-------------

Element % is the mean duty of one element's enable and bank % the duty of the OR over the
bank. For a bank with one enable only the bank figure is given. The bank column gives how many
enables the bank has and how many bits each covers (for example ``24 x 10 bits``, one per slot).
Registers that load every cycle are gathered in one row per domain, each name followed by the
percentage of cycles in which it changes.

ing_capture
-----------

54 flip-flops, 1 of them with an enable under 25%.

.. list-table::
   :header-rows: 1

   * - bank
     - domain
     - flops
     - load condition
     - element %
     - bank %
   * - ``parity_error_toggle``
     - ing_clk
     - 1
     - parity error (the bit toggles, XOR feedback)
     - 
     - 0.000
   * - every cycle: ``capture_data`` 97.218, ``capture_j0j1`` 0.031, ``capture_spe`` 0.277, ``pad_data`` 97.218, ``pad_j0j1`` 0.031, ``pad_par`` 48.874, ``pad_spe`` 0.277
     - ing_clk
     - 53
     - none (the figure after each name is the % of cycles in which it changes)
     - 
     - 100

ing_frame
---------

59 flip-flops, 10 of them with an enable under 25%.

.. list-table::
   :header-rows: 1

   * - bank
     - domain
     - flops
     - load condition
     - element %
     - bank %
   * - ``lof_toggle``
     - ing_clk
     - 1
     - loss of frame declared
     - 
     - 0.000
   * - ``miss_count``
     - ing_clk
     - 2
     - expected J0 place while locked, or a framing state change
     - 
     - 0.015
   * - ``row``
     - ing_clk
     - 4
     - row end
     - 
     - 0.138
   * - ``state``
     - ing_clk
     - 2
     - framing state change
     - 
     - 0.000
   * - ``stray_marker``
     - ing_clk
     - 1
     - as miss_count, or a stray marker
     - 
     - 0.015
   * - every cycle: ``frame_data`` 97.218, ``frame_row`` 0.138, ``frame_word`` 100.000, ``ingress_in_frame`` 0.000, ``word`` 100.000
     - ing_clk
     - 49
     - none (the figure after each name is the % of cycles in which it changes)
     - 
     - 100

ing_pointer
-----------

1320 flip-flops, 1176 of them with an enable under 25%.

.. list-table::
   :header-rows: 1

   * - bank
     - domain
     - flops
     - load condition
     - element %
     - bank %
   * - ``decrement_toggle`` (24 x 1 bits)
     - ing_clk
     - 24
     - interpret on the slot group's turn with a decrement (XOR feedback)
     - 0.000
     - 0.000
   * - ``g_lane[0].history``
     - ing_clk
     - 152
     - interpret (row 3, group 1), per lane
     - 
     - 0.123
   * - ``g_lane[0].member_ring``
     - ing_clk
     - 104
     - member step (rows 2 and 3, group 1), per lane
     - 
     - 0.246
   * - ``g_lane[1].history``
     - ing_clk
     - 152
     - as lane 0
     - 
     - 0.123
   * - ``g_lane[1].member_ring``
     - ing_clk
     - 104
     - as lane 0
     - 
     - 0.246
   * - ``g_lane[2].history``
     - ing_clk
     - 152
     - as lane 0
     - 
     - 0.123
   * - ``g_lane[2].member_ring``
     - ing_clk
     - 104
     - as lane 0
     - 
     - 0.246
   * - ``increment_toggle`` (24 x 1 bits)
     - ing_clk
     - 24
     - interpret on the slot group's turn with an increment (XOR feedback)
     - 0.000
     - 0.000
   * - ``slot_ais`` (8 x 3 bits)
     - ing_clk
     - 24
     - as slot_pointer
     - 0.015
     - 0.123
   * - ``slot_ci`` (8 x 3 bits)
     - ing_clk
     - 24
     - as slot_pointer
     - 0.015
     - 0.123
   * - ``slot_decrement`` (8 x 3 bits)
     - ing_clk
     - 24
     - as slot_pointer
     - 0.015
     - 0.123
   * - ``slot_increment`` (8 x 3 bits)
     - ing_clk
     - 24
     - as slot_pointer
     - 0.015
     - 0.123
   * - ``slot_lop`` (8 x 3 bits)
     - ing_clk
     - 24
     - as slot_pointer
     - 0.015
     - 0.123
   * - ``slot_pointer`` (8 x 30 bits)
     - ing_clk
     - 240
     - row 3 word group 1 (interpret) on the slot group's turn; 8 groups of 3 slots
     - 0.015
     - 0.123
   * - every cycle: ``g_lane[0].first_delay`` 98.517, ``g_lane[1].first_delay`` 98.501, ``g_lane[2].first_delay`` 98.517, ``slot_absent`` 0.000
     - ing_clk
     - 144
     - none (the figure after each name is the % of cycles in which it changes)
     - 
     - 100

dsk_write
---------

848 flip-flops, 240 of them with an enable under 25%.

.. list-table::
   :header-rows: 1

   * - bank
     - domain
     - flops
     - load condition
     - element %
     - bank %
   * - ``j1_address`` (24 x 9 bits)
     - ing_clk
     - 216
     - first write of the slot carrying J1
     - 0.015
     - 0.369
   * - ``j1_toggle`` (24 x 1 bits)
     - ing_clk
     - 24
     - as j1_address
     - 0.015
     - 0.369
   * - ``write_pointer_gray`` (24 x 9 bits)
     - ing_clk
     - 216
     - first write of the slot (first_write and first_k on the slot group)
     - 12.085
     - 96.680
   * - every cycle: ``dsk_write_address`` 100.000, ``dsk_write_data`` 97.279, ``dsk_write_enable`` 96.818, ``dsk_write_mask`` 12.085, ``first_byte`` 97.218, ``first_j1`` 0.738, ``first_k`` 100.000, ``first_write`` 0.277, ``ingress_active`` 0.000, ``second_k`` 100.000, ``second_lane`` 97.218, ``second_position`` 12.085, ``second_write`` 0.277, ``writer_stopped`` 0.000, ``u_stop_sync.q`` 0.000, ``u_stop_sync.stage`` 0.000
     - ing_clk
     - 392
     - none (the figure after each name is the % of cycles in which it changes)
     - 
     - 100

dsk_read
--------

1868 flip-flops, 216 of them with an enable under 25%.

.. list-table::
   :header-rows: 1

   * - bank
     - domain
     - flops
     - load condition
     - element %
     - bank %
   * - ``captured``
     - core_clk
     - 108
     - read phase low (every other cycle)
     - 
     - 50.000
   * - ``dsk_read_address`` (4 x 10 bits)
     - core_clk
     - 40
     - lane read issued to that macro
     - 36.262
     - 48.349
   * - ``j1_held`` (24 x 9 bits)
     - core_clk
     - 216
     - J1 toggle change seen while ingress ready (clock gate u_j1_gate, already gated in 1.0)
     - 0.008
     - 0.185
   * - ``page_write_data``
     - core_clk
     - 27
     - read phase
     - 
     - 50.000
   * - ``page_write_group``
     - core_clk
     - 3
     - read phase
     - 
     - 50.000
   * - ``page_write_half``
     - core_clk
     - 1
     - read phase
     - 
     - 50.000
   * - ``read_address`` (24 x 10 bits)
     - core_clk
     - 240
     - lane read of the slot on its column with the lane wrapping, or the alignment load (eval_active, member of the evaluated path)
     - 2.014
     - 34.246
   * - ``read_lane`` (24 x 2 bits)
     - core_clk
     - 48
     - lane read of the slot on its column, or the alignment load
     - 6.044
     - 48.349
   * - ``t0_group``
     - core_clk
     - 3
     - read phase
     - 
     - 50.000
   * - ``t0_half``
     - core_clk
     - 1
     - read phase
     - 
     - 50.000
   * - ``t0_lane``
     - core_clk
     - 6
     - read phase
     - 
     - 50.000
   * - ``t0_read``
     - core_clk
     - 3
     - read phase
     - 
     - 50.000
   * - ``t0_valid``
     - core_clk
     - 1
     - read phase
     - 
     - 50.000
   * - ``t1_group``
     - core_clk
     - 3
     - read phase
     - 
     - 50.000
   * - ``t1_half``
     - core_clk
     - 1
     - read phase
     - 
     - 50.000
   * - ``t1_lane``
     - core_clk
     - 6
     - read phase
     - 
     - 50.000
   * - ``t1_read``
     - core_clk
     - 3
     - read phase
     - 
     - 50.000
   * - ``t1_valid``
     - core_clk
     - 1
     - read phase
     - 
     - 50.000
   * - every cycle: ``active_delay`` 0.000, ``dsk_read_enable`` 96.698, ``dsk_read_phase`` 100.000, ``j1_delay`` 0.741, ``j1_event`` 0.370, ``page_write`` 100.000, ``r_absent`` 0.000, ``r_address`` 50.000, ``r_at_end`` 1.119, ``r_head`` 50.000, ``r_lane`` 50.000, ``r_valid`` 0.000, ``sweep_onehot`` 100.000, ``sweep_slot`` 100.000, ``toggle_previous`` 0.185, ``v1_absent`` 0.000, ``v1_address`` 88.003, ``v1_context`` 29.182, ``v1_gray`` 9.578, ``v1_grouped`` 8.333, ``v1_head`` 41.667, ``v1_j1`` 100.000, ``v1_lane`` 72.378, ``v1_member`` 0.000, ``v1_slot`` 100.000, ``v2_absent`` 0.000, ``v2_base`` 25.000, ``v2_context`` 29.182, ``v2_grouped`` 8.333, ``v2_head`` 41.667, ``v2_j1`` 100.000, ``v2_lane`` 72.378, ``v2_member`` 0.000, ``v2_partial_high`` 100.000, ``v2_partial_low`` 100.000, ``v2_read_word`` 88.003, ``v2_slot`` 100.000, ``v2_write_plus_one`` 9.578, ``v3_absent`` 0.000, ``v3_base`` 25.000, ``v3_context`` 29.182, ``v3_grouped`` 8.333, ``v3_head`` 41.667, ``v3_j1`` 100.000, ``v3_member`` 0.000, ``v3_quotient`` 100.000, ``v3_read`` 93.681, ``v3_slot`` 100.000, ``v3_write`` 9.578, ``visit_absent`` 0.000, ``visit_age`` 100.000, ``visit_context`` 29.182, ``visit_fill`` 93.688, ``visit_grouped`` 8.333, ``visit_head`` 41.667, ``visit_head_onehot`` 41.667, ``visit_j1_address`` 100.000, ``visit_j1_lane`` 75.000, ``visit_last`` 8.333, ``visit_member`` 0.000, ``visit_slot`` 100.000, ``u_sync_j1.q`` 0.185, ``u_sync_j1.stage`` 0.185, ``u_sync_pointer.q`` 48.534, ``u_sync_pointer.stage`` 48.534, ``u_sync_state.q`` 0.000, ``u_sync_state.stage`` 0.000
     - core_clk
     - 1157
     - none (the figure after each name is the % of cycles in which it changes)
     - 
     - 100

grp_align
---------

1425 flip-flops, 926 of them with an enable under 25%.

.. list-table::
   :header-rows: 1

   * - bank
     - domain
     - flops
     - load condition
     - element %
     - bank %
   * - ``alarm_fill`` (24 x 1 bits)
     - core_clk
     - 24
     - as alarm_skew
     - 4.167
     - 100.000
   * - ``alarm_j1`` (24 x 1 bits)
     - core_clk
     - 24
     - as alarm_skew
     - 4.167
     - 100.000
   * - ``alarm_skew`` (24 x 1 bits)
     - core_clk
     - 24
     - visit of the slot (clear), or the alarm condition
     - 4.167
     - 100.000
   * - ``apply_waiting``
     - core_clk
     - 1
     - swap taken, or swap done
     - 
     - 0.015
   * - ``decision_pending`` (24 x 1 bits)
     - core_clk
     - 24
     - decision_start, or decide for the path
     - 0.015
     - 0.193
   * - ``done_maximum``
     - core_clk
     - 9
     - visit_last
     - 
     - 4.167
   * - ``done_minimum``
     - core_clk
     - 9
     - visit_last
     - 
     - 4.167
   * - ``eval_absent``
     - core_clk
     - 1
     - visit_last, or an absent visit of the evaluated path (OR feedback)
     - 
     - 4.167
   * - ``eval_active``
     - core_clk
     - 1
     - visit_last
     - 
     - 4.167
   * - ``eval_done_path``
     - core_clk
     - 5
     - visit_last
     - 
     - 4.167
   * - ``eval_final_ok``
     - core_clk
     - 1
     - visit_last
     - 
     - 4.167
   * - ``eval_fresh``
     - core_clk
     - 1
     - visit_last, or a visit of the evaluated path that clears it (AND feedback)
     - 
     - 4.167
   * - ``eval_maximum_age``
     - core_clk
     - 9
     - visit_last
     - 
     - 4.167
   * - ``eval_member``
     - core_clk
     - 1
     - visit_last
     - 
     - 4.167
   * - ``eval_minimum_age``
     - core_clk
     - 9
     - visit_last
     - 
     - 4.167
   * - ``eval_path``
     - core_clk
     - 5
     - visit_last
     - 
     - 4.167
   * - ``frame_minimum`` (24 x 9 bits)
     - core_clk
     - 216
     - group decision on the path (decide, restart to all ones), or a visit of the head with a smaller fill
     - 0.014
     - 0.284
   * - ``fresh_count`` (24 x 2 bits)
     - core_clk
     - 48
     - J1 event below saturation, or a restart visit of the slot
     - 0.000
     - 0.000
   * - ``group_running``
     - core_clk
     - 8
     - visit_last
     - 
     - 4.167
   * - ``hold_armed`` (24 x 1 bits)
     - core_clk
     - 24
     - visit_last in HOLD, or the commit or leave of HOLD
     - 0.000
     - 0.000
   * - ``j1_old`` (24 x 1 bits)
     - core_clk
     - 24
     - J1 event, or a visit of the slot with its age over the skew limit
     - 0.672
     - 16.086
   * - ``j1_unseen`` (24 x 1 bits)
     - core_clk
     - 24
     - J1 event, or a visit of the slot
     - 4.174
     - 100.000
   * - ``justify_decrement`` (24 x 1 bits)
     - core_clk
     - 24
     - as justify_increment
     - 0.011
     - 0.015
   * - ``justify_increment`` (24 x 1 bits)
     - core_clk
     - 24
     - decision applied at the stuff point, or a HOLD commit for the path
     - 0.011
     - 0.015
   * - ``middle`` (24 x 9 bits)
     - core_clk
     - 216
     - threshold_valid for the path
     - 1.562
     - 37.500
   * - ``next_decrement`` (24 x 1 bits)
     - core_clk
     - 24
     - decide for the path
     - 0.015
     - 0.193
   * - ``next_increment`` (24 x 1 bits)
     - core_clk
     - 24
     - decide for the path
     - 0.015
     - 0.193
   * - ``path_absent``
     - core_clk
     - 24
     - visit_last
     - 
     - 4.167
   * - ``path_fresh``
     - core_clk
     - 24
     - visit_last
     - 
     - 4.167
   * - ``path_gate``
     - core_clk
     - 24
     - visit_last
     - 
     - 4.167
   * - ``path_member``
     - core_clk
     - 24
     - visit_last (end of a sweep)
     - 
     - 4.167
   * - ``path_read``
     - core_clk
     - 24
     - round_prepare
     - 
     - 6.250
   * - ``path_wanted`` (24 x 1 bits)
     - core_clk
     - 24
     - visit_last with the path taken as candidate or a new unseen J1 (AND/OR feedback)
     - 0.008
     - 0.183
   * - ``provisioned``
     - core_clk
     - 24
     - tables current (not stale)
     - 
     - 99.591
   * - ``restart_active``
     - core_clk
     - 24
     - visit_last
     - 
     - 4.167
   * - ``restart_request`` (24 x 1 bits)
     - core_clk
     - 24
     - path state change or a restart request for the path
     - 1.736
     - 4.167
   * - ``running_sweep`` (8 x 1 bits)
     - core_clk
     - 8
     - visit_last, or a visit of a running head (OR feedback)
     - 7.812
     - 33.333
   * - ``spacing`` (24 x 2 bits)
     - core_clk
     - 48
     - decision applied, spacing below 3, or restart
     - 0.004
     - 0.015
   * - ``state`` (24 x 2 bits)
     - core_clk
     - 48
     - path state change (absent, wait, run, hold) on its checks, most at visit_last
     - 0.000
     - 0.000
   * - ``sweep_absent`` (24 x 1 bits)
     - core_clk
     - 24
     - visit_last (sweep start), or a visit that sets or clears the path's bit (AND/OR feedback)
     - 4.167
     - 4.167
   * - ``sweep_fresh`` (24 x 1 bits)
     - core_clk
     - 24
     - visit_last (sweep start), or a visit that sets or clears the path's bit (AND/OR feedback)
     - 4.167
     - 4.167
   * - ``sweep_gate`` (24 x 1 bits)
     - core_clk
     - 24
     - visit_last (sweep start), or a visit that sets or clears the path's bit (AND/OR feedback)
     - 4.167
     - 4.167
   * - ``sweep_member`` (24 x 1 bits)
     - core_clk
     - 24
     - visit_last, or a visit of the path's head
     - 8.160
     - 100.000
   * - ``sweep_middle`` (24 x 1 bits)
     - core_clk
     - 24
     - visit_last (sweep start), or a visit that sets or clears the path's bit (AND/OR feedback)
     - 4.167
     - 4.167
   * - ``sweep_over`` (24 x 1 bits)
     - core_clk
     - 24
     - visit_last (sweep start), or a visit that sets or clears the path's bit (AND/OR feedback)
     - 4.167
     - 4.167
   * - ``sweep_third`` (24 x 1 bits)
     - core_clk
     - 24
     - visit_last (sweep start), or a visit that sets or clears the path's bit (AND/OR feedback)
     - 8.160
     - 100.000
   * - ``sweep_unseen`` (24 x 1 bits)
     - core_clk
     - 24
     - visit_last (sweep start), or a visit that sets or clears the path's bit (AND/OR feedback)
     - 4.174
     - 4.344
   * - ``tables_last_seen``
     - core_clk
     - 1
     - swap taken, or threshold path 23 or 0
     - 
     - 0.015
   * - ``tables_stale``
     - core_clk
     - 1
     - swap taken, or path 0 after path 23 was seen
     - 
     - 0.015
   * - every cycle: ``decide`` 0.370, ``decide_path`` 37.500, ``decision_allowed`` 6.262, ``decision_high`` 0.000, ``decision_low`` 0.000, ``decision_minimum`` 22.672, ``eval_done`` 0.000, ``group_fill_alarm`` 0.000, ``group_j1_alarm`` 0.000, ``group_skew_alarm`` 0.000, ``negative_justification`` 0.008, ``positive_justification`` 0.000
     - core_clk
     - 107
     - none (the figure after each name is the % of cycles in which it changes)
     - 
     - 100

slot_map
--------

531 flip-flops, 165 of them with an enable under 25%.

.. list-table::
   :header-rows: 1

   * - bank
     - domain
     - flops
     - load condition
     - element %
     - bank %
   * - ``active_map``
     - core_clk
     - 1
     - swap flip
     - 
     - 0.008
   * - ``compare_armed``
     - core_clk
     - 1
     - swap flip, or the compare start (group 0 in read phase low)
     - 
     - 0.015
   * - ``comparing``
     - core_clk
     - 1
     - compare start (group 0), or its end (group 7)
     - 
     - 0.015
   * - ``context_in_use`` (8 x 1 bits)
     - core_clk
     - 8
     - table entry of the context (read phase low, running, entry 24 or over)
     - 1.562
     - 12.500
   * - ``entry_word``
     - core_clk
     - 60
     - read phase
     - 
     - 50.000
   * - ``macro_write_data``
     - core_clk
     - 64
     - host write accepted
     - 
     - 0.071
   * - ``map_read_data``
     - core_clk
     - 64
     - read capture (clock gate u_read_data_gate, already gated in 1.0)
     - 
     - 0.000
   * - ``map_valid``
     - core_clk
     - 1
     - swap flip
     - 
     - 0.008
   * - ``path_changed`` (24 x 1 bits)
     - core_clk
     - 24
     - swap flip (clear), or a compared entry that changed (OR feedback)
     - 0.008
     - 0.008
   * - ``source_context`` (24 x 3 bits)
     - core_clk
     - 72
     - as source_head
     - 6.250
     - 50.000
   * - ``source_grouped`` (8 x 3 bits)
     - core_clk
     - 24
     - as source_head
     - 6.250
     - 50.000
   * - ``source_head`` (24 x 5 bits)
     - core_clk
     - 120
     - slot group's column in the read phase low (reader_group), per group of 3
     - 6.250
     - 50.000
   * - ``source_valid`` (8 x 3 bits)
     - core_clk
     - 24
     - as source_head, or the swap flip
     - 6.250
     - 50.000
   * - ``swap_pending``
     - core_clk
     - 1
     - swap flip, or a swap request while live
     - 
     - 0.015
   * - ``table_data``
     - core_clk
     - 5
     - read phase
     - 
     - 50.000
   * - ``table_index``
     - core_clk
     - 5
     - read phase low while running
     - 
     - 50.000
   * - ``table_issue``
     - core_clk
     - 5
     - as table_index
     - 
     - 50.000
   * - ``threshold_high``
     - core_clk
     - 9
     - as threshold_path
     - 
     - 37.500
   * - ``threshold_low``
     - core_clk
     - 9
     - as threshold_path
     - 
     - 37.500
   * - ``threshold_path``
     - core_clk
     - 5
     - read phase low, running, table entry under 24
     - 
     - 37.500
   * - every cycle: ``data_select`` 0.008, ``issue_select`` 0.008, ``live`` 0.000, ``macro_address`` 100.000, ``macro_enable`` 0.150, ``macro_write`` 0.143, ``map_busy`` 0.143, ``map_read_valid`` 0.000, ``map_write_refused`` 0.000, ``pending_read`` 0.000, ``read_capture`` 0.000, ``read_wait`` 0.000, ``swap_done`` 0.015, ``swap_taken`` 0.015, ``threshold_valid`` 75.000
     - core_clk
     - 28
     - none (the figure after each name is the % of cycles in which it changes)
     - 
     - 100

reorder
-------

546 flip-flops, 0 of them with an enable under 25%.

.. list-table::
   :header-rows: 1

   * - bank
     - domain
     - flops
     - load condition
     - element %
     - bank %
   * - ``page`` (16 x 27 bits)
     - core_clk
     - 432
     - page_write to that half and group (16 elements of 3 slots x 9 bits)
     - 3.125
     - 50.000
   * - every cycle: ``candidate`` 48.434, ``candidate_select`` 31.250, ``page_read_data`` 48.420
     - core_clk
     - 114
     - none (the figure after each name is the % of cycles in which it changes)
     - 
     - 100

ptr_gen
-------

1047 flip-flops, 302 of them with an enable under 25%.

.. list-table::
   :header-rows: 1

   * - bank
     - domain
     - flops
     - load condition
     - element %
     - bank %
   * - ``column``
     - core_clk
     - 3
     - phase (egress_clock low) while running
     - 
     - 50.000
   * - ``entry_copy`` (8 x 18 bits)
     - core_clk
     - 144
     - stage a valid in phase on the column (8 groups of 3)
     - 6.250
     - 50.000
   * - ``entry_ndf`` (24 x 1 bits)
     - core_clk
     - 24
     - changed entry on the column, or the global clear at the H3 end
     - 0.008
     - 0.008
   * - ``event_seen`` (24 x 1 bits)
     - core_clk
     - 24
     - event collection (path_event) or its clear at event_end
     - 0.008
     - 0.021
   * - ``offset``
     - core_clk
     - 10
     - strobe at a round end or the row 2 end
     - 
     - 6.042
   * - ``path_captured`` (24 x 1 bits)
     - core_clk
     - 24
     - path not running (clear, every cycle), or its pointer capture
     - 58.333
     - 100.000
   * - ``path_ndf`` (24 x 1 bits)
     - core_clk
     - 24
     - path not running (clear), capture, or strobe at the H2 end
     - 58.337
     - 100.000
   * - ``path_pointer`` (24 x 10 bits)
     - core_clk
     - 240
     - pointer capture of the path, or the H3 end with a justification of a captured path
     - 0.001
     - 0.004
   * - ``reader_row``
     - core_clk
     - 4
     - phase at the row end (word 719)
     - 
     - 0.069
   * - ``reader_run``
     - core_clk
     - 1
     - phase
     - 
     - 50.000
   * - ``reader_word``
     - core_clk
     - 10
     - phase while running
     - 
     - 50.000
   * - every cycle: ``a_class`` 12.130, ``a_column`` 50.000, ``a_enable`` 0.000, ``a_first`` 12.500, ``a_group`` 6.250, ``a_half`` 6.250, ``a_source`` 50.000, ``a_toh`` 0.139, ``a_valid`` 0.000, ``b_class`` 12.130, ``b_column`` 50.000, ``b_enable`` 0.000, ``b_first`` 12.500, ``b_group`` 6.250, ``b_half`` 6.250, ``b_head_candidate`` 50.000, ``b_source`` 50.000, ``b_toh`` 0.139, ``b_valid`` 0.000, ``b_valid_candidate`` 0.000, ``c_class`` 12.130, ``c_column`` 50.000, ``c_enable`` 0.000, ``c_first`` 12.500, ``c_group`` 6.250, ``c_half`` 6.250, ``c_head`` 50.000, ``c_member`` 0.000, ``c_source`` 50.000, ``c_toh`` 0.139, ``c_valid`` 0.000, ``d_class`` 12.130, ``d_column`` 50.000, ``d_enable`` 0.000, ``d_first`` 12.500, ``d_group`` 6.250, ``d_head`` 50.000, ``d_member`` 0.000, ``d_state_candidate`` 50.004, ``d_toh`` 0.139, ``d_valid`` 0.000, ``e_captured`` 0.000, ``e_class`` 12.130, ``e_decrement`` 6.246, ``e_enable`` 0.000, ``e_entry_ndf`` 0.000, ``e_first`` 12.500, ``e_group`` 6.250, ``e_head`` 50.000, ``e_increment`` 0.000, ``e_member`` 0.000, ``e_ndf`` 0.000, ``e_pointer`` 50.002, ``e_running`` 0.000, ``e_toh`` 0.139, ``e_valid`` 0.000, ``egress_data`` 48.530, ``egress_j0j1`` 0.015, ``egress_spe`` 0.139, ``egress_valid`` 0.000, ``event_end`` 0.015, ``event_head`` 50.000, ``event_lane`` 0.031, ``frame_start`` 0.015, ``ndf_sent`` 0.008, ``path_j1_mismatch`` 0.000, ``prepare_h3`` 0.015, ``prepare_stuff`` 0.015, ``prepare_toh`` 0.139
     - core_clk
     - 539
     - none (the figure after each name is the % of cycles in which it changes)
     - 
     - 100

egr_out
-------

28 flip-flops, 0 of them with an enable under 25%.

.. list-table::
   :header-rows: 1

   * - bank
     - domain
     - flops
     - load condition
     - element %
     - bank %
   * - ``egr_data_out``
     - core_clk
     - 24
     - clock_toggle low with egress_valid
     - 
     - 50.000
   * - ``egr_j0j1_out``
     - core_clk
     - 1
     - as egr_data_out
     - 
     - 50.000
   * - ``egr_par_out``
     - core_clk
     - 1
     - as egr_data_out
     - 
     - 50.000
   * - ``egr_spe_out``
     - core_clk
     - 1
     - as egr_data_out
     - 
     - 50.000
   * - every cycle: ``clock_toggle`` 100.000
     - core_clk
     - 1
     - none (the figure after each name is the % of cycles in which it changes)
     - 
     - 100

spi_regs
--------

1175 flip-flops, 952 of them with an enable under 25%.

.. list-table::
   :header-rows: 1

   * - bank
     - domain
     - flops
     - load condition
     - element %
     - bank %
   * - ``address``
     - core_clk
     - 7
     - command done
     - 
     - 0.241
   * - ``bit_count``
     - core_clk
     - 5
     - chip select idle (clear, every idle cycle), or SCK rise below 24 bits
     - 
     - 44.416
   * - ``datapath_soft_reset``
     - core_clk
     - 1
     - as ingress_soft_reset
     - 
     - 0.000
   * - ``decrement_count`` (24 x 8 bits)
     - core_clk
     - 192
     - as increment_count
     - 0.000
     - 0.000
   * - ``fill_alarm_sticky`` (8 x 1 bits)
     - core_clk
     - 8
     - the group's alarm pulse, or the clear on read of register 0x16 (OR feedback)
     - 0.000
     - 0.000
   * - ``idle_seen``
     - core_clk
     - 1
     - chip select idle
     - 
     - 38.628
   * - ``increment_count`` (24 x 8 bits)
     - core_clk
     - 192
     - pointer increment event of the slot below 255, or the clear on read of its register
     - 0.000
     - 0.000
   * - ``ingress_soft_reset``
     - core_clk
     - 1
     - write strobe to the control register
     - 
     - 0.000
   * - ``j1_alarm_sticky`` (8 x 1 bits)
     - core_clk
     - 8
     - the group's J1 alarm pulse, or the clear on read of register 0x17 (OR feedback)
     - 0.000
     - 0.000
   * - ``lof_count``
     - core_clk
     - 16
     - loss of frame event, or the clear on read
     - 
     - 0.000
   * - ``map_address``
     - core_clk
     - 6
     - write strobe to the map address register
     - 
     - 0.071
   * - ``map_data`` (4 x 16 bits)
     - core_clk
     - 64
     - host write of that word, or the map read data return
     - 0.023
     - 0.091
   * - ``miso_next``
     - core_clk
     - 1
     - chip select idle (clear), copy strobe, or the next read bit
     - 
     - 38.628
   * - ``negative_count`` (24 x 8 bits)
     - core_clk
     - 192
     - as positive_count
     - 0.001
     - 0.004
   * - ``parity_count``
     - core_clk
     - 16
     - parity error event, or the clear on read
     - 
     - 0.000
   * - ``positive_count`` (24 x 8 bits)
     - core_clk
     - 192
     - positive justification of the path, or the clear on read
     - 0.000
     - 0.000
   * - ``read_command``
     - core_clk
     - 1
     - command done
     - 
     - 0.241
   * - ``read_shift``
     - core_clk
     - 16
     - copy strobe, or the next read bit
     - 
     - 0.000
   * - ``shift_in``
     - core_clk
     - 15
     - SCK rise while selected
     - 
     - 5.787
   * - ``skew_alarm_sticky`` (8 x 1 bits)
     - core_clk
     - 8
     - the group's alarm pulse, or the clear on read of register 0x16 (OR feedback)
     - 0.000
     - 0.000
   * - ``spi_miso``
     - core_clk
     - 1
     - miso_phase (every other cycle)
     - 
     - 50.000
   * - ``write_refused_sticky``
     - core_clk
     - 1
     - clear on read of register 0x03, or a refused map write
     - 
     - 0.000
   * - ``write_value``
     - core_clk
     - 16
     - frame done
     - 
     - 0.241
   * - every cycle: ``copy_strobe`` 0.000, ``map_read`` 0.000, ``map_write`` 0.143, ``miso_phase`` 100.000, ``sck_previous`` 11.574, ``swap_request`` 0.015, ``toggle_delayed`` 0.000, ``toggle_previous`` 0.000, ``write_strobe`` 0.482, ``u_sync_active.q`` 0.000, ``u_sync_active.stage`` 0.000, ``u_sync_events.q`` 0.000, ``u_sync_events.stage`` 0.000, ``u_sync_pins.q`` 12.056, ``u_sync_pins.stage`` 12.056
     - core_clk
     - 215
     - none (the figure after each name is the % of cycles in which it changes)
     - 
     - 100

tap
---

55 flip-flops, 41 of them with an enable under 25%.

.. list-table::
   :header-rows: 1

   * - bank
     - domain
     - flops
     - load condition
     - element %
     - bank %
   * - ``bypass``
     - tck
     - 1
     - Capture-DR or Shift-DR
     - 
     - 0.000
   * - ``data_shift`` (2 x 1/31 bits)
     - tck
     - 32
     - Capture-DR or Shift-DR with IDCODE or MBIST selected
     - 0.000
     - 0.000
   * - ``instruction``
     - tck
     - 4
     - Test-Logic-Reset (every cycle while the TAP rests there), or Update-IR
     - 
     - 100.000
   * - ``instruction_shift`` (2 x 1/3 bits)
     - tck
     - 4
     - Capture-IR or Shift-IR
     - 0.000
     - 0.000
   * - ``mbist_algorithm``
     - tck
     - 3
     - Update-DR of the MBIST register with start
     - 
     - 0.000
   * - ``mbist_request``
     - tck
     - 1
     - Update-DR of the MBIST register with start, or the acknowledge
     - 
     - 0.000
   * - ``test_mode``
     - tck
     - 1
     - as instruction
     - 
     - 100.000
   * - every cycle: ``state`` 0.000, ``tdo`` 0.000, ``u_sync_mbist.q`` 0.000, ``u_sync_mbist.stage`` 0.000
     - tck
     - 9
     - none (the figure after each name is the % of cycles in which it changes)
     - 
     - 100

mbist
-----

171 flip-flops, 156 of them with an enable under 25%.

.. list-table::
   :header-rows: 1

   * - bank
     - domain
     - flops
     - load condition
     - element %
     - bank %
   * - ``address``
     - core_clk
     - 10
     - MBIST step while a test runs, or its start
     - 
     - 0.000
   * - ``datapath_hold``
     - core_clk
     - 1
     - MBIST step while a test runs, or its start
     - 
     - 0.000
   * - ``dsk_bist_a_address``
     - core_clk
     - 10
     - MBIST step while a test runs, or its start
     - 
     - 0.000
   * - ``dsk_bist_a_data``
     - core_clk
     - 32
     - MBIST step while a test runs, or its start
     - 
     - 0.000
   * - ``dsk_bist_b_address``
     - core_clk
     - 10
     - MBIST step while a test runs, or its start
     - 
     - 0.000
   * - ``dsk_bist_enable``
     - core_clk
     - 1
     - MBIST step while a test runs, or its start
     - 
     - 0.000
   * - ``element``
     - core_clk
     - 3
     - MBIST step while a test runs, or its start
     - 
     - 0.000
   * - ``expected``
     - core_clk
     - 1
     - MBIST step while a test runs, or its start
     - 
     - 0.000
   * - ``map_bist_address``
     - core_clk
     - 6
     - MBIST step while a test runs, or its start
     - 
     - 0.000
   * - ``map_bist_data``
     - core_clk
     - 64
     - MBIST step while a test runs, or its start
     - 
     - 0.000
   * - ``map_bist_enable``
     - core_clk
     - 1
     - MBIST step while a test runs, or its start
     - 
     - 0.000
   * - ``mbist_done``
     - core_clk
     - 1
     - MBIST step while a test runs, or its start
     - 
     - 0.000
   * - ``mbist_fail`` (6 x 1 bits)
     - core_clk
     - 6
     - MBIST step while a test runs, or its start
     - 0.000
     - 0.000
   * - ``mbist_pass``
     - core_clk
     - 1
     - MBIST step while a test runs, or its start
     - 
     - 0.000
   * - ``operation``
     - core_clk
     - 1
     - MBIST step while a test runs, or its start
     - 
     - 0.000
   * - ``phase``
     - core_clk
     - 1
     - MBIST step while a test runs, or its start
     - 
     - 0.000
   * - ``settle_count``
     - core_clk
     - 4
     - MBIST step while a test runs, or its start
     - 
     - 0.000
   * - ``state``
     - core_clk
     - 3
     - MBIST step while a test runs, or its start
     - 
     - 0.000
   * - every cycle: ``dsk_bist_a_enable`` 0.000, ``dsk_bist_b_enable`` 0.000, ``dsk_check_1`` 0.000, ``dsk_check_2`` 0.000, ``expected_1`` 0.000, ``expected_2`` 0.000, ``map_bist_enable_access`` 0.000, ``map_bist_write`` 0.000, ``map_check_1`` 0.000, ``map_check_2`` 0.000, ``mbist_acknowledge`` 0.000, ``u_sync_inputs.q`` 0.000, ``u_sync_inputs.stage`` 0.000
     - core_clk
     - 15
     - none (the figure after each name is the % of cycles in which it changes)
     - 
     - 100

tsi24_core
----------

10 flip-flops, 0 of them with an enable under 25%.

.. list-table::
   :header-rows: 1

   * - bank
     - domain
     - flops
     - load condition
     - element %
     - bank %
   * - every cycle: ``u_reset_core.reset_n_out`` 0.000, ``u_reset_core.stage`` 0.000, ``u_reset_datapath.reset_n_out`` 0.000, ``u_reset_datapath.stage`` 0.000
     - core_clk
     - 4
     - none (the figure after each name is the % of cycles in which it changes)
     - 
     - 100
   * - every cycle: ``u_reset_ingress.reset_n_out`` 0.000, ``u_reset_ingress.stage`` 0.000, ``u_reset_ingress_chip.reset_n_out`` 0.000, ``u_reset_ingress_chip.stage`` 0.000, ``u_sync_ingress_soft_reset.q`` 0.000, ``u_sync_ingress_soft_reset.stage`` 0.000
     - ing_clk
     - 6
     - none (the figure after each name is the % of cycles in which it changes)
     - 
     - 100

