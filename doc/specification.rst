tsi24 specification
===================

tsi24 is an STS-24 concatenation aligner and time-slot interchange for a SONET line card, placed
behind the switch fabric and ahead of the line framer. Members of an STS-Nc group that crossed the
fabric on different paths arrive skewed. tsi24 writes every slot's payload into a deskew store,
aligns the members of each group to the one that arrived last, maps ingress slots to egress slots
through a double-buffered slot map, and rebuilds H1, H2 and H3 for every egress slot. The chip is
built in IHP SG13G2 with a core clock of 103.68 MHz, |logic_cells| logic cells, six SRAM macros and
a ring of 83 pads on a die of 2,827.68 um by 2,827.44 um. The chip is one level (``tsi24``, with the
core module ``tsi24_core``), placed and routed flat.

The ports, bus formats, registers, slot map layout and TAP are given in the tsi24 interface
document, which this specification does not repeat.

Data flow
---------

An STS-24 frame carries one word of three bytes per ``ing_clk`` cycle. The ingress finds the frame,
interprets every slot's pointer and writes the slot's payload bytes into its ring in the deskew
store, together with a J1 flag and a parity bit per byte. It also passes each slot's write pointer
and the ring position of its latest J1 to the core. The core reads the rings in source slot order,
three slots per egress word time of two core cycles, and puts the bytes into a reorder page by
source slot. The egress side reads the other half of the page in egress slot order through the
active slot map, adds the overhead and sends one word every two core cycles. Both directions carry
24 x 51.84 Mb/s = 1,244.16 Mb/s.

Every egress path (a single STS-1 slot or a concatenated group) has its own pointer and is
justified at egress frame boundaries from the fill of its rings, because the two clocks are
asynchronous and each path has its own upstream adjustments.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 14 8 78

   * - unit
     - clock
     - function
   * - ``ing_capture``
     - ing
     - pad capture registers and the parity check
   * - ``ing_frame``
     - ing
     - frame, row, word and slot counting from the J0 marker, in-frame and out-of-frame states
   * - ``ing_pointer``
     - ing
     - H1/H2 and member pointer interpretation for 24 slots, in three lanes that each serve eight
       slots from one state table
   * - ``dsk_write``
     - ing
     - write pointer per slot, J1 flag and parity per byte, up to three byte writes per cycle into
       three macros, Gray write pointers and J1 addresses out, writer stop for MBIST
   * - ``dsk_store``
     - both
     - four ``RM_IHPSG13_2P_1024x32_c2_bm_bist`` behind ``sram_2p_1024x32`` wrappers
       (``u_dsk0`` to ``u_dsk3``)
   * - ``dsk_read``
     - core
     - synchronisers for write pointers, J1 toggles and ingress state, read pointer per slot, reads
       in source order, slot fill
   * - ``grp_align``
     - core
     - 24 path entries (state, read start, fill minimum, spacing count, egress pointer),
       ``GROUP_CONTEXTS`` group contexts (members, alarms), fill accumulator, one justification
       decision per path per frame
   * - ``slot_map``
     - core
     - two ``RM_IHPSG13_1P_64x64_c2_bm_bist`` behind ``sram_1p_64x64`` wrappers (``u_map0``,
       ``u_map1``), map select, valid and swap pending, SPI access to the standby map
   * - ``reorder``
     - core
     - reorder page of 2 x 24 bytes with J1 flags, written by source slot and read by egress slot
   * - ``ptr_gen``
     - core
     - egress frame timing, H1/H2/H3 with CI on non-first members, TOH bytes, path AIS
   * - ``egr_out``
     - core
     - egress output registers loaded in the ``egr_clk`` phase, parity, ``egr_clk`` toggle
       register
   * - ``spi_regs``
     - core
     - SPI slave sampled by ``core_clk``, registers, alarms, counters, soft resets
   * - ``tap``
     - tck
     - 1149.1 state machine, 4-bit IR, BYPASS, IDCODE, MBIST register, SCAN_MODE
   * - ``mbist``
     - core
     - March C- on all six macros through their BIST ports, writer stop handshake

``GROUP_CONTEXTS`` (default 8, accepted 4 to 8) sets the number of group contexts. It limits how
many concatenated groups can be provisioned at once, not the number of paths or the throughput,
because every slot has its own path entry. It is 8, and the section on size gives the reason.

Memories
--------

.. list-table::
   :header-rows: 1

   * - macro
     - instances
     - size (um)
     - use
     - ports
   * - ``RM_IHPSG13_2P_1024x32_c2_bm_bist``
     - ``u_dsk0`` to ``u_dsk3``
     - 685.49 x 385.37
     - deskew store
     - A write on ``ing_clk``, B read on ``core_clk``
   * - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - ``u_map0``, ``u_map1``
     - 784.48 x 64.36
     - slot map, active and standby
     - one port on ``core_clk``

Every macro instance sits in its wrapper as ``u_sram``. ``A_DLY`` and ``B_DLY`` are tied high, and
the BIST clock pins take ``core_clk``.

Deskew store
~~~~~~~~~~~~

Slot ``s`` lives in macro ``s mod 4`` as local slot ``j = s div 4`` (0 to 5). Each slot has a ring
of 510 bytes, and each 32-bit word holds three consecutive bytes of one slot.

.. list-table::
   :header-rows: 1

   * - item
     - layout
   * - ring position ``b`` (0 to 509)
     - word ``j*170 + b div 3``, lane ``b mod 3``
   * - lanes 0, 1, 2
     - bits [9:0], [19:10], [29:20]. Bits [31:30] are written 0.
   * - lane
     - [9] parity, [8] J1 flag, [7:0] payload byte. The parity makes the ten bits odd.
   * - words 1020 to 1023
     - unused

Six rings of 170 words fill 1,020 of the 1,024 words. The ring is two bytes short of 512 so that
whole words of three bytes fit six slots, and the skew range does not depend on it. Because a slot
owns its words, a read and a write of different slots never meet in one word. A slot's own read
and write never share a word while its fill is at least 4 and at most 506. The read gate (fill at
least 4) and the fill alarm (fill above 500) keep a running path inside that range, with a margin
for the write pointer's crossing delay of at most one byte.

Each ingress word carries three bytes of slots ``3k``, ``3k+1`` and ``3k+2``, which lie in three
different macros. ``dsk_write`` writes each at its own slot's ring position with a lane mask
(``A_BM``), so no staging buffer is needed. On the read side three consecutive source slots also lie
in three different macros, so each port B reads at most once per egress word time of two core
cycles. A read fetches the word that holds ring position ``rp`` and takes lane ``rp mod 3``.

Slot map
~~~~~~~~

The map word layout is given in the interface document. Words 0 to 7 each cover one egress word
time ``k`` and hold the three egress entries and the three source entries used in it, so the active
map is read once per two core cycles. The map macros read in 5.3 ns and keep a single-cycle path.
The standby map is free for SPI accesses. ``slot_map`` keeps a copy of the active map's source
entries, and in the first pass over the map after a swap it compares each path's member set in the
new active map with that copy.

Reorder page
~~~~~~~~~~~~

The page has two halves of 24 entries, each a byte with its J1 flag. Each byte read from the store
carries the half of the round in which it was read and is written at its source index. The egress
side reads the other half in egress slot order through the active map. It changes halves three core
cycles after the reader's round boundary, once the last reads of the round (sources 21 to 23) have
landed. A source may be read out to any number of egress slots.

``ptr_gen`` also reads the J1 flags of the half in source order, three sources in each egress word
(sources ``3k`` to ``3k+2`` in the words of column ``k``), in step with the egress read. These
flags set a path's pointer when it starts and are compared with the pointer of every member's path
while it runs, so a member is checked whether or not an egress slot shows it.

Ingress behaviour
-----------------

This section and the next define the reference behaviour. A model and a testbench are written from
them together with the interface document.

Framing
~~~~~~~

``ing_frame`` works as the interface document states. It has three states: HUNT takes the next
marker, CONFIRM waits for the marker at the expected word (and takes any misplaced one), and LOCKED
is in frame. Each entry into out of frame (LOCKED to HUNT) flips ``lof_toggle``. The row and word
counters keep running out of frame, and at each slot's H2 position out of frame its pointer state is
set to LOP and its CI flag cleared. No slot is written while out of frame.

Pointer interpretation
~~~~~~~~~~~~~~~~~~~~~~

Every slot is interpreted once per frame, when its H2 has been received in row 3. The effective
pointer word ``E`` is the slot's H1/H2, or its member pointer from row 2 of the same frame when
H1/H2 holds CI. H1/H2 hold CI when H1[7:4] matches 1001 in at least three bits, H1[1:0] = 11 and H2
= FF. ``E`` is classified against the slot's active pointer ``p`` (0 to 782) as follows, where ``v``
is the 10-bit value of ``E``.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - class
     - condition
   * - AIS
     - ``E`` = FF FF
   * - NDF
     - NDF enabled (1001, three of four bits) and ``v`` in 0 to 782
   * - EQUAL
     - NDF normal (0110, three of four bits) and ``v = p``
   * - INC
     - NDF normal, at least three of the five I bits of ``v`` differ from ``p`` and at most two of
       the five D bits do
   * - DEC
     - NDF normal, at least three of the five D bits differ from ``p`` and at most two I bits do
   * - NEW
     - NDF normal, ``v`` in 0 to 782 and none of the above
   * - INVALID
     - anything else, including CI in the member pointer itself

The classes are tested in the order of the table. In LOP and AIS there is no
active pointer, so EQUAL, INC and DEC do not occur there, and a normal word with a valid value is
NEW. Four counters track consecutive frames: an AIS count, an invalid count (INVALID frames, and in
NORM also NEW frames), a new-value count (NEW frames with the same ``v`` as the NEW frame before) and
an NDF count (NDF frames, in every state, stopping at seven). Each counter is cleared by a frame
that does not count towards it, by an ingress reset and by an entry into out of frame. Every frame
is counted under the state in which it arrives, so the NDF that takes a slot from AIS to NORM is the
first of a run, and the NEW frame that takes a slot from LOP to NORM is not an invalid frame. A CI
in H1/H2 is not a class of its own. The member pointer that replaces it is classified, and counts,
like any other word. An NDF whose value is out of range is INVALID, so it ends an NDF run.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - state
     - event
     - action
   * - NORM
     - EQUAL
     - keep ``p``
   * - NORM
     - INC
     - ``p = (p + 1) mod 783``. The byte at offset 0 of row 3 of this frame is stuff and is not
       written. The increment toggle flips.
   * - NORM
     - DEC
     - ``p = (p + 782) mod 783``. H3 of this frame is a payload byte and is written before offset 0.
       The decrement toggle flips.
   * - NORM
     - NDF, the first to seventh consecutive
     - ``p = v``
   * - NORM
     - NDF, the eighth consecutive
     - go to LOP
   * - AIS
     - NDF
     - ``p = v``, go to NORM
   * - LOP
     - NDF
     - stay in LOP
   * - NORM
     - third consecutive NEW with the same ``v``
     - ``p = v``
   * - LOP, AIS
     - third consecutive NEW with the same ``v``
     - ``p = v``, go to NORM
   * - NORM, LOP
     - third consecutive AIS
     - go to AIS
   * - NORM
     - eighth consecutive INVALID or NEW
     - go to LOP
   * - AIS
     - eighth consecutive INVALID
     - go to LOP
   * - any
     - ingress reset or entry into out of frame
     - go to LOP, counters cleared, CI flag cleared (out of frame at the slot's H2 position)

Where the third NEW with the same ``v`` is also the eighth INVALID or NEW frame in NORM, the third
NEW takes precedence. It sets ``p`` and clears the invalid count.

A slot in NORM or AIS that receives NDF in every frame goes to LOP on the eighth, and a slot in LOP
stays there. Its payload is not written, and its path goes to ABSENT and sends path AIS. It leaves
LOP only on the third consecutive NEW frame with the same ``v`` (to NORM) or the third consecutive
AIS frame (to AIS), as Telcordia GR-253-CORE (SONET Transport Systems: Common Generic Criteria)
defines the LOP-P defect. Only the NDF count's value in NORM is acted on. An INVALID run ends in
LOP from NORM and AIS, and the member of a group that goes to LOP on NDFs makes the group absent
as any other absent member does (Alignment, Path AIS).

Releases 1.0 and 1.1 (IDCODE version 1) kept no NDF count, and an NDF in any state set ``p = v``
and took the slot to NORM, so one NDF after an ingress reset was enough to leave LOP. The rule above
came in with release 1.2 (IDCODE version 2).

An increment or decrement is accepted in every frame, whatever the spacing of earlier ones.
Separately, a CI flag per slot is set after three consecutive frames whose H1/H2 hold CI and cleared
after three consecutive frames without. It is only reported (INGRESS_CI) and does not change the
interpretation. A slot in AIS or LOP, or any slot while out of frame or in reset, is absent.

Writing the store
~~~~~~~~~~~~~~~~~

A slot in NORM writes its payload bytes to its ring in order, and an absent slot writes nothing and
its write pointer ``wp`` stops. The payload bytes of a frame are its SPE bytes at offsets 0 to 782,
except the stuff byte of an INC frame, plus H3 of a DEC frame. A slot that enters NORM in frame
``f`` writes from the first payload byte that follows its H3 in that frame, and a slot that leaves
NORM writes nothing from its H3 on.

``wp`` (0 to 509) is the ring position of the next byte and advances by one per byte, modulo 510.
The payload byte at offset ``p`` counted from the frame's H3, for the ``p`` in force after that
frame's interpretation, carries J1 flag 1, and so does H3 in a frame whose decrement takes ``p``
from 0 to 782. Every other byte carries 0. An increment from 782 to 0 leaves its own frame without a
J1, because offset 0 of that frame is the stuff byte. When a J1 byte is written its ring position is
stored as the slot's J1 address and the slot's J1 toggle flips, at most once per frame.

The write pointer crosses to the core as the 9-bit Gray code of ``wp + 1``. The values 1 to 510 form
a cyclic Gray sequence (the codes of 510 and 1 differ only in the top bit), so the pointer changes
one bit per byte. The core decodes it and subtracts one.

Core behaviour
--------------

Fill and paths
~~~~~~~~~~~~~~

The fill of slot ``s`` is ``(wp_sync - rp) mod 510``, where ``wp_sync`` is the synchronised write
pointer and ``rp`` the ring position of the next byte to read. A path is named by its head slot
``h`` and its members are the valid source slots whose source entry names ``h``. A single path has
one member, and the members of a group share one group context. Path state is kept per head slot:
its egress pointer, spacing count, minimum fill and alignment state.

Each path is in one of four states.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - state
     - meaning
   * - ABSENT
     - a member is absent at the ingress, or the path is not provisioned. Nothing is read, and
       every member sends path AIS.
   * - WAIT
     - waiting for fresh J1 addresses. Nothing is read, path AIS is sent.
   * - HOLD
     - aligned, read pointers set, waiting for the fill to reach the middle of the window. Path AIS
       is sent.
   * - RUN
     - every member is read in the same egress byte time, and the path is justified.

Alignment
~~~~~~~~~

An alignment starts after each of these events: the release of ``rst_n``, of INGRESS_RESET or of
DATAPATH_RESET (four core cycles after the synchronised ingress reset flag falls), a swap that gives
the path a new member set, the last absent member becoming present, and a realignment (skew alarm,
fill alarm, J1 mismatch or read underflow). The path goes to WAIT, and in the fill sweep
after the event each member's J1 count restarts at the member's own visit. Only a J1 address whose
toggle has changed since then is fresh.

The age of a member's latest J1 address is ``(wp_sync - j1_address) mod 510``, the number of its
bytes written since that J1. Because the age is counted modulo the ring, a J1 address expires once
its age has passed 500 bytes (the fill alarm, above which no member can start), and an expired
address counts as not fresh until the slot's next J1 arrives. The fill sweep sees every age at least
once between 501 and 509 bytes, so no age is read after it has wrapped.

A path in WAIT aligns when every member has a fresh J1 address, the ages of the members differ by at
most 383 bytes, and the youngest age is still below the hold point ``(low + high) div 2``. The
member with the youngest J1 is the latest member ``L``. Every member's read pointer is set to its
own J1 address, so that the J1 bytes of all members are read together, and the path goes to HOLD. A
path whose youngest J1 has already passed the hold point waits for the next one. If any member
receives its third fresh J1 address while the path is still in WAIT, the group's skew alarm is
raised (none for a single path) and the wait starts again as after an event. The alarm may come
earlier, as soon as every member has a fresh J1 address and the members' J1 phases (modulo 783
bytes) do not fit within 383 bytes, so a testbench reads the sticky alarm after three frames. The
check is made for one waiting path per fill sweep of 24 core cycles, so a path may wait one more
frame when many paths wait at once.

The ages are taken from synchronised pointers and each can be one byte off. Because J1 bytes of
one slot are 783 bytes apart, the ages of two members whose latest J1 bytes belong to different
frames differ by 783 bytes less their skew, so a spread of at most 383 bytes never joins a member
to another frame of its neighbour while the skew stays below 399 bytes. The check visits come a few
bytes after ``L``'s J1, which is why the expiry lies far above the spread limit. The skews that
therefore always align and always raise the alarm are those given in the interface under Skew
between members.

In HOLD the path is not read. It goes to RUN when the fill of every member, and so that of ``L``,
has reached the hold point. Reading then starts at the next egress byte time of the path, with the
J1 byte of every member. The egress pointer of the path is the offset at which these
J1 bytes are sent, counted from the H3 before them. The bytes of the path's slots before that byte
time are FF. The first H1/H2 that follows carries the pointer with NDF 1001, and later ones NDF
0110. H3 is 00 from that frame on.

Running
~~~~~~~

A running path reads one byte of every member in each of its egress byte times, and in H3 of a
negative justification frame. The J1 flag of each member must come out exactly where the path's
current egress pointer puts J1 (the payload byte at offset ``p``, or H3 when a decrement takes ``p``
from 0 to 782). A J1 flag anywhere else, or its absence there, is a J1 mismatch. A mismatch raises
the group's J1 mismatch alarm (none for a single path) and the path realigns.

A path is read only while the smallest fill among its members is at least 4. If it is below 4 in
one of the path's byte times, nothing is read, every member sends FF in that byte, and the path
realigns. While in HOLD or RUN, a member fill above 500 raises the group's fill alarm (none for a
single path) and the path realigns. A member that becomes absent sends the path to ABSENT at once,
and its slots send FF from the next byte.

Justification
~~~~~~~~~~~~~

The fill accumulator visits every slot once every 24 core cycles while its path is in RUN, and
keeps per path the minimum fill over all members. Decisions are made for the frame that
starts at each egress frame boundary (row 0 word 0) and take effect in its row 3. The minimum that a
decision uses covers one frame period and closes in row 8 of the frame before, shortly after word
560, which leaves time to carry the decision to H1. The accumulator then restarts.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - minimum fill
     - action in the frame that starts at this boundary
   * - above high
     - negative: every member sends a payload byte in H3, the first member's H1/H2 carry ``p`` with
       the D bits inverted (``p`` XOR 0x155), and ``p = (p + 782) mod 783`` afterwards
   * - below low, and not above high
     - positive: every member's byte at offset 0 of row 3 is stuff (sent as 00), the first member's
       H1/H2 carry ``p`` with the I bits inverted (``p`` XOR 0x2AA), and ``p = (p + 1) mod 783``
       afterwards
   * - otherwise
     - none

A path makes no decision in a frame if it sent a justification or an NDF in any of the three frames
before, nor for the frame that carries its start NDF, so at least three frames lie between
adjustments. The count is kept with the head slot. Non-first members send CI in H1/H2 in every
frame. A justification is counted once, in the EGRESS_JUSTIFICATIONS register of the head slot, when
a first member of the path has sent the frame's H1 and H2 with it, including a justification sent
with a swap's NDF. A path that stops before then, because a member became absent or the path
realigns, neither justifies nor counts, so the counters hold exactly the justifications sent on the
line.

At the boundary where a swap takes effect, a path whose member set is the same in both maps is
decided as usual from the minimum completed under the old map and the old thresholds, keeps its
spacing count, egress pointer and state, and uses the new map from then on. A path whose member set
changes makes no decision there, and the new path aligns from fresh J1 addresses. An egress slot of
a single path or first member whose source slot or first flag changes at a swap while its new path
runs sends that path's pointer with NDF 1001 in its first row 3 after the swap, so the line framer
takes the new offset at once. This NDF also restarts the path's three-frame spacing. If the path
justifies in that frame, the NDF carries the pointer as it stands after the justification, and the
slot's H3 and stuff byte follow the justification like those of every other member. Enabling a slot
alone sends no NDF, and a non-first member's slot sends CI as in every frame.

The minimum depends on where in the frame the accumulator samples each fill, which varies by a few
bytes with the phase between the two clocks. A testbench checks a decision only when the fill is at
least four bytes away from the threshold.

Thresholds and margins
~~~~~~~~~~~~~~~~~~~~~~

The hold point is the middle of the window, so the latest member starts with room for upstream
adjustments both ways. An earlier member's fill is the latest member's fill plus its skew, so it
stays at most ``high + 384``, which the host keeps below 500 by choosing ``high`` below 116. Low 16
and high 48 are the values used by the testbench. The skew alarm is above 383 bytes because half the
J1 spacing is 391.5 bytes, and the 8 bytes between them leave room for justifications that happen
while a group waits.

Path AIS
~~~~~~~~

An egress slot sends path AIS (H1, H2, H3 and every SPE byte FF) when the map is not valid, the slot
is disabled, its source slot is 24 or above or its source entry is not valid, its group context is
at or above ``GROUP_CONTEXTS`` or not in use, or its path is in ABSENT, WAIT or HOLD. AIS starts
from the next byte of the slot and ends when the path enters RUN.

Egress frame
~~~~~~~~~~~~

``ptr_gen`` counts egress rows and words from the release of the datapath reset, starting at row 0
word 0, and fills the TOH bytes as the interface document lists. ``egr_out`` loads its registers on
the ``core_clk`` edge on which the ``egr_clk`` toggle register rises, so a divided clock never
drives registers.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - pad
     - use
   * - ``core_clk``
     - 103.68 MHz (9.645 ns)
     - north
     - core datapath, SPI, MBIST, deskew port B, map macros
   * - ``ing_clk``
     - 51.84 MHz (19.29 ns), asynchronous
     - west
     - ingress capture, framing, pointers, deskew port A
   * - ``tck``
     - 20 MHz, asynchronous
     - north
     - TAP
   * - ``egr_clk``
     - ``core_clk`` / 2, generated on its output port
     - east
     - forwarded egress clock

The setup uncertainty is 3% of each period (0.29 ns for ``core_clk``, 0.58 ns for ``ing_clk`` and
``egr_clk``, 1.5 ns for ``tck``) and the hold uncertainty 50 ps. Timing holds at the slow corner
(1.08 V, 125 C) and hold also at the fast corner. In ``scan_shift`` the tester drives ``core_clk``
and ``ing_clk`` at 20 MHz (50 ns). In ``mbist`` every clock runs at its functional rate.

Clock gating
~~~~~~~~~~~~

A register bank that holds its value in most cycles is clocked through a clock gate, so that its
clock pins and the clock tree below the gate switch only in the cycles in which the bank loads.
Release 1.0 had 25 gates with 280 flip-flops behind them, and its clock network and flip-flops
took 77.6 mW of the 126.1 mW at the virus workload. Release 1.1 put 6,143 of the 9,125 register
bits of its RTL behind 307 gates, as ``make gating-equiv`` counts them before synthesis merges
equal bits (8,794 flip-flops after it). The NDF count ring adds 72 gated bits to these.

Every gate is an ``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper. Its latch takes the enable
while the clock is low, so the gated clock rises exactly on the edges on which a flip-flop with that
load enable would load, and gating changes neither function nor cycle timing. The gates follow
these rules.

* A gate serves flip-flops of one clock domain that share one enable, at least four of them.
  Per-slot banks have a gate per slot, per pair of slots or per column of three slots, as their
  turn allows.
* The enable is true in every cycle in which release 1.0's RTL loads any flip-flop behind the
  gate. It is the OR of every load condition: the turn, synchronous clears, restarts, alignment
  loads, decisions and global clears. Where a condition is deep (SRAM read data, an adder, a wide
  compare), the enable is a coarser condition that contains it.
* A flip-flop loses its hold multiplexer only when its own load condition in release 1.0 is
  exactly the gate's enable. Every other flip-flop behind the gate keeps its own full condition
  (its slot or column, a state, an event or a compare) as a hold multiplexer.
* The enable comes from registers through a short decode, because the gate hangs above the leaves
  of the clock tree. Its clock arrives earlier than its registers', which shortens the enable's path
  by the difference. Event terms are the registered pulses (the J1 mismatch, the alignment result,
  the decision), never the logic that makes them. Gates whose flip-flops sit beside the deskew
  macros have one gate per macro. Timing checks each gate's enable against its own clock.
* The test enable of every gate, the 25 of release 1.0 included, is the scan enable
  (``test_mode`` and ``ing_spe``). In ``func`` and ``mbist`` it is low, so every gate follows its
  enable. In scan shift every gate is open. In scan capture the gates follow their enables, so the
  captured state shows a fault in an enable that replaced a hold multiplexer.
* Every gated flip-flop keeps its asynchronous reset. ``rst_n``, INGRESS_RESET, DATAPATH_RESET and
  the MBIST datapath hold reach the units as asynchronous resets through ``reset_sync``, so they
  act while a gate is closed. The wrapper also holds the gate open while the bank's reset is
  asserted, so the flip-flops take their reset values on clock edges as well. A simulation that
  starts with the reset already low sees no reset edge and needs these clock edges. After a release
  the enables start from the reset values of their registers, and a gate opens in the first cycle
  in which its bank would load.
* Register names and bit positions are those of release 1.0, which lets a sequential equivalence
  check (``make gating-equiv``) match the two RTLs' states by name. It models each gate as a load
  enable, with the test enable low.

The NDF count ring of ``ing_pointer`` (``ndf_history``, 72 flip-flops) sits behind
``u_history_gate`` with the pointer history. It steps on every H2 word of row 3, which is exactly
the gate's enable, so it has no hold multiplexer. Release 1.0's RTL has no ring, so the reference of
``make gating-equiv`` is release 1.0's RTL with the NDF count and the LOP rule applied from a
committed patch. The ring and the rule are then inside the proof, and the ungated reference differs
from the design only by the gates.

The gates by unit are listed below. ``reader_phase`` is the inverse of the ``egr_clk`` toggle
register and is high on every second core cycle. Duties are those of the enable over the virus
window.

.. list-table::
   :header-rows: 1
   :widths: 13 22 8 41 16

   * - unit
     - gates
     - flops
     - enable
     - duty
   * - ``ing_frame``
     - ``u_frame_state_gate``
     - 6
     - hunting or confirming, the expected J0 word, or a marker
     - 0.02% in frame
   * - ``ing_pointer``
     - ``u_member_ring_gate``
     - 312
     - rows 2 and 3, words 8 to 15 (the member ring steps)
     - 0.25%
   * - ``ing_pointer``
     - ``u_history_gate``
     - 528, with the NDF count ring
     - the H2 words of row 3 (words 8 to 15)
     - 0.12%
   * - ``ing_pointer``
     - 8 x ``u_slot_table_gate``
     - 408
     - the column's H2 word in row 3
     - 0.02%
   * - ``dsk_write``
     - 8 x ``u_write_pointer_gate``
     - 216
     - the column's write cycle (the per-lane write stays inside)
     - 12.5%
   * - ``dsk_write``
     - 8 x ``u_j1_gate``
     - 240
     - the column's write cycle with a J1 byte on one of its lanes
     - 0.05%
   * - ``dsk_read``
     - 24 x ``u_j1_gate`` (release 1.0)
     - 216
     - a change of the slot's synchronized J1 toggle while the ingress is ready
     - 0.01%
   * - ``dsk_read``
     - 8 x ``u_read_pointer_gate``
     - 288
     - phase 1 of the column's read turn, or a fill visit of one of its slots during an alignment
       check (the alignment load)
     - 6.25%
   * - ``dsk_read``
     - ``u_phase_one_gate``
     - 59
     - ``reader_phase`` (read tags and page write registers)
     - 50%
   * - ``dsk_read``
     - 4 x ``u_read_address_gate``
     - 40
     - ``reader_phase`` (the macro's read address, with the read condition inside)
     - 50%
   * - ``dsk_read``
     - 4 x ``u_captured_gate``
     - 108
     - not ``reader_phase`` (the macro's read data)
     - 50%
   * - ``grp_align``
     - 24 x ``u_sweep_flags_gate``
     - 192
     - a visit of a member of the path, or the end of the sweep
     - 8.3%
   * - ``grp_align``
     - 24 x ``u_frame_minimum_gate``
     - 216
     - a visit of a member of the path (the fill compare stays inside), or the path's decision
     - 4.2%
   * - ``grp_align``
     - 24 x ``u_middle_gate``
     - 216
     - the path's threshold word
     - 1.6%
   * - ``grp_align``
     - ``u_sweep_end_gate``
     - 158
     - the end of the sweep
     - 4.2%
   * - ``grp_align``
     - ``u_eval_gate``
     - 21
     - a visit of the path under alignment check, or the end of the sweep
     - 4.2%
   * - ``grp_align``
     - 24 x ``u_path_state_gate``
     - 360
     - any sweep end, alignment result, decision, frame start, swap or ingress event, or the path's
       own visit, NDF, J1 mismatch, read underflow or loss of provisioning, each from its register
     - 8.4%
   * - ``grp_align``
     - ``u_path_read_gate``
     - 24
     - the round's read preparation
     - 6.25%
   * - ``grp_align``
     - 12 x ``u_fresh_gate``
     - 96
     - a visit of either slot of the pair, or a J1 event on either
     - 8.3%
   * - ``slot_map``
     - ``u_read_data_gate`` (release 1.0)
     - 64
     - a host read of a map word
     - near 0
   * - ``slot_map``
     - ``u_macro_write_data_gate``
     - 64
     - an accepted host map write
     - 0.2%
   * - ``slot_map``
     - ``u_phase_one_gate``
     - 65
     - ``reader_phase`` (the entry word and the table index)
     - 50%
   * - ``slot_map``
     - ``u_table_gate``
     - 41
     - phase 0 once the reader runs (thresholds and context flags), and a swap
     - 50%
   * - ``slot_map``
     - 8 x ``u_source_gate``
     - 240
     - phase 0 of the column's egress word time
     - 6.25%
   * - ``slot_map``
     - ``u_path_changed_gate``
     - 24
     - the swap and the member compare after it
     - 0.14%
   * - ``reorder``
     - 16 x ``u_page_gate``
     - 432
     - a page write of the column into the gate's half
     - 3.1%
   * - ``ptr_gen``
     - ``u_counter_gate``
     - 18
     - ``reader_phase`` (egress row and word counter)
     - 50%
   * - ``ptr_gen``
     - ``u_offset_gate``
     - 10
     - the egress strobe of a round end or of the end of row 2
     - 6.0%
   * - ``ptr_gen``
     - 8 x ``u_entry_gate``
     - 168
     - the column's turn, or the end of H3 in row 3 (the NDF clear)
     - 6.26%
   * - ``ptr_gen``
     - 24 x ``u_path_pointer_gate``
     - 240
     - the path runs and has not captured its pointer, or the H3 end of a justification
     - near 0
   * - ``ptr_gen``
     - ``u_event_seen_gate``
     - 24
     - a pointer word event on any lane, or the end of the last H2
     - near 0
   * - ``egr_out``
     - ``u_output_gate``
     - 27
     - the core edge on which ``egr_clk`` rises, with a valid word
     - 50%
   * - ``spi_regs``
     - 13 gates on the shift, command, value, map, alarm, status and count registers
     - 181
     - the bit, command or frame strobe, the register's write or clear, or its event
     - under 5%
   * - ``spi_regs``
     - 24 x ``u_pointer_count_gate``
     - 384
     - the slot's read-and-clear, or an increment or decrement event
     - near 0
   * - ``spi_regs``
     - 24 x ``u_justification_count_gate``
     - 384
     - the path's read-and-clear, or a justification
     - near 0
   * - ``mbist``
     - ``u_sequence_gate``, ``u_access_gate``
     - 156
     - a run in progress or its start, and each macro access
     - 0 outside a run

Banks that load in every cycle stay on the ungated tree: pipeline stages, synchronizers, pulses
that clear every cycle, the macro write and read port registers, and the TAP, whose tck gate would
save about 25 uW. A flop that loads every cycle and takes a value that is never used is not gated
either, because gating it would change its state in those cycles.

Every gated bank is reset by its unit's reset and never needs a gate cycle to clear. The cases
that the plan depends on are these.

* Soft resets and the MBIST hold act asynchronously with the gate closed. ``reader_phase`` keeps
  toggling through a datapath reset, so gates with that enable pulse while their flops are held.
* In the first cycle after a release every enable is built from reset registers. A gate whose
  bank loads in that cycle in release 1.0 opens in it (for example ``u_path_state_gate``, where
  every path leaves for ABSENT because ``provisioned`` is 0).
* At the map swap ``u_path_changed_gate`` opens for the swap cycle and the compare window.
  The source copies load in phase 0 only, and the swap is always in phase 1.
* An enable that is a superset keeps the finer condition inside, so the extra cycles reload the
  value that the bank holds.

Crossings
~~~~~~~~~

The receiving unit synchronises every signal that enters its domain, with ``sync_2ff`` (two flops
per bit) or ``reset_sync``.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - signal
     - direction
     - scheme
   * - write pointers, 24 x 9 bits
     - ing to core
     - Gray code of ``wp + 1``, two-stage synchronisers
   * - J1 addresses, 24 x 9 bits
     - ing to core
     - held until the next J1, sampled when the synchronised toggle changes
   * - absent, AIS, LOP, CI and in-frame bits
     - ing to core
     - synchroniser per bit, each static for a frame
   * - pointer event, parity error and LOF toggles
     - ing to core
     - synchroniser, counted on a change of the synchronised toggle
   * - ingress active flag
     - ing to core
     - synchroniser, masks the toggles of an ingress reset
   * - INGRESS_RESET
     - core to ing
     - combined with ``rst_n`` into the ingress ``reset_sync``
   * - MBIST writer stop request and acknowledge
     - core to ing, ing to core
     - synchroniser each way, level handshake
   * - MBIST start
     - tck to core
     - request and acknowledge
   * - MBIST status
     - core to tck
     - data qualified by a synchronised done, stable once done
   * - ``test_mode``
     - tck to all
     - static, set before shifting starts
   * - ``rst_n``
     - to every domain
     - ``reset_sync`` per domain. In tck it clears only ``test_mode`` and the MBIST request and
       algorithm
   * - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``
     - to core
     - two-stage synchronisers

Deskew data crosses through the macro. A byte is written at least one word before it is read,
because a slot is read only while its fill is at least 4.

Resets
------

``rst_n`` resets every domain, with asynchronous assertion and a release through a two-stage reset
synchroniser per domain. In the TAP it clears only ``test_mode`` and the MBIST request and
algorithm, so that the chip leaves reset in functional mode even when ``trst_n`` was never asserted.
The TAP's synchroniser is clocked by ``tck`` and stays in reset while ``tck`` is idle. ``trst_n``
and the Test-Logic-Reset state reset the TAP alone. Every flip-flop has an asynchronous reset, only
the SRAM contents do not.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset
     - effect
   * - ``rst_n``
     - Everything but the TAP controller and its instruction and data registers. The map select
       returns to map 0, MAP_VALID clears and a pending swap is cancelled, so the egress sends path
       AIS until the first swap. A running MBIST stops, and functional traffic is possible again
       after the release.
   * - INGRESS_RESET
     - ``ing_capture``, ``ing_frame``, ``ing_pointer`` and ``dsk_write``. The ingress ignores its
       bus, every slot is absent, and the write pointers and J1 addresses are not used.
   * - DATAPATH_RESET
     - ``dsk_read``, ``grp_align``, ``reorder``, ``ptr_gen``, ``egr_out`` and the pipeline of
       ``slot_map``, but not its map select, MAP_VALID or swap pending. The egress bus is held low
       (``egr_par`` high) with ``egr_clk`` toggling.
   * - ``trst_n``
     - the TAP alone, which ignores ``tms`` while ``trst_n`` is low

While either the ingress or the datapath is in reset, the readers hold and the core ignores the
write pointers and J1 addresses, until four core cycles after the synchronised ingress reset flag
falls. A write pointer that jumped during a reset is therefore never compared with a read pointer,
and every path aligns again from fresh J1 addresses. The soft resets reset neither the SPI slave
nor its registers.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - mode
     - setup
   * - ``func``
     - all clocks at their functional rates, ``test_mode`` 0, every clock gate following its enable
   * - ``scan_shift``
     - IR = SCAN_MODE sets ``test_mode``. Scan enable is ``test_mode`` and ``ing_spe``. The flow
       inserts 24 chains from ``ing_data[k]`` to ``egr_data[k]``, and each ``egr_data[k]`` output
       passes a ``scan_out_mux`` that selects the chain end while ``test_mode`` is 1. Chains do not
       mix clock domains (about 6 on ``ing_clk`` and 18 on ``core_clk``, lengths within 10%). The
       TAP is not scanned. While ``test_mode`` is 1 the reset synchronisers are bypassed, so
       ``rst_n`` reaches every scanned flip-flop directly. ``rst_n`` also clears ``test_mode``, so
       the tester keeps it high for the whole of scan mode. The scan enable opens every clock gate
       during shift. In capture (``ing_spe`` low) the gates follow their functional enables.
   * - ``mbist``
     - IR = MBIST selects the MBIST register. After a start, ``mbist`` raises the writer stop request
       and waits for the acknowledge, leaves two idle cycles of each clock before and after it
       changes ``A_BIST_EN`` and ``B_BIST_EN``, and runs March C- on all six macros at once at
       ``core_clk``, one operation every two core cycles. Read data is compared two cycles after
       the read, under a multicycle that an assertion backs. Done is set one core cycle after the
       last fail bit settles, so the TAP never sees done ahead of a fail.
       ``test_mode`` is 0, so the gates follow their enables, and the datapath's gated banks are
       held in reset with the datapath.

Floorplan
---------

The core is square, sized for 53% utilization of standard cells and macros over the core area,
inside a pad ring of fixed depth. The outline was derived from the synthesized netlist of the
clock-gated RTL of release 1.1 (commit af3c468), as the table below gives from the report of
``flow/floorplan.tcl`` (``floorplan.rpt``). Release 2.0 holds it at release 1.1's 524 rows of
4,127 sites (``core_rows`` and ``core_sites`` in ``flow/settings.tcl``) rather than deriving it
again, because the package and the board take the pads where they are. The floorplan stage still reports the derived core side, so a
netlist that no longer fits the held core shows. Release 1.0 had a core of 1,995.84 um and a die of
2,842.56 um a side (8,080,147 um2) from the same derivation, because its netlist had 31,150 um2
more cell area, mostly the hold multiplexers that the gates replace.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard cells of the synthesized netlist, ties added and buffers removed
     - 738,174 um2
   * - 8,794 flip-flops counted at the area of their scan versions
     - 738,174 + 127,647 = 865,821 um2
   * - repair buffers and resized drivers (6% of cell area, the share seen up to placement)
     - 865,821 x 1.06 = 917,770 um2
   * - macros (4 x 264,167 + 2 x 50,489)
     - 1,157,647 um2
   * - core area at 53%
     - (917,770 + 1,157,647) / 0.53 = 3,915,882 um2, a square of 1,978.86 um
   * - core
     - 524 rows of 3.78 um = 1,980.72 um high, and 4,127 sites of 0.48 um = 1,980.96 um wide
   * - ring margin
     - 70 seal ring offset + 70 bond pad + 180 I/O cell + 100 core gap = 420 um, rounded up to
       14 x 30.24 um = 423.36 um, so that rows and tracks start on the core edge
   * - die
     - 1,980.96 + 2 x 423.36 = 2,827.68 um wide and 1,980.72 + 2 x 423.36 = 2,827.44 um high,
       7,995,096 um2
   * - pad sites per side
     - (2,827.44 - 2 x (70 seal ring offset + 70 bond pad + 180 corner cell)) / 80 um = 27.3, so 27

The die area is held to at most 8,081,000 um2 as a goal of the sign-off limits. In release 1.0,
after the clock tree, routing and the post-route ECO, the cells took 1,119,216 um2 and the core was
57.16% used (sign-off's figures in release-1). In release 2.0, on the outline held from release
1.1 and with the spares, the cells take 1,057,206 um2 and the core is 56.45% used (signoff-13).

No side takes more than 22 pads (west 22, east 22, north 19, south 20), which leaves room for an I/O
filler beside each supply pad.

The four deskew macros form a cluster at the core centre with their pin edges facing a horizontal
channel of about 300 um: ``u_dsk0`` and ``u_dsk1`` above it in R0 with their pins down, ``u_dsk2``
and ``u_dsk3`` below it in MX with their pins up. The channel opens west to the ingress strip and
east to the egress strip, so data flows west to east along it. The readers sit at the macros'
address pins, and ``grp_align`` and ``reorder`` at the channel centre. A gap of about 100 um between
the two macros of each row carries the ``core_clk`` trunk from the north pad to the channel centre,
where the first split is placed. ``u_map0`` and ``u_map1`` sit on the north core edge in R0 with a
gap of about 150 um for the north pads' signals, with SPI, TAP, MBIST and map control below them.
The ingress capture registers sit by their pads, and the egress output registers by theirs. Macro
halos are at least 40 um. Clusters of spare cells lie among the logic (Spare cells).

A macro input whose net reaches the macro's gate through a long run of Metal2 or Metal3 before it
joins its driver's diffusion can break the antenna ratio of 200 in the GDS even where sign-off's
``check_antennas``, which works from the LEF's antenna areas, passes it. The
project's strict antenna probe finds such gates in the GDS. The post-route stage
``antenna_probe`` streams the build's own routing before fill and runs the probe on it, and
``eco_antenna`` then puts an ``sg13g2_antennanp`` diode beside each gate that the probe lists, at
the nearest free site outside the halo for a macro pin. ``make antenna-probe`` runs the same probe
on the final layout. A probe ratio of up to 220 may stand.

The VDD feeds end 36.5 um inside their pads. The pads' TopMetal2 is slotted from 38.5 um inward,
which their LEF does not show, so a feed that ends on the solid part leaves no edge facing a slot
closer than the TopMetal2 space of 2.0 um.

Spare cells
~~~~~~~~~~~

The layout carries clusters of spare cells, so that a later release can change the logic, repair
hold or mend an antenna by a change of metal and vias alone. A cluster is one group of cells on
neighbouring rows. Its gates take their inputs from tie cells of their own and leave their outputs
open until a metal change connects them.

.. list-table::
   :header-rows: 1
   :widths: 14 22 10 24 30

   * - kind
     - cell
     - width (um)
     - inputs
     - use
   * - ``nand2``
     - ``sg13g2_nand2_1``
     - 1.92
     - 2, tied low
     - logic
   * - ``nor2``
     - ``sg13g2_nor2_1``
     - 1.92
     - 2, tied low
     - logic
   * - ``inv``
     - ``sg13g2_inv_1``
     - 1.44
     - 1, tied low
     - logic
   * - ``xor2``
     - ``sg13g2_xor2_1``
     - 3.84
     - 2, tied low
     - logic
   * - ``mux2``
     - ``sg13g2_mux2_1``
     - 4.80
     - 3, tied low
     - logic
   * - ``a21oi``
     - ``sg13g2_a21oi_1``
     - 2.40
     - 3, tied low
     - logic
   * - ``o21ai``
     - ``sg13g2_o21ai_1``
     - 2.40
     - 3, tied low
     - logic
   * - ``buf``
     - ``sg13g2_buf_2``
     - 2.40
     - 1, tied low
     - data buffer, or a reset buffer for a new register
   * - ``clkbuf``
     - ``sg13g2_buf_4``
     - 3.84
     - 1, tied low
     - a new clock leaf
   * - ``dly``
     - ``sg13g2_dlygate4sd3_1``
     - 4.32
     - 1, tied low
     - hold delay
   * - ``diode``
     - ``sg13g2_antennanp``
     - 1.44
     - open
     - antenna diode
   * - ``tielo0`` to ``tielo2``
     - ``sg13g2_tielo``
     - 3 x 1.92
     - 
     - drive the tied-low inputs
   * - ``tiehi``
     - ``sg13g2_tiehi``
     - 1.92
     - 
     - drives the flip-flop's reset
   * - ``dff``, in one cluster of three
     - ``sg13g2_sdfrbpq_1``
     - 16.80
     - ``CLK``, ``D``, ``SCD``, ``SCE`` tied low, ``RESET_B`` tied high
     - a new register

``clkbuf`` is of the size that the clock tree builder (``flow/clock_tree.tcl``) gives a new
buffer, from which it sizes each leaf between ``sg13g2_buf_2`` and ``sg13g2_buf_16`` by its load.

The gates have 19 inputs, and the flip-flop adds four tied low and one tied high. The kit's
Liberty limits every output to a fanout of 8, and two tie cells could hold only 16 loads, so every
cluster has three ``sg13g2_tielo``. They drive 8, 8 and 3 inputs, or 8, 8 and 7 where the cluster
has a flip-flop, and the ``sg13g2_tiehi`` drives the flip-flop's ``RESET_B`` or nothing. The ties
are spares too: a metal change can take a constant from a tie that has loads to spare, and every
gate that the change takes frees a load on its tie.

Every spare instance is named ``spare_<cluster>_<kind>`` (for example ``spare_17_nand2``,
``spare_17_dff``, ``spare_17_tielo0``), and the nets of the ties are ``spare_<cluster>_lo0`` to
``spare_<cluster>_lo2`` and ``spare_<cluster>_hi``. Clusters are numbered from 0 in the
order in which they are made. The gates, the ties and the tie nets are dont_touch, so that repair
neither removes nor buffers them. The flip-flops are not dont_touch, because the clock tree builder
and the repair steps must stay free to work around them.

Scan stitching skips every cell named ``spare_``, so the spare flip-flops of the base are in no
scan chain. The chain check tells an idle spare flip-flop from one that a metal change has taken by
the net on its ``CLK``:

* With ``CLK`` on a tie net of its cluster (``spare_<cluster>_lo<n>``) the flip-flop is idle.
  ``CLK``, ``D``, ``SCD`` and ``SCE`` must be tied low and ``RESET_B`` tied high, so its reset is
  inactive and its clock never rises, and it must lie on no chain.
* With ``CLK`` on any other net the flip-flop is in use and is checked as every other scan
  flip-flop. Its clock must trace to a clock pad and its ``SCE`` to the scan enable, and it must lie
  on exactly one chain of its clock domain, whose length counts it.

A spare flip-flop with ``CLK`` tied and another pin not, or with a clock and on no chain, fails the
check. The check finds the chains by tracing each chain's ``SCD`` connections back from its output
in the database, not from the stitch stage's chains file, so a change that puts a spare flip-flop
into a chain needs no new file for the check. The scan shift simulation takes its chain lengths from
the chains file, which such a change writes anew.

Cost of a spare
^^^^^^^^^^^^^^^

A spare used in a path adds its own delay and a detour. The path is taken to run from a driver to a
load beside it, and the spare is joined by a wire of length ``d`` (Manhattan) from the driver out to
the cluster and another of length ``d`` back to the load. The cost is the spare's own delay into
the wire back and the load's input pin, plus the extra delay of the driver, which now drives the wire
out and the spare's input pin in place of the one pin beside it, plus the wire delay of both
wires. The spare's input edge is the driver's output edge at its new load, and the worse of the two
input edges counts.

The figures are for a spare ``sg13g2_nand2_1`` between a driver and a load that are both
``sg13g2_nand2_1`` (2.72 fF at the input), with an edge of 0.1 ns at the driver's input, from the
slow corner's Liberty (``sg13g2_stdcell_slow_1p08V_125C``). The wire is that of the flow's
placement estimate, the platform's ``set_wire_rc -signal`` in its ``setRC.tcl``: 0.173 fF/um and
2.07 ohm/um. A driver of size 1 is taken because it is the weaker case. ``scripts/spare_cost.py``
reads the Liberty, interpolates its delay and slew tables and prints:

.. code-block:: text

   liberty sg13g2_stdcell_slow_1p08V_125C.lib
   driver sg13g2_nand2_1, spare sg13g2_nand2_1 pin A, load sg13g2_nand2_1 (2.72 fF), input slew 0.100 ns
   wire 0.173 fF/um, 2.073 ohm/um, out and back
     d (um)  wire (fF)  driver (ns)  spare (ns)  cost (ns)
          0       0.00        0.000       0.068      0.068
         25       4.33        0.023       0.109      0.131
         50       8.65        0.046       0.152      0.197
        100      17.31        0.132       0.212      0.345
        150      25.96        0.196       0.298      0.495
   fit cost(d) = 0.061 + 0.00286 * d ns, largest error 0.007 ns
   spare_cost_fixed 0.061
   spare_cost_per_um 0.00286

The cost is therefore taken as ``a + b * d`` with ``a`` = 0.061 ns and ``b`` = 0.00286 ns/um, which
the flow's settings carry as ``spare_cost_fixed`` and ``spare_cost_per_um``. With an
``sg13g2_buf_2`` as the driver the same script gives 0.255 ns at 100 um (``--driver
sg13g2_buf_2``). The design review's estimate of about 0.3 ns for a spare 100 um away in a straight
line (141 um Manhattan each way, row S5) is low against this derivation, which gives 0.469 ns for
141 um, because the spare's input edge slows with the driver's longer wire and the falling edge of
the driver and of the spare is the slower one.

The figure leaves out two effects. The spare hands a slower edge to the load's own stage, which
adds about 0.03 to 0.06 ns at 100 um for a load of size 1. Routed wires differ from the estimate
(Metal2 to Metal4 take about 0.17 to 0.18 fF/um and Metal5 0.09 fF/um). Neither is in the fit,
and every metal change is timed again in its own sign-off.

Cost by kind
^^^^^^^^^^^^

The fit above is for the cheapest uses of a cluster, an inverter or a nand2 joined at pin A. The
other kinds are slower. With the same driver, load and wire, ``scripts/spare_cost.py --kinds
--distances 0,31,84,300`` gives every kind and input pin. Where a pin has several timing arcs (the
multiplexer select and the xor inputs), the slowest arc for each input edge counts. ``d_max`` comes
from each row's own fit over the four distances, for an endpoint with 0.15 ns of slack, and a
negative value means that no distance serves that kind there.

.. list-table::
   :header-rows: 1

   * - kind
     - pin
     - 0 um (ns)
     - 31 um (ns)
     - 84 um (ns)
     - 300 um (ns)
     - ``d_max`` at 0.15 ns (um)
   * - ``inv``
     - A
     - 0.051
     - 0.136
     - 0.291
     - 0.928
     - 35
   * - ``nand2``
     - A
     - 0.068
     - 0.147
     - 0.296
     - 0.931
     - 31
   * - ``nand2``
     - B
     - 0.077
     - 0.156
     - 0.305
     - 0.939
     - 28
   * - ``nor2``
     - A
     - 0.095
     - 0.203
     - 0.390
     - 1.156
     - 16
   * - ``nor2``
     - B
     - 0.084
     - 0.193
     - 0.385
     - 1.177
     - 19
   * - ``xor2``
     - A
     - 0.188
     - 0.271
     - 0.449
     - 1.216
     - -6
   * - ``xor2``
     - B
     - 0.174
     - 0.257
     - 0.430
     - 1.198
     - -2
   * - ``mux2``
     - A0
     - 0.176
     - 0.264
     - 0.417
     - 0.964
     - -13
   * - ``mux2``
     - A1
     - 0.177
     - 0.265
     - 0.418
     - 0.966
     - -13
   * - ``mux2``
     - S
     - 0.253
     - 0.323
     - 0.463
     - 0.996
     - -41
   * - ``a21oi``
     - A1
     - 0.104
     - 0.213
     - 0.401
     - 1.168
     - 13
   * - ``a21oi``
     - A2
     - 0.117
     - 0.227
     - 0.415
     - 1.182
     - 9
   * - ``a21oi``
     - B1
     - 0.098
     - 0.208
     - 0.401
     - 1.193
     - 15
   * - ``o21ai``
     - A1
     - 0.138
     - 0.256
     - 0.458
     - 1.277
     - 3
   * - ``o21ai``
     - A2
     - 0.126
     - 0.244
     - 0.451
     - 1.300
     - 7
   * - ``o21ai``
     - B1
     - 0.070
     - 0.156
     - 0.319
     - 0.988
     - 28
   * - ``buf`` (``sg13g2_buf_2``)
     - A
     - 0.113
     - 0.189
     - 0.314
     - 0.782
     - 14
   * - ``clkbuf`` (``sg13g2_buf_4``)
     - A
     - 0.134
     - 0.195
     - 0.310
     - 0.739
     - 7
   * - ``dly`` (``sg13g2_dlygate4sd3_1``)
     - A
     - 0.586
     - 0.682
     - 0.849
     - 1.442
     - -157

The placement rule below uses the nand2 fit. What it guarantees is that a single inverter, or a
single nand2 joined at pin A, fits the slack of every endpoint that the rule covers. Pin B of the
nand2 costs 0.009 ns more. Every other kind, and every change of two levels or more, needs slack of
its own, which the later release's sign-off judges. A second gate of the same cluster in series adds
about one more stage (about 0.07 ns), and the slower edge at the load comes on top. The budget is
not spaced for the slowest kind. The multiplexer select costs 0.253 ns even beside its endpoint,
and its fit (0.251 + 0.00248 ns per um) gives ``d_max`` = -41 um at 0.15 ns of slack, so no cluster
distance serves it there. Even a cluster at the endpoint serves it only above 0.253 ns of slack.

Placement
^^^^^^^^^

The placement stage makes the clusters on the global placement, after its setup repair, and its
detailed placement then legalizes them with every other cell. Every endpoint is the ``D`` pin of a
register, with its setup slack in ``func`` at the slow corner under the placement estimate. An
endpoint with slack ``s`` can take a spare within ``d_max = (s - a) / b`` of it, and an endpoint
whose slack is below ``a`` can take none.

.. list-table::
   :header-rows: 1

   * - slack (ns)
     - 0.10
     - 0.15
     - 0.20
     - 0.30
     - 0.50
     - 1.00
   * - d_max (um)
     - 14
     - 31
     - 49
     - 84
     - 153
     - 328

Endpoints are taken in order of increasing slack. One that is not yet within its ``d_max`` of a
cluster gets a cluster of its own, placed at it, until the area budget below is spent. ``d_max`` is
capped at 300 um (``spare_max_distance``), so that every register has a cluster within reach of a
new register's wiring, and the floorplan check fails a register further than that from a cluster.
Clusters left in the budget once every endpoint is covered go, one at a time, to the register
furthest from any cluster. The budget
thus goes first to the ``core_clk`` logic with the least slack, among it the fill accumulator's
single-cycle read, compare and write-back (Justification), where an endpoint with 0.15 ns has its
cluster within about 30 um. The ``ing_clk`` logic has a period of 19.29 ns and more slack, so its
clusters lie further apart. The endpoints that the budget cannot cover are those with the most
slack, where a change can afford a longer wire or a buffer.

The slack pass takes precedence over the cap, and no part of the budget is held back for the cap.
The cap is part of ``d_max``, so an endpoint with more than 0.919 ns of slack is covered only by a
cluster within 300 um, and a slack pass that covers every endpoint has also met the cap for every
register with a timed data pin. If the budget runs out first, the floorplan check fails on the cap,
and the fix is to spend more of the 0.6 points (Area), not to widen the cap. On the placed database
of signoff-13 the floorplan check reports the furthest register 229 um from a cluster on
``core_clk``, 281 um on ``ing_clk`` and 146 um on ``tck``, so no register is beyond 300 um.

Only one cluster in three has a flip-flop, so the cap does not bound the distance from a register to
the nearest spare flip-flop. The floorplan check reports that distance for every register by clock
domain, with no limit. On the same database it is as follows.

.. list-table::
   :header-rows: 1

   * - clock
     - registers
     - median (um)
     - 90th percentile (um)
     - furthest (um)
   * - ``core_clk``
     - 6,692
     - 162
     - 344
     - 729
   * - ``ing_clk``
     - 2,152
     - 204
     - 501
     - 741
   * - ``tck``
     - 69
     - 104
     - 151
     - 179

A register added at the furthest point runs its ``D``, ``Q``, ``SCD`` and reset wires that far, and
the change judges them against its own slack.

No cluster is placed in a macro halo (40 um around every macro), in the ingress capture strip or in
the egress output strip. These strips are the core within 60 um of its edge in front of each
ingress or egress bus pad, to 100 um either side of the pad's centre, where the capture and output
registers sit by their pads under the I/O budgets (Budgets). A cluster that would overlap one of
these areas is moved to the nearest position clear of it.

The release record reports, for every unit, the distance from its endpoints to their nearest
cluster and that cluster's cost against their slack, and lists the endpoints that the budget did
not cover.

Area
^^^^

The floorplan check holds the placed utilization within 53 +/- 1%, and the design review estimates
release 1.2's netlist at 53.4% of this core (row S2). The spare cells may therefore take at most
0.6 points of the core, whose area is 1,980.96 x 1,980.72 = 3,923,727 um2, which is 23,542 um2.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - cluster without a flip-flop
     - 30.72 um of gates + 4 x 1.92 um of ties = 38.40 um x 3.78 um = 145.15 um2
   * - cluster with a flip-flop
     - 38.40 + 16.80 = 55.20 um x 3.78 um = 208.66 um2
   * - three clusters, one with a flip-flop
     - 3 x 145.15 + 63.50 = 498.96 um2
   * - clusters within 23,542 um2
     - 47 sets of three, 141 clusters (47 with a flip-flop), 23,451 um2 (0.598 points)
   * - clusters within the flow's budget of 15,000 um2
     - 90 clusters (30 with a flip-flop), 14,969 um2 (0.381 points)

The flow spends 15,000 um2 (``spare_area_budget``) rather than the whole 0.6 points, because the
netlist with its tie cells already places at 53.55% before the spares, and a larger share would
take it past the check's upper bound. The floorplan check measures 53.55% without the spares and
53.93% with them on the placed database of commit aba2224. The J1 check of every member took that
netlist from 53.43% to 53.55%, and the budget from 22,000 um2 (132 clusters) to 15,000 um2.

Clock headroom
^^^^^^^^^^^^^^

A leaf of the clock tree may drive eight flip-flops, the fanout limit, and so cannot take a new
register. The level above the leaves drives at most seven loads, so that a spare clock buffer can
hang on it as a new leaf in metal alone and clock a spare flip-flop.

Metal-programmable version
^^^^^^^^^^^^^^^^^^^^^^^^^^

Each bit of the IDCODE version field is driven by a tie cell of its own, kept through synthesis,
with a tie cell of the other value placed beside it.

.. list-table::
   :header-rows: 1

   * - IDCODE bit
     - version 2
     - driven by
     - beside it
   * - 31
     - 0
     - ``u_core.u_tap.u_version_bit_31.tie``, ``sg13g2_tielo``
     - ``u_core.u_tap.u_version_bit_31.twin``, ``sg13g2_tiehi``
   * - 30
     - 0
     - ``u_core.u_tap.u_version_bit_30.tie``, ``sg13g2_tielo``
     - ``u_core.u_tap.u_version_bit_30.twin``, ``sg13g2_tiehi``
   * - 29
     - 1
     - ``u_core.u_tap.u_version_bit_29.tie``, ``sg13g2_tiehi``
     - ``u_core.u_tap.u_version_bit_29.twin``, ``sg13g2_tielo``
   * - 28
     - 0
     - ``u_core.u_tap.u_version_bit_28.tie``, ``sg13g2_tielo``
     - ``u_core.u_tap.u_version_bit_28.twin``, ``sg13g2_tiehi``

Both cells of every pair are dont_touch and are placed before the tie fanout repair of the
floorplan stage, which would otherwise merge them with the other ties and move them. A metal change
sets a new version by moving a bit's net from one cell of its pair to the other. Before release 2.0
is released, a trial on its own build sets one version bit in metal alone and passes the sign-off
command's ``frozen`` check with the base layers kept.

Use in a metal-only change
^^^^^^^^^^^^^^^^^^^^^^^^^^

A metal-only change, from release 2.1 on, is signed off with ``keep = ["base_layers", ...]``. It
may rewire every metal and via layer, but it cannot add, move, resize or remove a cell, fill cells
included. Its parts come from the spares:

* Logic comes from the spare gates nearest the logic that it changes. Each input taken moves from
  its tie to the new net. Only a single inverter, or a nand2 joined at pin A, is sure to fit an
  endpoint that the placement covered (Cost by kind).
* Hold repair takes the cluster's buffer first. With the driver and wire of the cost table, an
  ``sg13g2_buf_2`` in front of a flip-flop's ``D`` adds about 0.044 ns of hold delay at the fast
  corner beside it and 0.278 ns at 300 um, for a setup cost of 0.113 and 0.782 ns at the slow
  corner, so the detour is part of the repair. The delay cell adds 0.242 ns beside the flip-flop
  but costs 0.586 ns of setup there and 1.442 ns at 300 um, so it serves only an endpoint whose
  setup slack covers that.
* Antenna repair comes from spare diodes, or from a change of layer by the router near the pin. A
  diode protects the gate only if it joins the gate's net on the violating layer or a lower one,
  because the strict probe credits it only on the layers up to the one on which it joins. No
  cluster lies in a macro halo, so a diode for a macro pin is at least 40 um away, and its
  connection must stay on the violating layer and those below it for that length. Where it
  cannot, the change of layer is the repair. The diodes that the post-route stage ``eco_antenna``
  places outside the halo have the same limit.
* A new register is a spare flip-flop. Its ``CLK`` is driven by a spare clock buffer hung as a new
  leaf on the level above the leaves of its bank's tree, and its ``RESET_B`` joins the reset net of
  its domain, through a spare data buffer that takes over one load of that net where the net's
  driver is full. Its ``SCE`` joins the scan enable, through the cluster's multiplexer with ``S``
  left on its tie (``A0`` to ``X``) where the scan-enable driver is full, which leaves the xor2 free
  for the logic. Its ``SCD`` and ``Q`` give it a place in a chain in metal, and the chain check then
  counts it as a chain flip-flop (Spare cells).

Power
-----

Core VDD and VSS come only from the eight core supply pads, joined by a ring on TopMetal1 and
TopMetal2. Standard cells get Metal1 rails, vertical TopMetal1 straps and horizontal TopMetal2
straps. Over the macros the grid uses Metal5 straps across their Metal4 pins and TopMetal1 above,
without TopMetal2. The channel gets TopMetal2 straps along its length from the west and east rings,
at a pitch set by the IR budget, because ``grp_align`` and ``reorder`` there draw the densest
current under a thin grid. The west and east core supply pads are placed at the channel's height.
Signals use Metal1 to Metal5. The project's own layer check holds every signal and clock wire and
via of the final routed database to these layers.

The IR limit is 2% per rail at 1.25 times the virus power. Static drop is linear in current, so the
limit at the measured virus power is 2% / 1.25 = 1.6% (19.2 mV on a 1.2 V rail). tsi24 is one flat
level, so the whole limit belongs to it. The virus workload is the bench run ``+test=virus``: four
frames after pointer lock with PRBS payload in every slot, every group justifying once, a map swap
every frame and every SRAM port busy whenever it can be.

Fill
----

The GDS carries fill on every layer with a density rule. Fill is drawn on the kit's filler datatype
of its layer, keeps clear of drawn shapes and connects to nothing, so LVS sees it as unconnected
shapes. All of it lies inside the seal ring.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - layers
     - shapes
     - placed by
   * - Activ, GatPoly
     - Activ squares of 3.4 um, GatPoly bars of 5 x 1.4 um, in separate 40 um tiles
     - ``flow/fill.py``, outside every cell outline and 2 um inside the seal ring
   * - Metal1, Metal3, Metal4, TopMetal1, TopMetal2
     - the kit's fill tiles
     - the kit's fill script
   * - Metal2, Metal5
     - squares in open areas (Metal2 3.5 um at a 5 um pitch, Metal5 2.5 um at 4.3 um), then bars
       1 um wide and 5, 3, 2 or 1 um long along the preferred direction (vertical on Metal2,
       horizontal on Metal5) in the gaps between wires
     - ``flow/metal_fill.py``, which replaces the kit's fill on these two layers

The Metal2 and Metal5 fill follows the kit's filler rules (Metal(n):filler, section 5.18 of the
layout rules). Every shape is 1 to 5 um wide and at least 0.42 um from drawn metal of its layer and
from other fill. Each 800 um window must hold 25% to 75% of drawn metal and fill together, and the
whole chip 35% to 60%. The kit's own fill keeps its tiles 1.5 um (Metal2) or 2 um (Metal5) apart
on a fixed grid, which left the densely routed windows under 25%. The bars are placed from the
shape of each gap, so a bar fits wherever two wires are about 1.85 um apart. The open-area squares
are sparser on Metal5 than on Metal2 to keep Metal5 under 60% over the chip, because the pad ring
and the macro grid already carry much Metal5. Metal2 fill stays out of the SRAM macros, while
Metal5 fill is placed over them as the kit's fill does. Neither goes where the kit's exclusion
layers (Metal(n):nofill, NoMetFiller, slits, TRANS) are drawn.

Sign-off's parasitic extraction reads the routed database, which holds no fill, so no timing
figure includes the capacitance that the fill adds to signal wires. A 0.49 um thick wire 0.42 um
from fill gains at most about 0.04 fF per um of length on that side if the fill is taken as
grounded, against 0.17 fF/um for a Metal2 wire and 0.09 fF/um for a Metal5 wire in the flow's
extraction. Floating fill adds less. Timing with fill has not been checked.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - path
     - budget
   * - ingress inputs
     - 12.5 ns max and 0 min against ``ing_clk`` at its pin. 19.29 - 12.5 = 6.79 ns remain, and
       6.21 ns after uncertainty, for the input pad and the wire to the capture registers, which sit
       at the pads. Hold is met with delay cells on the data side.
   * - egress outputs
     - 8.7 ns max and 0 min against ``egr_clk`` at its pin. Data and ``egr_clk`` leave on the same
       ``core_clk`` edge through like pads, and the egress registers load only in that phase, so the
       paths to the egress ports take a two-cycle multicycle on the launch clock, backed by an
       assertion on the load enable. They then have 19.29 - 8.7 - 0.58 = 10.0 ns. Without it setup
       would be judged from the odd edge with 0.37 ns. The pads do not cancel at the fast corner
       (1.42 ns for a rising ``egr_clk`` against 1.12 ns for a falling data bit at 5 pF), so about
       0.6 ns of hold delay is placed on each data output.
   * - ``spi_*`` inputs, ``rst_n``
     - 4.8 ns against ``core_clk``, leaving 9.645 - 4.8 - 0.29 = 4.56 ns to the first synchroniser
       flop
   * - ``spi_miso``
     - 4.8 ns against ``core_clk``. It is launched only on alternate core cycles, so it takes a
       two-cycle multicycle backed by an assertion and has 2 x 9.645 - 4.8 - 0.29 = 14.2 ns.
   * - TAP
     - 20 ns (40%) against ``tck``. A ``tdo`` launched on the falling edge would have
       25 - 20 - 1.5 = 3.5 ns, while the input pad (0.68 ns), an inverter, the register (0.24 ns)
       and the 16 mA output pad at 5 pF (3.40 ns) take at least 4.35 ns at the slow corner. ``tdo``
       is therefore launched on the rising edge of ``tck``, which leaves 50 - 20 - 1.5 = 28.5 ns, and
       holds for at least the fast-corner pad delay.
   * - scan shift ports
     - In ``scan_shift`` the tester drives ``core_clk`` and ``ing_clk`` at 50 ns and samples the
       chain outputs once a period. The scan inputs (``ing_data``) and outputs (``egr_data``) take
       20 ns (40% of the period) at their pins, as the TAP does. That leaves 50 - 20 - 1.5 =
       28.5 ns from the input pin to the chain head, and the same from the chain end through the
       ``scan_out_mux`` to the output pin.
   * - core paths
     - 9.645 - 0.29 = 9.355 ns, with 5% derate
   * - deskew read
     - The read access is 7.6 ns after ``B_CLK`` at the slow corner, which would leave 1.75 ns in
       one cycle for the wire and setup. Port B reads only in a fixed phase, once per two core
       cycles, and its data is registered beside the macro two cycles after the read, so the path
       takes a two-cycle multicycle (11.4 ns of slack) backed by an assertion in the wrapper on
       ``read_enable`` and ``read_phase``.
   * - map read
     - 5.3 ns, single cycle, 4.05 ns left
   * - board load
     - 5 pF on every output

Every timing exception above has its reason stated with it.

Size
----

The chip has |logic_cells| logic cells, of which |flops| are flip-flops, in the flat synthesis of
``flow/synth.tcl`` with eight group contexts, and 307 of the cells are clock gates. Buffers, ties,
pads and macros are not counted. This measured size is the planned size and replaces the estimate
of 31,000 cells. The specification's ceiling is 62,000 cells. Release 2.0 has 43,990 logic cells
and 8,913 flip-flops as the sign-off command counts them (signoff-13). Release 1.1 had 43,263 logic cells
and 8,794 flip-flops, release 1.2 added the 72 flip-flops of the NDF count ring, and release 1.0 had
46,795 logic cells and 8,798 flip-flops (signoff-4, signoff-5 and release-1).

The spare cells (Spare cells) serve no function until a metal change takes them, so they are
counted apart. The size table gives them by kind in rows of their own below the chip's total, as
the placed database holds them, and no other figure of this section includes them.

The flat netlist keeps the module path in the names of its flip-flops but not of its gates, so the
units are counted in a second synthesis that keeps the hierarchy (``flow/synth_units.tcl``,
``make size-table``). It cannot optimize across unit boundaries, so its sum is higher than the
flat count, and it is used for the shares alone. Logic cells include the flip-flops.

.. include:: size_table.inc

``GROUP_CONTEXTS`` moves the size little. ``grp_align`` keeps its alignment state and its alarms
per head slot, 24 entries for any number of contexts, the members and head of each context are
words of the slot map macros, and the alarm registers have a bit for each of eight contexts in
every build. The parameter enters only the two comparisons that treat a context at or above it as not provisioned. With 4
contexts ``grp_align`` has |grp_align_cells_4| logic cells against |grp_align_cells_8| and the same
|grp_align_flops_4| flip-flops, and the units together |units_cells_4| against |units_cells_8|. In
the flat synthesis of synth-1 (commit c4449c4) 8 contexts gave 45,258 cells and 4 gave 45,397, so
there 8 was the accepted value nearer the estimate. Either way the difference is under 1% and
within the variation of the mapping, so ``GROUP_CONTEXTS`` stays at 8, which provisions the most
groups.

RTL freeze
----------

The RTL was first frozen at commit f8a6ab8, from which release 1.0's routed database is built. A
change to ``rtl/`` after a freeze needs a reason from a report, a review or a failing test, given in
its commit and listed in this section. Line and branch coverage (at least 90%) runs in CI from the
freeze on, together with the bench and the mutation score.

The RTL was reopened for release 1.1, because release 1.0's power report gave 126.1 mW at the
virus workload with 61% of it in the clock network and the flip-flops. The clock gates of the
Clocking section were added at commit af3c468, with the function, the cycle timing and the register
names of release 1.0 (reviewed in the design review's rows P and G). The RTL was frozen again at
af3c468, from which release 1.1's routed database is built.

Release 1.2 changed the function after sign-off: loss of pointer on the eighth consecutive NDF, no
exit from LOP on an NDF, and IDCODE version 2 (Pointer interpretation, reviewed in the design
review's rows E). It was made as an ECO of metal and added cells on release 1.1's routed database,
from patches that ``make`` applied to a copy of the sources, so that the same commit still rebuilt
release 1.1.

Release 2.0 folds that change into the sources. ``rtl/``, the testbench, the reference model and the
tests hold release 1.2's function with seven defects mended (the LOP entry's new-value count, the
pointer of a path that runs before a slot shows it, the skew check's limits, provisioning at a
swap, the stop of every member after a J1 mismatch, ``rst_n`` clearing the TAP's test
controls, and the J1 check of a member that no egress slot shows), and the ECO's patches and
scripts are no longer part of the flow. Its layout is built anew from these sources, with spare
cells for metal-only changes (Spare cells, reviewed in the design review's rows S), in release
1.2's outline and pad order. The RTL is frozen at commit aba2224, whose sources signoff-12 laid
out from commit 1321763 and signoff-13 from commit 83dc35c. Each earlier release is rebuilt at its
own commit, which the integration notes list.
