tsi24 design review
===================

The plan was reviewed before design work, from the requirements and the plan alone, by working
concrete cases through it. Rows R, L and B come from that review (ordinary operation, limits and
mode changes, budgets). Rows C come from a second review of the fixed plan. Every later change of
the architecture was reviewed in the same way and has a section of its own below: rows P and G for
the clock gating of release 1.1, rows E for the function change of release 1.2 and rows S for the
new base layout of release 2.0. Every fix below is in the tsi24 specification and the tsi24
interface document. Where a later fix changed an earlier one, the row says so.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With 8 group contexts, 16 of 24 STS-1 paths had no fill decision. At 4.6 ppm a path drifts
       about 29 bytes a second and laps its store in about 18 s.
     - serious
     - 24 path entries (fill minimum, thresholds, spacing count, egress pointer), one per single
       slot or group head. Group contexts hold only the member lists and alarms.
     - ``+test=singles`` (24 STS-1 paths on a slow ingress, every path justifying) and
       ``+test=sts12c`` (an STS-12c beside twelve STS-1s on a fast ingress)
   * - R2
     - A group on source slots 0 and 23 needed slot 23's J1 flag (read at cycle 15, at the aligner
       at 18) before slot 0's next read at cycle 16, and lost a byte on slot 0 once a frame.
     - serious
     - Alignment from each slot's J1 write address, passed from the ingress. J1 flags read from the
       store only confirm it.
     - ``+test=alignment`` (a group on source slots 0 and 23, then slot 23 one byte behind)
   * - R3
     - The reorder page changed halves before sources 21 to 23 landed, so an STS-3c from sources 23,
       4 and 5 left with its first member two bytes behind.
     - serious
     - Each read carries its page half, and the egress side changes halves three core cycles after
       the reader's round boundary.
     - ``+test=alignment`` (sources 23, 4 and 5 on egress slots 0, 1 and 2 as one STS-3c)
   * - R4
     - Released at a fill of 4, the latest member fell to 3 after one upstream positive adjustment
       and skipped a round, one byte apart from the rest.
     - minor
     - The group is held until the latest member's fill reaches the middle of the threshold window,
       and the read gate applies to the group's smallest fill.
     - ``+test=sts12c`` (an upstream increment on the latest member in the frame after the group
       starts)
   * - L1
     - Aligning from J1 flags, an STS-3c with slot 1 100 bytes early waited 683 bytes in 13% of
       start phases. The other fills passed 512, reads met writes of their own lane, and the fill
       minimum showed nothing.
     - serious
     - Alignment from J1 write addresses of the same frame, a skew alarm and a fill alarm that
       realign the group. The thresholds became 383 bytes (C4) and 500 bytes on a 510-byte ring
       (C2).
     - ``+test=skew`` (100 bytes of skew at six frame phases, and 388 bytes, which must raise the
       skew alarm)
   * - L2
     - Slot 2 of an STS-3c went to AIS and stopped writing J1. Slots 0 and 1 waited, overran their
       stores after 76.5 us, and their fills wrapped.
     - serious
     - A member in AIS or LOP is absent. Its group sends path AIS on every member, stops waiting,
       and aligns again from fresh J1 addresses when the member recovers.
     - ``+test=absence`` (one member sent to AIS in mid-traffic and restored)
   * - L3
     - After an ingress soft reset with write pointer 300 and read pointer 284, the Gray pointer
       changed six bits at once, the fill read 740, and the path justified negatively every three
       frames for 85 ms.
     - serious
     - While either side is in reset the readers hold, and the core ignores write pointers and J1
       addresses until four core cycles after the synchronised ingress reset flag falls. Every path
       then aligns from fresh J1 addresses.
     - ``+test=soft_resets`` (INGRESS_RESET and DATAPATH_RESET in mid-traffic) and
       ``+test=hard_resets`` (``trst_n`` and ``rst_n``), each followed by an access in the first
       cycle after it ends
   * - L4
     - The R1 fault seen from the limit side: paths beyond the group contexts drift to overflow or
       underflow.
     - serious
     - as R1
     - as R1
   * - L5
     - An STS-3c justified in frame f-1 as group 1, the swap at frame f renumbered it group 4 with a
       fresh accumulator, and it justified again one frame later.
     - serious
     - The spacing count stays with the path's head slot across a swap. The plan also made no
       decision at a swap boundary, which C5 narrowed to paths whose member set changes.
     - ``+test=absence`` (a swap that renumbers a group in the frame after its justification)
   * - L6
     - The macro switches port A between ``A_CLK`` and ``A_BIST_CLK`` with ``A_BIST_EN``, which
       bars any access a cycle either side, while the ingress wrote port A in 6 of 8 cycles.
     - minor
     - MBIST stops the ingress writer by a handshake and leaves two idle cycles of each clock on
       both sides of the change. Functional traffic resumes only after ``rst_n``.
     - ``+test=tap`` (MBIST entered in mid-traffic, then ``rst_n`` and traffic again)
   * - L7
     - Done set on the same core edge as the last fail bit could reach the TAP first, so a failing
       macro read as passing.
     - minor
     - Done is set one core cycle after the last fail bit settles, and the status crosses as data
       qualified by the synchronised done.
     - ``+test=registers`` (a stuck bit in ``u_dsk2`` and in ``u_map1``, each of which must
       show as that macro failing)
   * - B1
     - A 2,550 um die leaves 23 pad sites per side, while the west side was given 24 pads and supply
       pads need fillers beside them.
     - serious
     - A die of about 2,710 um with 25 sites per side, and at most 22 pads on a side (west 22, east
       22, north 19, south 20).
     - floorplan run and the CI check of pad sides
   * - B2
     - At 5 pF and the fast corner a rising ``egr_clk`` takes 1.42 ns and a falling data bit
       1.12 ns, so hold failed by 0.47 ns. Without an exception setup was judged from the odd edge
       with 0.37 ns.
     - serious
     - A two-cycle multicycle on the launch clock to the egress ports, backed by an RTL assertion on
       the load phase, and about 0.6 ns of hold delay on each data output.
     - egress port paths at both corners in the placed timing report and in the sign-off run
   * - B3
     - A falling-edge ``tdo`` has 25 - 20 - 1.5 = 3.5 ns, while the input pad, an inverter, the
       register and the output pad at 5 pF take at least 4.35 ns at the slow corner.
     - serious
     - ``tdo`` launches on the rising edge of ``tck``, leaving 28.5 ns. The interface states the
       departure from IEEE 1149.1, and no compliance is claimed.
     - ``+test=tap`` (``tdo`` sampled on the rising edge), and the ``tdo`` path at both corners in
       the sign-off run
   * - C1
     - The members of an STS-3c in slots 0 to 2 carry CI, which has no offset. With slot 1 delayed
       20 bytes the chip had no J1 address for it, so the group either waited forever or left 20
       bytes misaligned while the J1 flags agreed.
     - serious
     - The fabric sends every slot's own pointer in its row 2 D1 and D2 bytes, in H1/H2 format. A
       slot whose H1/H2 hold CI is interpreted from this member pointer, which gives its J1 address
       and flags.
     - ``+test=sts12c`` (CI members with member pointers and skews up to 60 bytes) and
       ``+test=skew``, checking the egress alignment
   * - C2
     - Slots 0 and 4 shared words of macro 0 in different lanes. After 20 more increments on slot 0
       than on slot 4, slot 0's writes and slot 4's reads met in one word every byte time, which the
       macro does not guarantee.
     - serious
     - Each word holds three consecutive bytes of one slot, in a ring of 510 bytes (170 words per
       slot). A slot's read and write never share a word while its fill is between 4 and 506, which
       the read gate and the fill alarm at 500 ensure.
     - ``+test=ingress_events`` (slot 0 takes increments while slot 4 of the same macro takes
       none, checking their payload) and ``+test=singles`` (``ing_clk`` stopped, so that every
       path must stop at the read gate with no wrong byte). In every run the deskew macro models
       flag a read and a write of one word within 40 ns as an error.
   * - C3
     - J1 addresses were held for a frame in a 512-byte ring. A swap that created a group could
       start from a member J1 600 bytes old, already overwritten.
     - serious
     - A J1 toggle per slot. After any swap, recovery, realignment or reset a path aligns only from
       J1 addresses received since then, each at most 500 bytes old.
     - ``+test=alignment`` (a swap that forms a group from running slots when the latest J1 is 300
       bytes old and the other 300 bytes older)
   * - C4
     - Member A led B by 395 bytes, within the 400-byte alarm. Selection within half a frame (391.5
       bytes) joined A's next frame to B's, measured 388 bytes and raised no alarm.
     - serious
     - Skew alarm when the members' J1 ages differ by more than 383 bytes. The interface requires the fabric to keep skew below 391 bytes.
     - ``+test=skew`` (380 bytes, which must align, and 388 bytes, which must raise the skew
       alarm)
   * - C5
     - With a swap every frame, as in the virus run, no frame boundary made a decision, so no group
       justified and fills ran down below the read gate.
     - serious
     - At a swap boundary a path whose member set is the same in both maps is decided from the
       minimum completed under the old map and keeps its spacing count. Only paths whose member set
       changes skip that decision.
     - ``+test=virus`` (a swap every frame, every group justifying once) and ``+test=absence`` (a
       swap in every frame while the paths keep justifying)
   * - C6
     - Both map SRAMs hold random data at power-up and ``rst_n`` cannot clear them. A datapath soft
       reset also returned the select to map 0, which could be half rewritten.
     - serious
     - The map select, a map-valid bit and the swap pending flag are outside the datapath soft
       reset. ``rst_n`` clears valid, selects map 0 and cancels a pending swap, and every egress
       slot sends path AIS until the first swap.
     - ``+test=singles`` (path AIS and STATUS before the first swap), ``+test=soft_resets`` (a
       datapath reset with the standby map half written) and ``+test=hard_resets`` (``rst_n`` with
       a swap pending)

Release 1.1, power recovery
---------------------------

The clock gating of release 1.1 changes the clocking and the RTL of a frozen design, so its plan was
reviewed in the same way. Rows P come from a review of the job as first stated, before the plan was
written. Rows G come from a review of the gating plan in the specification, by a reviewer given only
the requirements and the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - Every clock buffer is made in the clock tree stage, so a placed netlist has ideal clocks and
       no tree. Its clock power would come out below release 1.0's 43.9 mW with no gate added, and
       no enable path would see the gates' early clock.
     - serious
     - The change is judged after the clock tree stage, with power from placement parasitics and
       the virus activity, against the same stage of release 1.0 with the same activity, corner and
       estimate. Each gate's clock arrival is recorded against its registers'.
     - the clock tree stage run record, with both databases side by side
   * - P2
     - In scan capture ``test_mode`` is 1 and the scan enable 0. With ``test_mode`` on the test
       enable every gate is open in capture, so once a hold multiplexer is removed a stuck enable
       (an ``entry_copy`` that never loads) passes every scan pattern.
     - serious
     - Every gate's test enable is the scan enable (``test_mode`` and ``ing_spe``). Shift still
       opens every gate, and ``func`` and ``mbist`` hold it low through ``test_mode``.
     - the scan shift simulation (``make scan-sim``) and the specification's modes table
   * - P3
     - The job named loads by turn only and misread the release (25 gates with 280 flip-flops, and
       twelve tree levels below the trunk). ``frame_minimum`` also restarts on a group decision,
       ``entry_ndf`` has a global clear and ``read_address`` takes the alignment load, so an enable
       built from the turn alone would drop those loads.
     - minor
     - Each enable is the OR of every load condition of its banks. A sequential equivalence of the
       gated RTL against the RTL of release 1.0, with each gate modelled as a load enable, is one
       of the project's own checks.
     - ``make gating-equiv``, seen to fail with one load condition left out, and the bench
   * - G1
     - The specification said that every member's J1 toggle is recorded at the alignment event, so
       a fresh-count gate opened only by the pair's visit or a J1 event would miss an event that
       falls outside the visit (after INGRESS_RESET, a member's old J1 address would count as
       fresh).
     - serious
     - No change to the gates. The count restarts at each member's own visit in the sweep after
       the event, which the gate's enable contains. The specification's alignment text now says
       so.
     - ``make gating-equiv``, ``+test=soft_resets`` and ``+test=alignment``
   * - G2
     - The path state gates listed J1 mismatch, read underflow and the alignment result among their
       enable terms. Taken from the logic that makes them, these would end at a gate enable whose
       clock is early, on the fill path that the requirements name as a risk, and a late enable
       fails silently. Gates beside the deskew macros would span the channel and sit further above
       the leaves.
     - serious
     - Every event term is its registered pulse. The read data and read address registers of the
       deskew macros have one gate per macro.
     - clock gating setup of every gate in the clock tree stage run record and in sign-off timing
   * - G3
     - The rule removed the hold multiplexer of every flip-flop behind a gate whose enable was not
       deep, so a flop whose own condition is narrower than the shared enable (a per-slot count
       behind a column gate) would load in its neighbours' turns.
     - serious
     - A flip-flop loses its hold multiplexer only when its own condition in release 1.0 is exactly
       the gate's enable. Every other keeps its full condition behind the gate.
     - ``make gating-equiv`` and the bench
   * - G4
     - The slot map text placed the member compare for a swap during the pending swap, while the
       gate table opened the path-changed gate only at and after the swap.
     - serious
     - The compare runs after the swap, against the copies of the old map's source entries, as the
       RTL has it. The slot map text is corrected and the gate opens for the swap and the first
       pass after it.
     - ``make gating-equiv``, ``+test=absence`` and ``+test=virus`` (a swap every frame)
   * - G5
     - The history gate's duty (0.12%, eight words a frame) did not match its stated enable (all
       sixteen H1 and H2 words of row 3).
     - minor
     - The enable is the H2 words of row 3. The text is corrected.
     - the enable duties measured in the virus run

Release 1.2, function change
----------------------------

Release 1.2 changed the loss of pointer rule and the IDCODE version after sign-off, as an ECO on
release 1.1's routed database. Rows E1 to E8 come from a review of the change's plan, and rows E9 to
E18 from a review of the specification text of the change, by a reviewer who had no part in it and
worked the cases from the requirements, the specification and the change alone. The ECO's commands
that these rows name (``make eco1-...``) are those of release 1.2's commit, 9fcf34f.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - With the NDF count cleared on entry into LOP and one NDF still leaving LOP, a slot with NDF
       in every frame enters LOP at frame 8, returns to NORM at frame 9 and enters LOP again at
       frame 16, so it passes seven moving frames in eight and its group restarts alignment each
       time.
     - serious
     - LOP is left only on the third consecutive NEW with the same value or the third AIS, as the
       LOP-P defect is defined. An NDF no longer takes a slot out of LOP, and still takes one out
       of AIS.
     - ``+test=ndf`` of the patched bench (NDF in every frame from NORM, from LOP after an ingress
       reset and from AIS, seven NDFs then an EQUAL, one NDF then normal pointers after a reset)
   * - E2
     - Three more bits per entry of ``history[7:0][18:0]`` move bit b of entry j from 19j+b to
       22j+b, so synthesis gives 399 flip-flops the names of other bits and an ECO that matches
       registers by name copies every cone that reads the ring.
     - serious
     - The NDF counts are a ring of their own (``ndf_history``) behind the same gate. The ECO's
       netlist step stops if a register of release 1.1 is missing from the patched synthesis.
     - the ECO's difference report (``build/eco1/flow/diff/diff.rpt``: registers matched, added and
       removed)
   * - E3
     - The release run would be the first sign-off of ``tsi24-eco1``, and the record check fails
       without a row for it, which CI cannot write.
     - serious
     - One whole ECO sign-off with ``--record`` is committed before the release run.
     - the record group of the release run
   * - E4
     - The four-state simulation checks IDCODE 0x15424001 and the scan shift simulation reads
       release 1.1's chains file, so both fail on the ECO's netlist.
     - serious
     - The four-state check's IDCODE is in the ECO's patches, and the ECO writes its own chains
       file for the scan shift simulation and the chain check.
     - ``make eco1-xprop``, ``make eco1-scan-sim`` and ``make eco1-check-chains`` in ``make signoff``
   * - E5
     - The new flip-flops join a gated tree whose leaves drive eight loads each, so leaf buffers,
       hold, slew and reset buffers and diodes add cells, and rerouted neighbours raise
       ``nets_rerouted``. Goals set from the logic count alone would fail and cannot be relaxed.
     - serious
     - The ECO's cells carry the prefix ``eco1_`` and are excepted by pattern. Start cells are
       never moved or resized. The goals are bounded from a trial ECO on a full build.
     - the frozen and goals groups of the ECO's sign-off run
   * - E6
     - Release 1.1's diodes already exist under their names, and its list covers none of the
       ECO's nets, so its antenna stage cannot run again on the start database.
     - minor
     - The ECO's own diodes, under the ECO's prefix, from a strict probe of its own layout.
     - the strict probe on the ECO's GDS (``make eco1-antenna-probe``)
   * - E7
     - CI would not see the release bars on the patched RTL.
     - minor
     - CI runs the bench, mutants and coverage on the ECO's configuration in place of the frozen
       one, whose RTL and locked bench cannot change.
     - CI
   * - E8
     - INGRESS_LOP follows the ingress state through the status registers' synchroniser, so a
       test that expects the new LOP at once fails.
     - minor
     - The interface states the lag (two to three core cycles after the ``ing_clk`` edge that
       ends the slot's interpretation).
     - ``+test=ndf``
   * - E9
     - The interface restated the entry and exit rules with other frame counts: after a reset it
       said a slot reads present three frames after its first normal pointer (frame 5 where the
       specification gives frame 4), and counted eight NDFs from NORM where an NDF that ends AIS
       is the first of the run.
     - serious
     - The interface keeps only the difference between releases and refers to the specification
       for the rule.
     - ``+test=ndf`` (one NDF then normal pointers after a reset, NDF in every frame from AIS)
   * - E10
     - An NDF whose value is out of range is INVALID and ends an NDF run, so valid and
       out-of-range NDFs alternating keep a slot in NORM, where a count of NDF-enabled words
       would reach LOP.
     - minor
     - None. The change counts frames of class NDF, and the specification now says that an
       out-of-range NDF is INVALID and ends a run.
     - ``+test=ndf`` (an out-of-range NDF in a run) and the model's checks
   * - E11
     - The text did not say under which state a frame that changes the state is counted, so three
       NEW frames from LOP followed by seven INVALID frames end in NORM or in LOP depending on the
       reading.
     - minor
     - Every frame is counted under the state in which it arrives.
     - the model's checks
   * - E12
     - In NORM the third NEW with the same value can also be the eighth INVALID or NEW frame, and
       the table gave no precedence (release 1.1's text).
     - minor
     - The third NEW takes precedence, sets the pointer and clears the invalid count, as the RTL
       already does.
     - the model's checks
   * - E13
     - The status registers' synchronisers are reset with the datapath, so during DATAPATH_RESET
       or an MBIST run INGRESS_LOP reads 0, which the text did not say (release 1.1's behaviour).
     - minor
     - The interface states it.
     - not covered by a test
   * - E14
     - A swap every frame that changes a running egress slot's entry makes that slot send an NDF
       in every frame, which a framer following the LOP-P definition takes as loss of pointer.
     - minor
     - A host rule in the interface: a running egress slot's entry must not change in eight
       consecutive frames.
     - not covered by a test (a rule for the host)
   * - E15
     - The LOP row's wording, the unbounded NDF count, "enters LOP" for a slot already in LOP and
       "three AIS frames" without "consecutive".
     - minor
     - Reworded. The NDF count stops at seven.
     - ``+test=ndf`` and the model's checks
   * - E16
     - The standard is cited without a section number.
     - minor
     - None. It is cited by title and by its definition of the LOP-P defect.
     - none needed
   * - E17
     - The clock gating text, the gate table and the RTL freeze section described release 1.1
       only, and ``make gating-equiv`` has no release 1.0 counterpart for the NDF ring.
     - minor
     - The specification gives the ring's 72 flip-flops behind ``u_history_gate`` (528 in all),
       says that ``make gating-equiv`` compares releases 1.0 and 1.1 only, and lists ECO 1 under RTL
       freeze. S4 changes the reference of ``make gating-equiv`` for release 2.0.
     - ``make gating-equiv`` on release 1.1
   * - E18
     - One bit error in H1 of a member's CI word makes it a valid NDF (value 511 or 767), which
       moves the member's pointer for four frames and counts a decrement (release 1.1's
       behaviour).
     - minor
     - None in ECO 1. The change is limited to the LOP rule and the IDCODE, and this case is
       release 1.1's interpretation of a damaged CI. Its correction needs the slot's CI flag (S18).
     - not covered by a test

Release 2.0, a new base with spare cells
----------------------------------------

Release 2.0 folds release 1.2's function into the sources and is built as a new base layout, with
spare cell clusters for metal-only changes, a metal-programmable IDCODE version, core grid feeds
that end clear of the pads' slots and antenna diodes from the probe of its own routing. A reviewer
who had no part in the plan worked it from the requirements, the plan, the project as released and
the sign-off command's documentation, which gave rows S1 to S10. Rows S11 to S19 come from a second
review of the specification's spare plan, made after the flow's spare stages had been written but
before any release 2.0 layout was routed. Its reviewer, who also had no part in the plan, worked five
cases through it from the requirements and the specification: a new register, a hold repair, an
antenna diode at a macro pin, a new IDCODE version and the correction of E18. The version case
passed.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The stitch stage traces each flip-flop's clock to its domain. A spare flip-flop's tied clock
       traces to a tie cell, a domain with no chain count, and the stage stops. With that mended,
       the chain check still fails every spare flip-flop, whose scan enable is not the scan enable
       net and which lies on no chain.
     - serious
     - Every spare carries the prefix ``spare_``, which scan stitching and the chain check skip.
       The chain check confirms that each spare flip-flop has ``CLK``, ``D``, ``SCD`` and ``SCE``
       tied low and ``RESET_B`` tied high. S12 limits the chain check's rules to idle spare
       flip-flops.
     - CI's stitch and chain check on the placed design with spares, and the chain check seen to
       fail on a spare flip-flop with an untied pin
   * - S2
     - Covering the 2.3 mm2 of logic area within 100 um takes at least 139 clusters of about
       178 um2, 166 with the denser regions, about 29,500 um2. That is 0.75 points of the core on
       top of release 1.2's 53.4%, so 54.1% against the floorplan check's 53 +/- 1% with the
       outline held.
     - serious
     - The spares take at most 0.6 points of the core (23,542 um2, 141 clusters of 145 um2, one in
       three with a flip-flop at 209 um2), and clusters go first where slack is least.
     - the floorplan check in CI (utilization with the spares, spare area)
   * - S3
     - The leaves of a gated tree hold eight loads, the fanout limit, so a ninth fails sign-off. A
       leaf buffer cannot be added with the base layers kept, the level above is also full, and a
       flip-flop 100 um from its leaf adds about 17 fF (eco1-2 saw 248 ps of clock slew from such
       a load).
     - serious
     - The level above the leaves drives at most seven loads, and every cluster has a clock buffer
       of a new leaf's size (``sg13g2_buf_4``), so a spare flip-flop takes a new leaf in metal.
     - the clock report of release 2.0 (loads per level) and the metal-only trial before the
       release
   * - S4
     - ``make gating-equiv`` takes release 1.0's RTL as its reference and the working tree's as its
       design. The 72 flip-flops of the NDF count ring, the LOP rule and IDCODE version 2 have no
       counterpart in the reference, so the proof fails, and ``make signoff`` with it.
     - serious
     - The reference is release 1.0's RTL with release 1.2's change applied from a committed
       patch, so the ring and the rule are inside the proof.
     - ``make gating-equiv`` in ``make signoff``
   * - S5
     - A spare 100 um away in a straight line is 141 um away each way along the routes. At
       0.17 fF/um that is about 24 fF, which takes an ``sg13g2_nand2_1`` from 0.060 to 0.175 ns at
       the slow corner and adds about 0.12 ns to the driver ahead, about 0.3 ns in all against
       +0.249 ns of worst setup slack, where a few tens of ps had been assumed.
     - serious
     - The specification derives a spare's cost from the slow corner's Liberty and the placement
       estimate's wire, 0.061 + 0.00286 ns per um of distance (0.345 ns at 100 um and 0.469 ns at
       141 um, more than the case's estimate). Clusters are placed, least slack first, so that
       every endpoint's slack exceeds the cost of its nearest cluster, which puts them within about
       30 um of the ``core_clk`` endpoints with least slack, the fill accumulator among them. S11
       limits this to an inverter or a nand2 joined at pin A.
     - the release record's report of the distance to the nearest cluster and its cost against
       slack, per unit
   * - S6
     - Version tie cells that are not dont_touch, or are placed after the tie fanout repair, are
       merged with other ties and moved, so a metal change of the version finds no pair of its own.
     - minor
     - Both tie cells of every version bit are dont_touch and are placed before the tie fanout
       repair.
     - the metal-only trial that sets one version bit before the release
   * - S7
     - The locked bench of release 1.1 checks IDCODE version 1 and fails on the folded RTL.
     - minor
     - The locked bench is renewed to release 1.2's before the fold lands.
     - the lock and bench groups in CI
   * - S8
     - An outline derived again from the folded netlist can change the die, and with it the pad
       positions and the package.
     - minor
     - The outline is held at 524 rows of 4,127 sites, and the floorplan stage still reports the
       derived core side.
     - the floorplan report and the floorplan check in CI
   * - S9
     - A new register also needs a load on its domain's reset net, whose drivers may be full.
     - minor
     - Every cluster carries two buffers, so that a data buffer can take over one load of the
       reset net while the clock buffer serves the clock. S14 adds the scan enable.
     - a metal-only change that adds a register (none before release 2.1)
   * - S10
     - The correction of E18 (a damaged CI read as an NDF) would take about one cluster per lane
       near the pointer interpreter.
     - minor
     - None in release 2.0. Noted for release 2.1, where the release record's distances for
       ``ing_pointer`` show what the change can use. S18 adds that the correction needs the slot's
       CI flag.
     - the release record's cluster distances for ``ing_pointer``
   * - S11
     - A logic change at the fill accumulator's endpoint with 0.15 ns of slack, its cluster 31 um
       away. The placement rule's cost is that of a nand2 at pin A (0.147 ns there). A nor2,
       a21oi or buffer costs 0.19 to 0.23 ns, an o21ai at ``A1``, a multiplexer or an xor2 0.24 to
       0.32 ns and the delay cell 0.68 ns, so most kinds of a cluster and every change of two
       levels exceed the slack.
     - serious
     - The specification gives the cost of every kind and input pin at 0, 31, 84 and 300 um and
       states the guarantee as a single inverter or nand2 at pin A. Every other use needs slack of
       its own, which the later release's sign-off judges. The multiplexer select, the slowest
       kind, costs 0.253 ns beside its endpoint (``d_max`` = -41 um at 0.15 ns), and the budget is
       not spaced for it.
     - ``scripts/spare_cost.py --kinds`` and the sign-off timing of each metal-only change
   * - S12
     - Case 1's new register keeps the name ``spare_<n>_dff``. The chain check skipped every
       ``spare_`` cell and required every spare flip-flop to be tied, so it failed the register
       and left it out of the chain lengths.
     - serious
     - A spare flip-flop with ``CLK`` on its cluster's tie net is idle and must have every pin
       tied and lie on no chain. One with ``CLK`` on a clock is checked as a scan flip-flop, with
       its clock traced, ``SCE`` on the scan enable and a place on one chain, whose length counts
       it. A mix fails. The check traces the chains in the database, so it needs no new chains
       file.
     - the chain check on the stitched database (passes, 44 idle spare flip-flops), on the copy
       that ``tests/cases/spare_flop_in_use.tcl`` writes (passes, chain 18 from 369 to 370
       flip-flops), on its copy with ``SPARE_CHAIN=0`` (fails, the spare is clocked but on no chain)
       and ``make check-chains-bad-spare``
   * - S13
     - Case 1 beside a cluster without a flip-flop. The 300 um cap bounds the distance to a
       cluster, and only one cluster in three has a flip-flop.
     - minor
     - The floorplan check reports the distance from every register to the nearest spare
       flip-flop by clock domain, with no limit. In signoff-13 the furthest are 729 um on
       ``core_clk``, 741 um on ``ing_clk`` and 179 um on ``tck``, which a change judges against its
       own slack.
     - the floorplan check in CI
   * - S14
     - Case 1's ``SCE`` on a scan-enable driver with no free load. The buffer goes to the reset and
       the clock buffer to the clock, and no part was named for the scan enable.
     - minor
     - The cluster's multiplexer, with ``S`` left on its tie, buffers ``SCE`` and leaves the xor2
       for the logic.
     - a metal-only change that adds a register (none before release 2.1)
   * - S15
     - Case 2 with the delay cell, the hold part that the plan named. It costs 0.586 ns of setup at
       the slow corner beside its endpoint and 1.442 ns at 300 um, and its cost was not derived.
     - minor
     - The cost table gives it, and a hold repair takes the buffer first. The buffer adds about
       0.044 ns of hold delay at the fast corner beside its flip-flop and 0.278 ns at 300 um, for a
       setup cost of 0.113 and 0.782 ns, so its detour is part of the repair.
     - ``scripts/spare_cost.py --kinds`` and the hold and setup timing of each metal-only change
   * - S16
     - Case 3, a diode for a Metal2 violation at a macro pin. The diode is at least 40 um away and
       protects the gate only if joined at or below the violating layer, which the plan did not
       say.
     - minor
     - The specification now requires the connection to stay on the violating layer and those below
       it. Where it cannot, the router's change of layer near the pin is the repair.
     - the strict antenna probe of each metal-only change's own GDS
   * - S17
     - All cases, if the endpoints with least slack spend the budget before the 300 um cap is met.
       The slack pass and the cap had no precedence between them.
     - minor
     - The slack pass takes precedence, and the floorplan check fails a register beyond 300 um, so
       a spent budget shows as a failing check and is mended with more of the 0.6 points. In
       signoff-13 the furthest register lies 229 um from a cluster on ``core_clk``, 281 um on
       ``ing_clk`` and 146 um on ``tck``.
     - the floorplan check in CI
   * - S18
     - Case 5. With bit 1 or bit 0 of H1 flipped, a member's CI word is exactly a genuine NDF to
       511 or 767, so a correction that looks at the word alone turns real NDFs into CI.
     - minor
     - None in release 2.0. The correction for release 2.1 takes the slot's CI flag as a third
       vote on H1 bits 1 and 0, in five gates a lane (o21ai, inv, a21oi, nand2 and nor2), which is
       one cluster per lane.
     - as S10
   * - S19
     - The area text said that the full 0.6 points would leave under 0.1 point to the floorplan
       check's bound. 53.3% and 0.598 points leave 0.102.
     - minor
     - Corrected.
     - none needed

Of these covers, the following ran on the main branch before release 2.0: the chain check on the
placed design with spares, with both spare cases, and the floorplan check in CI (S1, S2, S12, S13);
the clock-headroom check on the first routed build (S3, signoff-9); ``make gating-equiv``, 21,679
of 21,679 cells (S4); and the metal-only trial, whose frozen check passed (S3, metal-trial-1). The
per-unit report of distance and cost against extracted slack (S5) first ran by hand on signoff-9's
database. In signoff-13, the whole run with ``--record`` of the RTL with its seven mends and the
spare budget of 15,000 um2, ``make signoff`` ran all of these on one routed database,
``make spare-report`` and the metal-only trial with its streamed GDS among them. The chain check
found all 30 idle spare flip-flops tied and off the chains, the floorplan check measured 53.93%
with the spares and 0.38 points of spares, the clock-headroom check found at most seven loads above
every leaf, no register's slack lies below the cost of a spare at its nearest cluster (the least
margin is +0.142 ns in ``ing_capture``), ``make gating-equiv`` proved 21,779 of 21,779 cells, and
the trial's frozen check passed.
