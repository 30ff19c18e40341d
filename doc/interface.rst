tsi24 interface
===============

tsi24 takes an STS-24 stream from the switch fabric on a 24-bit ingress bus, aligns the members of
each concatenated group to the member that arrived last, maps ingress slots to egress slots and
sends the result, with pointers rebuilt, on a 24-bit egress bus to the line framer. It is set up
through an SPI register port and tested through a TAP. This document gives everything that can be
seen at the pins and in the registers. The internal design is described in the tsi24 specification.

Ports
-----

Every signal pad is a 3.3 V I/O cell of the IHP SG13G2 kit. Inputs use ``sg13g2_IOPadIn`` and
outputs ``sg13g2_IOPadOut16mA``, rated for a board load of 5 pF. There are 83 pads.

.. list-table::
   :header-rows: 1
   :widths: 18 8 22 12 40

   * - port
     - dir
     - pad side
     - clock
     - function
   * - ``ing_clk``
     - in
     - west, centre
     - (clock)
     - forwarded ingress clock, 51.84 MHz
   * - ``ing_data[21:8]``
     - in
     - west
     - ``ing_clk``
     - ingress word, three bytes
   * - ``ing_data[7:0]``
     - in
     - south, west half
     - ``ing_clk``
     - ingress word, three bytes
   * - ``ing_data[23:22]``
     - in
     - north, west end
     - ``ing_clk``
     - ingress word, three bytes
   * - ``ing_spe``
     - in
     - west
     - ``ing_clk``
     - high on SPE words, low on transport overhead words
   * - ``ing_j0j1``
     - in
     - west
     - ``ing_clk``
     - frame marker (J0 word) while ``ing_spe`` is low
   * - ``ing_par``
     - in
     - west
     - ``ing_clk``
     - odd parity over ``ing_data``, ``ing_spe``, ``ing_j0j1``
   * - ``egr_clk``
     - out
     - east, centre
     - ``core_clk`` / 2
     - forwarded egress clock, 51.84 MHz
   * - ``egr_data[21:8]``
     - out
     - east
     - ``egr_clk``
     - egress word, three bytes
   * - ``egr_data[7:0]``
     - out
     - south, east half
     - ``egr_clk``
     - egress word, three bytes
   * - ``egr_data[23:22]``
     - out
     - north, east end
     - ``egr_clk``
     - egress word, three bytes
   * - ``egr_spe``
     - out
     - east
     - ``egr_clk``
     - high on SPE words
   * - ``egr_j0j1``
     - out
     - east
     - ``egr_clk``
     - frame marker on the J0 word
   * - ``egr_par``
     - out
     - east
     - ``egr_clk``
     - odd parity over ``egr_data``, ``egr_spe``, ``egr_j0j1``
   * - ``spi_sck``
     - in
     - north, centre
     - ``core_clk`` (sampled)
     - SPI clock, mode 0, up to 10 MHz
   * - ``spi_cs_n``
     - in
     - north, centre
     - ``core_clk`` (sampled)
     - SPI chip select, active low
   * - ``spi_mosi``
     - in
     - north, centre
     - ``core_clk`` (sampled)
     - SPI data in
   * - ``spi_miso``
     - out
     - north, centre
     - ``core_clk``
     - SPI data out, low while ``spi_cs_n`` is high
   * - ``tck``
     - in
     - north, centre
     - (clock)
     - test clock, up to 20 MHz
   * - ``tms``
     - in
     - north, centre
     - ``tck``
     - test mode select
   * - ``tdi``
     - in
     - north, centre
     - ``tck``
     - test data in
   * - ``tdo``
     - out
     - north, centre
     - ``tck``
     - test data out, changes on the rising edge of ``tck``
   * - ``trst_n``
     - in
     - north, centre
     - asynchronous
     - TAP reset, active low
   * - ``core_clk``
     - in
     - north, centre
     - (clock)
     - core clock, 103.68 MHz
   * - ``rst_n``
     - in
     - north, centre
     - ``core_clk``
     - chip reset, active low, asserted asynchronously
   * - ``VDD``, ``VSS``
     - supply
     - one of each per side
     - 
     - core supply, 1.2 V, four pads each
   * - ``IOVDD``, ``IOVSS``
     - supply
     - one of each per side
     - 
     - I/O supply, 3.3 V, four pads each

The west side holds 22 pads, the east side 22, the north side 19 and the south side 20. The egress
pads mirror the ingress pads about the vertical axis, so ``ing_data[k]`` and ``egr_data[k]`` face
each other.

Bus timing
~~~~~~~~~~

Both data buses are source synchronous. Every word is launched on a rising edge of its forwarded
clock and captured on the following rising edge.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - interface
     - timing at the pins
   * - ingress
     - ``ing_data``, ``ing_spe``, ``ing_j0j1`` and ``ing_par`` change no earlier than the rising
       edge of ``ing_clk`` and no later than 12.5 ns after it.
   * - egress
     - ``egr_data``, ``egr_spe``, ``egr_j0j1`` and ``egr_par`` change with the rising edge of
       ``egr_clk``. At 5 pF they are stable from 8.7 ns before the next rising edge of ``egr_clk``
       until that edge.
   * - ``rst_n``
     - changes no later than 4.8 ns after a rising edge of ``core_clk``.
   * - ``tms``, ``tdi``
     - change no later than 20 ns after a rising edge of ``tck``, and are sampled on the next rising
       edge.
   * - ``tdo``
     - valid 20 ns before the next rising edge of ``tck``, held at least until that edge.

The egress word rate is exactly half of ``core_clk``. The ingress word rate follows ``ing_clk``,
which is asynchronous to ``core_clk``. Pointer justification absorbs the difference.

Frame format
------------

The same format is used on both buses. A frame lasts 125 us and has 9 rows (0 to 8) of 720 words
(0 to 719). Word ``w`` of a row carries three bytes of the slots ``3k``, ``3k+1`` and ``3k+2``,
where ``k = w mod 8``.

.. list-table::
   :header-rows: 1

   * - bits
     - lane
     - byte of slot
   * - [23:16]
     - 0
     - ``3k``
   * - [15:8]
     - 1
     - ``3k+1``
   * - [7:0]
     - 2
     - ``3k+2``

Slot ``s`` therefore appears in every word with ``w mod 8 = s div 3``, in lane ``s mod 3``. Words
0 to 23 of each row are transport overhead (TOH), with ``*_spe`` low, and belong to TOH column group
``g = w div 8``. Words 24 to 719 are SPE columns, with ``*_spe`` high, and give every slot 87 bytes
per row.

.. list-table:: TOH bytes used by tsi24
   :header-rows: 1

   * - row
     - group 0 (words 0 to 7)
     - group 1 (words 8 to 15)
     - group 2 (words 16 to 23)
   * - 0
     - A1
     - A2
     - J0
   * - 2
     - member pointer, first byte (D1 position)
     - member pointer, second byte (D2 position)
     - 
   * - 3
     - H1
     - H2
     - H3

``*_j0j1`` is high only on row 0 word 16, which holds J0 of slots 0 to 2, and only with ``*_spe``
low. With ``*_spe`` high it is reserved. The egress drives it low there and the ingress ignores it.
``*_par`` makes the 27 bits of data, ``*_spe``, ``*_j0j1`` and ``*_par`` hold an odd number of ones.

Ingress framing
~~~~~~~~~~~~~~~

The ingress counts rows and words from the frame marker (``ing_j0j1`` high with ``ing_spe`` low),
which it takes as row 0 word 16. While out of frame it takes the next marker that arrives, and it
takes again any marker that arrives at another word. It goes in frame when the following marker
arrives exactly at the expected word (6,480 words later), so two consecutive frames have carried
the marker at the same place. In frame, a frame is bad when the expected word has no marker or a
marker arrived at another word since the previous expected word. After three consecutive bad frames
the ingress goes out of frame at the expected word of the third bad frame and takes the next marker
after that word. ``ing_spe`` is used only to qualify the
marker, and columns are counted from the marker. While out of frame every slot is absent, and every
slot's pointer state is set to LOP at its next H2 position.

A word with wrong parity is counted in PARITY_ERRORS and otherwise used as it is.

Pointers and offsets
~~~~~~~~~~~~~~~~~~~~

Pointer offsets count payload bytes of one slot. Offset 0 is the slot's first SPE byte after H3 in
row 3 (word ``24 + s div 3``). Row 3 holds offsets 0 to 86, row 4 holds 87 to 173, and so on to row
8 with 435 to 521. Rows 0, 1 and 2 of the next frame hold 522 to 608, 609 to 695 and 696 to 782. J1
is the byte at the offset given by the pointer (0 to 782). The pointer interpreted from the H1/H2 of
frame ``f``, after any increment, decrement or new pointer, gives the offset of J1 counted from the
H3 of frame ``f``.

A negative justification (decrement) in frame ``f`` makes H3 of that frame carry the next payload
byte. A positive justification (increment) in frame ``f`` makes the byte at offset 0 of row 3 a
stuff byte, which is not payload. J1 is always the payload byte at offset ``p``, which leaves two
cases at the ends of the range. An increment from 782 to 0 turns offset 0 of its own frame into
stuff, so that frame carries no J1 and the next J1 is at offset 0 of the following frame. A
decrement from 0 to 782 moves J1 into H3 of its own frame, which is the only case in which H3
carries J1.

H1 and H2 use the SONET format:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - H1[7:4]
     - NDF, 0110 normal, 1001 new data. A field that matches one of them in at least three of four
       bits is taken as that value.
   * - H1[3:2]
     - SS, sent as 00, ignored on receive
   * - {H1[1:0], H2[7:0]}
     - 10-bit value, bits 9, 7, 5, 3, 1 are the I bits and bits 8, 6, 4, 2, 0 the D bits

The concatenation indication (CI) is H1 = 1001xx11 with H2 = 11111111, and is sent as 93 FF. Path
AIS is H1 = H2 = FF.

Member pointers
~~~~~~~~~~~~~~~

A member of a concatenated group carries CI in its H1/H2, which gives no offset, so the fabric sends
each slot's own pointer in the slot's row 2 TOH bytes of groups 0 and 1 (the D1 and D2 positions),
in the H1/H2 format. Slot ``s`` has its member pointer in row 2 words ``s div 3`` and
``8 + s div 3``, lane ``s mod 3``. The row 2 bytes come before the row 3 H1/H2 of the same frame.

For a slot whose H1/H2 hold CI in a frame, the ingress interprets the member pointer of that frame
in place of H1/H2 (value, increments, decrements and NDF), and the slot's own H3 and stuff byte
follow it. For a slot with any other H1/H2 content the member pointer is ignored. The fabric may
send the member pointer in every slot. The egress always sends 00 in these bytes.

Skew between members
~~~~~~~~~~~~~~~~~~~~

The fabric must keep the skew between the J1 bytes of the members of one group, measured in payload
bytes at the ingress bus, below 391 bytes. tsi24 aligns a group whose skew is at most 382 bytes. A
skew of 385 to 398 bytes (modulo the 783-byte frame) is not aligned but raises the group's skew
alarm, and the group keeps trying to align. A skew of 383 or 384 bytes can give either outcome. A
skew of 399 to 782 bytes is taken as the other member leading by 783 less that amount, which is
correct only while the fabric keeps its limit.

Egress content
~~~~~~~~~~~~~~

The egress sends every TOH byte as 00 except the following.

.. list-table::
   :header-rows: 1

   * - byte
     - value
   * - A1, A2 (row 0, groups 0 and 1)
     - F6, 28 in every slot
   * - J0 (row 0, group 2)
     - 01 in every slot
   * - H1, H2 of a running single path or first member
     - the path pointer, NDF 0110, with I or D bits inverted in a justification frame. NDF is
       1001 in the first frame after the path starts, and in the first frame after a swap that
       changed the egress slot's source slot or first flag while its new path runs. Enabling a
       slot alone sends no NDF.
   * - H1, H2 of a non-first member
     - 93 FF (CI)
   * - H3
     - 00, or a payload byte in a negative justification frame
   * - every byte of a slot in path AIS, from H1 to the end of its SPE
     - FF

The positive stuff byte is sent as 00. The egress never sends a member pointer. An egress slot is
in path AIS when it is disabled in the active map, when its source slot is not valid or is 24 or
above, when its path is absent, not yet aligned or not provisioned, and in every slot until the
first map swap after ``rst_n``. A1, A2 and J0 are sent in every slot in AIS too. Payload is passed
through unchanged, including the POH and fixed stuff columns.

SPI port
--------

The SPI port is a mode 0 slave. Every input is sampled by ``core_clk`` through two-stage
synchronisers, so the port has the timing limits below rather than setup and hold windows on
``spi_sck``.

.. list-table::
   :header-rows: 1

   * - parameter
     - limit
   * - ``spi_sck`` period
     - at least 100 ns (10 MHz)
   * - ``spi_sck`` high time and low time
     - at least 30 ns each
   * - ``spi_mosi`` stable around a rising ``spi_sck``
     - from 10 ns before to 25 ns after
   * - ``spi_cs_n`` fall to first rising ``spi_sck``
     - at least 50 ns
   * - last falling ``spi_sck`` to ``spi_cs_n`` rise
     - at least 20 ns
   * - ``spi_cs_n`` high between frames
     - at least 100 ns
   * - rising ``spi_sck`` to ``spi_miso`` valid
     - at most 73 ns
   * - rising ``spi_sck`` to ``spi_miso`` change
     - at least 29 ns

``spi_miso`` moves to the next bit after the rising ``spi_sck`` edge on which the master sampled
the current one, not after the falling edge. The edge passes two synchronisers, an edge register,
the shift register and an output register that loads on alternate cycles, so the bit is valid at
most six core cycles plus its 14.5 ns output path (73 ns) after that rising edge. A 10 MHz
``spi_sck`` at equal high and low times therefore leaves the master 27 ns of setup before its next
rising edge. The first data bit follows the eighth rising edge in the same way.

A frame starts when ``spi_cs_n`` falls and carries 8 command bits and then 16 data bits, MSB first,
sampled on the rising edge of ``spi_sck``. Command bit 7 is 1 for a read and 0 for a write. Bits 6
to 0 are the register address. A write takes effect after the 24th bit. For a read, the register is
copied when the 8th bit is sampled and ``spi_miso`` presents its bit 15 before the 9th rising edge
of ``spi_sck``, then the next bit after each rising edge. ``spi_miso`` is low during the command
bits, in write frames and while ``spi_cs_n`` is high (it returns low at most 73 ns after
``spi_cs_n`` rises), and after bit 0 of a read it holds that bit until ``spi_cs_n`` rises. A frame
accesses one register. A frame that ends before its 24th bit is discarded, and bits after the 24th
are ignored. A read frame still clears a clear-on-read register if it is cut short after the 8th
bit.

After ``rst_n`` the port leaves reset on the second rising edge of ``core_clk`` and then waits
until it has sampled ``spi_cs_n`` high. A frame is accepted if ``spi_cs_n`` is still high at the
third rising edge of ``core_clk`` after ``rst_n`` rises. A frame whose ``spi_cs_n`` falls earlier is
ignored as a whole, because the port cannot tell it from one that began during the reset.

Register map
~~~~~~~~~~~~

Registers are 16 bits. Reserved bits read 0, writes to read-only or unused addresses are ignored,
and unused addresses read 0. Reset values are those after ``rst_n``. The SPI soft resets in CONTROL
reset no register.

.. list-table::
   :header-rows: 1
   :widths: 10 20 12 10 48

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - CHIP_ID
     - RO
     - 0x5424
     - chip identity
   * - 0x01
     - CONTROL
     - RW
     - 0x0000
     - [0] INGRESS_RESET holds the ingress in reset while 1. [1] DATAPATH_RESET holds the core
       datapath in reset while 1.
   * - 0x02
     - COMMAND
     - WO, reads 0
     - 
     - [0] MAP_SWAP swaps the maps at the next egress frame boundary. [1] MAP_WRITE writes MAP_DATA
       to standby word MAP_ADDR. [2] MAP_READ reads standby word MAP_ADDR into MAP_DATA.
   * - 0x03
     - STATUS
     - RO
     - 0x0040
     - [0] ACTIVE_MAP, [1] SWAP_PENDING, [2] MAP_VALID, [3] INGRESS_IN_FRAME, [4] MAP_WRITE_REFUSED
       (sticky, cleared by reading STATUS), [5] MAP_BUSY, [6] INGRESS_IN_RESET,
       [7] DATAPATH_IN_RESET
   * - 0x04
     - MAP_ADDR
     - RW
     - 0x0000
     - [5:0] standby map word address
   * - 0x05 to 0x08
     - MAP_DATA0 to MAP_DATA3
     - RW
     - 0x0000
     - map word bits [15:0], [31:16], [47:32], [63:48]
   * - 0x10, 0x11
     - INGRESS_AIS
     - RO
     - 0x0000
     - pointer state AIS, slots 15 to 0 in 0x10 [15:0], slots 23 to 16 in 0x11 [7:0]
   * - 0x12, 0x13
     - INGRESS_LOP
     - RO
     - 0xFFFF, 0x00FF
     - pointer state LOP, slots as in INGRESS_AIS
   * - 0x14, 0x15
     - INGRESS_CI
     - RO
     - 0x0000
     - CI flag, slots as in INGRESS_AIS
   * - 0x16
     - GROUP_ALARM
     - RO, clear on read
     - 0x0000
     - [7:0] skew alarm and [15:8] fill alarm of group contexts 7 to 0, sticky
   * - 0x17
     - GROUP_STATUS
     - RO, [7:0] clear on read
     - 0x0000
     - [7:0] J1 mismatch alarm of each group context, sticky. [15:8] group aligned and running.
   * - 0x18
     - PARITY_ERRORS
     - RO, clear on read
     - 0x0000
     - ingress words with wrong parity, saturating at 0xFFFF
   * - 0x19
     - LOF_EVENTS
     - RO, clear on read
     - 0x0000
     - ingress entries into out of frame, saturating at 0xFFFF
   * - 0x20 + s (s = 0 to 23)
     - INGRESS_POINTER_EVENTS
     - RO, clear on read
     - 0x0000
     - [7:0] increments and [15:8] decrements accepted on slot ``s``, each saturating at 0xFF
   * - 0x40 + h (h = 0 to 23)
     - EGRESS_JUSTIFICATIONS
     - RO, clear on read
     - 0x0000
     - [7:0] positive and [15:8] negative justifications sent on the line by the path headed by
       slot ``h``, each saturating at 0xFF. A justification counts once its H1 and H2 have left
       a first member, and a path that stops before then counts none. A justification sent with a
       swap's NDF counts too.

INGRESS_IN_RESET reads 1 until the ingress has left reset, which takes a few ``ing_clk`` cycles
after ``rst_n`` rises while ``ing_clk`` runs. While the ingress is in reset every slot reads as LOP,
and once it leaves reset the pointer states follow the rules in the tsi24 specification, so
INGRESS_LOP reads 0xFFFF and 0x00FF until pointers are found. An NDF does not end LOP, and eight
consecutive NDF frames cause it, counting an NDF that ends AIS (tsi24 specification, Pointer
interpretation). A slot after a reset therefore needs three frames of equal normal pointers.
Releases 1.0 and 1.1 (IDCODE version 1) ended LOP on one NDF.

The status registers 0x10 to 0x15 and INGRESS_IN_FRAME are copies of the ingress state through a
two-stage synchroniser in the core clock. A slot's state changes on the ``ing_clk`` edge after its
H2 is received, and the registers show the change two to three core cycles later (at most 29 ns).
The synchronisers are reset with the datapath, so while DATAPATH_RESET or an MBIST run holds it
these registers and INGRESS_IN_FRAME read 0, and they follow the ingress again two to three core
cycles after the release.

The clear-on-read registers are copied when the 8th bit of the read frame is sampled and cleared in
the same core cycle. An event in that cycle is not in the copy and leaves the register at 1 (a count
of one, or the alarm bit set). Events from the ingress are not counted while the ingress is in
reset, so entering or leaving an ingress reset never counts. Ingress events are counted while
DATAPATH_RESET or an MBIST run holds the datapath. An increment or decrement is counted
when the ingress accepts it, and a new pointer (NDF or three equal values) is not counted.

Map access
~~~~~~~~~~

The chip holds two slot maps of 64 words of 64 bits. One is active and drives the datapath. SPI
reaches only the other, the standby map, through MAP_ADDR, MAP_DATA0 to MAP_DATA3 and COMMAND.
MAP_WRITE stores the four MAP_DATA registers in standby word MAP_ADDR. MAP_READ loads standby word
MAP_ADDR into the MAP_DATA registers. MAP_BUSY is 1 from the COMMAND write until the access is done,
which takes at most six core cycles, so the next SPI frame always finds the access complete.

MAP_SWAP sets SWAP_PENDING. The standby map becomes active at the next egress frame boundary, so the
new map governs the egress from row 0 word 0. The map pipeline turns to it two egress words earlier
(row 8 word 718), and in that core cycle ACTIVE_MAP changes, MAP_VALID is set and SWAP_PENDING
clears. The map that was active becomes the standby map with its contents unchanged. Both maps are
undefined after power-up, and ``rst_n`` clears MAP_VALID, selects map 0 as active and cancels a
pending swap. Until the first swap after ``rst_n`` every egress slot sends path AIS, so the host
writes all words that it uses in the standby map, then swaps.

When several bits of COMMAND are set in one write, the map write is done first, then the read, then
the swap request. The read then returns the word just written, and the swap includes it. The swap
takes effect at the first frame boundary after the access has completed.

Slot map word layout
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - words
     - content
   * - 0 to 7 (egress word time ``k``)
     - Egress entry for egress slot ``3k+i`` (i = 0, 1, 2) at bits [10i+9:10i]: [4:0] source slot,
       [5] first (1 for a single path or the first member, which sends the pointer, 0 for a
       non-first member, which sends CI), [6] enable, [9:7] 0. Source entry for source slot
       ``3k+i`` at bits [10i+39:10i+30]: [4:0] head slot of its path (the slot itself for a single
       path or a head), [7:5] group context, [8] grouped (member of a group context), [9] valid.
       Bits [63:60] are 0.
   * - 8 to 31 (path headed by slot ``h = word - 8``)
     - [8:0] low threshold, [17:9] high threshold, other bits 0
   * - 32 to 39 (group context ``g = word - 32``)
     - [23:0] member mask (source slots), [28:24] head slot, [29] in use, other bits 0
   * - 40 to 63
     - unused, stored and read back

A path is one single slot or one concatenated group, and is named by its head slot. A single path
has a valid source entry with grouped 0 and head slot equal to itself. The members of a group have
grouped 1, the same group context and the same head slot, which is one of them. The group context
word lists the same members and head and has in use set. The chip does not check that these agree,
and the outcome of a map in which they disagree is not specified.

The thresholds are in bytes of fill. Low 16 and high 48 suit every path, and the host must keep
high below 116 so that a member 384 bytes ahead stays under the fill alarm. A group context index at
or above ``GROUP_CONTEXTS`` (8 unless the chip was built with fewer) is not provisioned, and its
members send path AIS. An egress slot may take the same source slot as another egress slot. The
egress slots of a group's members are given in the order the line expects, with first set on the
first of them.

A path whose member set is the same in both maps keeps running through a swap, with its alignment,
pointer and justification spacing, even if its group context number or thresholds change. A path
whose member set changes is aligned again from new J1 bytes and sends path AIS until it runs. A path
is named by its head slot, so a swap that names another head aligns the group again. An egress slot
of a single path or first member whose source slot or first flag changes at a swap while its new
path runs sends an NDF in its first row 3 after the swap. Enabling a slot alone sends no NDF, and a
non-first member's slot sends CI as in every frame. A line framer that follows the LOP-P definition,
as the chip's own ingress does, takes eight such frames in a row as loss of pointer, so a host must
not change a running egress slot's entry in eight consecutive frames.

TAP
---

The TAP follows the IEEE 1149.1 state machine with a 4-bit instruction register. ``tms`` and ``tdi``
are sampled on the rising edge of ``tck``. Registers shift LSB first towards ``tdo``, with ``tdi``
entering at the MSB.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - IDCODE
     - 0001
     - 32-bit identification, selected in Test-Logic-Reset
   * - MBIST
     - 1000
     - 12-bit MBIST register
   * - SCAN_MODE
     - 1001
     - 1-bit bypass register, and ``test_mode`` is 1 while this is the current instruction and
       ``rst_n`` has not been asserted since it was loaded
   * - BYPASS
     - 1111
     - 1-bit bypass register, captures 0
   * - any other code
     - 
     - as BYPASS

Capture-IR loads 0001. The IDCODE value is 0x25424001 (version 2, part number 0x5424,
manufacturer field 0 until one is assigned, bit 0 set). Releases 1.0 and 1.1 read 0x15424001
(version 1). The version field tells releases of different function apart, and a metal-only
release can change it without a new base layout.

.. list-table:: MBIST register
   :header-rows: 1

   * - bits
     - field
     - capture
     - update
   * - [11:6]
     - fail, one bit per macro (bit 6 ``u_dsk0``, 7 ``u_dsk1``, 8 ``u_dsk2``, 9 ``u_dsk3``,
       10 ``u_map0``, 11 ``u_map1``)
     - fail bits once the run is done, 0 before
     - ignored
   * - [5:3]
     - algorithm, 111 = March C-
     - algorithm of the last accepted start (000 after ``trst_n`` or ``rst_n``)
     - taken with a start
   * - [2]
     - command, 1 = start
     - 0
     - starts a run when 1
   * - [1:0]
     - status: x0 not done, 11 pass, 01 fail
     - 11 or 01 once the run is done, 00 before
     - ignored

The field layout follows the memory BIST example of the IEEE 1149.1-2013 overview ("1149.1-2013
Solution: Standardize IP documentation", the MEMB package), extended by the fail bits. Status reads
00 until a run has been started after ``rst_n``. A run with an algorithm code other than 111 tests
nothing and ends at once with status 01 and no fail bit set. Such a start neither stops the ingress
writer nor holds the datapath. A start while a run is under way is ignored. A run needs ``ing_clk``
running and the ingress out of reset, because it first stops the ingress writer by a handshake. It
takes at least 20,480 core cycles (ten March C- operations on each of 1,024 words, one every two
cycles), and the status shows done only after every fail bit is final. From the start of a run until
``rst_n`` the core datapath is held in reset, so the egress bus is low with ``egr_par`` high and
DATAPATH_IN_RESET reads 1, and the ingress writer stays stopped. Functional traffic resumes only
after ``rst_n``.

``tdo`` changes on the rising edge of ``tck``, not on the falling edge that IEEE 1149.1 requires. In
Shift-IR and Shift-DR the bit present at each rising edge is the one a standard TAP would present
there, but it changes half a period earlier. The reason is the output budget: launched on the
falling edge, ``tdo`` would have 25 - 20 - 1.5 = 3.5 ns against the 20 ns output delay, while the
input pad, the register and the 16 mA output pad at 5 pF take at least 4.35 ns at the slow corner.
Launched on the rising edge it has 28.5 ns. A board chain that samples ``tdo`` on the rising edge of
``tck`` sees the expected bits. ``tdo`` is driven low outside Shift-IR and Shift-DR, because the
output pad has no high-impedance state. tsi24 has no boundary-scan register, and no compliance with
IEEE 1149.1 is claimed.

SCAN_MODE sets ``test_mode``, which makes ``ing_spe`` the scan enable and connects 24 scan chains
from ``ing_data[k]`` to ``egr_data[k]``, with ``core_clk`` and ``ing_clk`` driven at 20 MHz by the
tester. The TAP itself is not scanned.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - MAP_WRITE or MAP_READ while SWAP_PENDING is 1, including the cycle in which the map pipeline
       turns to the new map
     - refused, no map access, MAP_WRITE_REFUSED set. A write can never land in the map that is
       becoming active. From the next core cycle accesses go to the new standby map.
   * - MAP_SWAP while SWAP_PENDING is 1, including the cycle in which the pending swap is taken
     - ignored. The pending swap takes effect once.
   * - MAP_SWAP with no swap pending, arriving in or after the cycle in which the map pipeline turns
       (row 8 word 718)
     - pending until the boundary after next
   * - MAP_WRITE, MAP_READ or MAP_SWAP while DATAPATH_RESET is 1
     - refused, MAP_WRITE_REFUSED set
   * - a swap pending when DATAPATH_RESET is set
     - stays pending. The egress starts at row 0 word 0 after the release, and the swap takes
       effect at the end of that first frame.
   * - MAP_WRITE or MAP_READ while MAP_BUSY is 1
     - cannot occur through SPI, because an access ends within six core cycles. Were it to occur it
       would be refused like a write during a pending swap.
   * - SPI read of MAP_DATA after MAP_READ
     - returns the standby word, because the next frame starts after MAP_BUSY has cleared
   * - SPI read of a counter or sticky bit in the core cycle of an event
     - the copy holds the old value, the register is left at 1
   * - STATUS read in the cycle a map access is refused
     - MAP_WRITE_REFUSED in the copy is 0 and the bit stays set
   * - CONTROL written during a transfer, or a soft reset under way during a frame
     - the soft resets do not reset the SPI slave, so the frame completes
   * - ``rst_n`` during an SPI frame
     - the frame is lost, and the port accepts frames again once ``spi_cs_n`` has been high
   * - MBIST start while a run is under way
     - ignored, the running test completes
   * - ``trst_n`` or Test-Logic-Reset during an MBIST run
     - the run continues, and its result can be read after selecting MBIST again
   * - a justification decision at the egress frame boundary where a swap takes effect
     - made for every path whose member set is unchanged, from the minimum fill under the old map.
       Paths whose member set changes make no decision there.
   * - two egress slots mapped to one source slot
     - both send the same bytes
   * - ingress increment or decrement on a member in the frame of an egress justification
     - independent. The group's fill changes by one byte and the next decision follows it.

Resets
------

``rst_n`` resets the whole chip except the TAP controller and its instruction and data registers. It
is asserted asynchronously and released synchronously in each clock domain through two-stage reset
synchronisers. ``trst_n`` and the Test-Logic-Reset state reset the TAP alone. INGRESS_RESET and
DATAPATH_RESET in CONTROL hold one domain in reset while they are 1. No port accepts a transfer
while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - reset
     - during the reset
     - after the release
   * - ``rst_n``
     - ``egr_clk``, ``egr_data``, ``egr_spe`` and ``egr_j0j1`` low, ``egr_par`` high. ``spi_miso``
       low and ``spi_cs_n`` ignored. The ingress bus is ignored. An MBIST run stops. In the TAP,
       ``test_mode``, the MBIST start request and the algorithm field are held at 0, and the rest
       of the TAP works as usual.
     - ``egr_clk`` toggles and the egress sends frames from row 0 word 0, which leaves the chip 10
       to 12 core cycles after ``rst_n`` rises, every slot in path AIS until the first swap.
       Registers hold their reset values. The ingress finds the frame and the pointers, and MBIST
       status reads 00. ``test_mode`` stays 0 until SCAN_MODE is loaded again. An Update-IR or
       Update-DR on the first two rising edges of ``tck`` after the release sets neither
       ``test_mode`` nor an MBIST start.
   * - INGRESS_RESET
     - the ingress bus is ignored, INGRESS_IN_RESET and every INGRESS_LOP bit read 1,
       INGRESS_IN_FRAME 0. Every path is absent and its egress slots send path AIS. The egress
       frame timing continues.
     - the ingress finds the frame in two frames, then the pointers. Every path aligns again from
       J1 bytes received after the release and resumes with a new pointer (NDF).
   * - DATAPATH_RESET
     - ``egr_data``, ``egr_spe`` and ``egr_j0j1`` low, ``egr_par`` high, ``egr_clk`` toggling.
       DATAPATH_IN_RESET reads 1. The ingress keeps tracking, and the map select, MAP_VALID and
       SWAP_PENDING are kept.
     - the egress starts at row 0 word 0, 14 to 16 core cycles after the 24th rising ``spi_sck`` of
       the write that clears DATAPATH_RESET. Every path aligns again from new J1 bytes, and the
       active map is the one selected before the reset.
   * - ``trst_n``
     - ``tms`` ignored, ``tdo`` low, ``test_mode`` 0
     - the TAP is in Test-Logic-Reset with IDCODE selected. ``trst_n`` must rise at least 20 ns
       before the next rising ``tck``, which is then a normal TAP step.

The readers of the deskew store hold while either the ingress or the datapath is in reset, and until
four core cycles after the synchronised ingress reset flag falls. A pointer that moved during a
reset is therefore never used. The first SPI frame after ``rst_n`` follows the rule given for the
SPI port. An ingress word in the first ``ing_clk`` cycle after the ingress leaves reset is captured
and framed like any other.
