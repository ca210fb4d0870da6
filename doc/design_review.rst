Balaka-SFM design review
========================

Each row is a fault shown by working a concrete case through the design, with its severity, the fix now in
the specification and the test or run that covers it. R1 to R12 were found before the RTL was started,
R13 to R17 were found later and changed the architecture, and R18 and R19 were found in the RTL. R20 was
found in the top's layouts and moved the arbiters and capture buffers into the partitions, and R21 to R28
were found in the review of that change. R29 was found in the top's layouts at that RTL and put requests and
verdicts into two beats, and R30 to R33 were found in the review of that change. R34 and R35 were found in the
top's layouts. R36 is the review of the link encoding that carries mode operations in lookups.

.. list-table::
   :header-rows: 1
   :widths: 4 38 7 30 21

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With forwarding from the update register alone, two requests to one word two cycles apart, with
       another word between them, lose the first update. The second read falls on the edge that writes the
       first result while the update register already holds the other word, and merged deltas of +3 and +2
       on a counter at 1000 leave 1002. In a flood every sweep slot does this.
     - high
     - Update register and write register, each with its address, forwarded newest first. The macro's
       same-edge read is undefined and its simulation model corrupts the word (extended by R14).
     - ``model bank_pipeline``, ``bench run review`` with "A, other, A" and "A, sweep, A" on one bucket and
       counter readback
   * - R2
     - Response queues reserved by a free-entry test at grant overflow, because five grants pass the test
       before the first response comes back. A lost response leaves its tag open and the lane's in-order
       verdicts stop for good. Two lookups of one lane merged into one grant return one tag, and popping a
       bank's queue head from a lane 540 um away does not fit one cycle.
     - high
     - One pending request for each requester and bank, with a credit returned at grant. Responses are
       broadcast with requester mask and tags into a four-entry capture buffer indexed by tag. No response
       handshake and no bank stall.
     - ``model sketch_messages`` (deadlock, lost response), ``bench run contention`` with two banks
       answering one lane in the same cycles while a third carries a flood
   * - R3
     - Reset loads a known key, and the first commit keeps it as the previous key. An ACK forged with the
       reset key is accepted until the second commit.
     - high
     - Valid bits for the current and previous key under parity, cleared by reset. An invalid key never
       validates, nothing but forward is given before the first commit, and a status bit with an interrupt
       reports that ``rst_n`` cleared the keys.
     - ``bench run keys``, an ACK forged with the reset key before and after the first commit is forwarded
       and never accepted
   * - R4
     - A synchronous reset misses flops behind a closed clock gate. The key copies keep their power-up
       values, the first parity check raises the key fault and ``csr_irq``, and statistics survive a reset in
       mid-traffic.
     - medium
     - ``sfm_clock_gate`` opens while its domain's reset is asserted, and reset values carry matching
       parity.
     - four-state reset simulation (every flop and control output known after the minimum reset),
       ``bench run resets`` reading statistics after ``rst_n`` in mid-traffic
   * - R5
     - The ``csr`` inputs had no ``reg_clk`` registers. ``reg_rst_n`` did not block a transfer, a key commit
       could be taken during the reset and again after it, and the 1.8 ns budgets had no register to time
       against.
     - medium
     - Every ``csr`` input and output registered in ``reg_clk``. ``reg_rst_n`` clears the request register
       and the outputs, and the direction, address and write data registers hold through it, so a request
       that the core still sees meets its own command. Request and acknowledgment cross through
       ``sfm_sync``, and the held address and data cross under a bounded delay.
     - ``bench run resets`` with ``reg_rst_n`` alone in each cycle of a transfer and an access in the first
       cycle after it, the top-units bench's write held across both resets with skewed wires from port to
       core, ``csr`` port budgets in sign-off
   * - R6
     - Choosing the engine count nearest the planned size picks 2 engines if the rest of the lane comes out
       13% larger or an engine above 4,320 cells, and 2 engines take a record every 10 cycles.
     - medium
     - Only 3 or 4 engines, whichever brings the design nearer its planned size. The first synthesis sets 3.
     - first synthesis of ``sfm_lane``, ``bench run workload`` figure ``record_interval_cycles``
   * - R7
     - With the on-threshold lowered to a floor below the off-threshold (base 64, off 48, floor 16), a
       destination at minimum 40 toggles cookie mode on every record, each toggle costing a mode request.
     - low
     - The on-threshold never goes below the off-threshold plus one.
     - ``bench run review`` with the floor programmed below the off-threshold, verdicts stay stable
   * - R8
     - A dropped ACK decremented the counters and counted as a completion when the lane's hysteresis said
       cookie mode while the stored bit was still off. An unanswered flood raised the completion ratio.
     - low
     - The delta depends only on the record and its validation, and a completion is a validated cookie ACK.
     - ``bench run review``, a flood of unvalidated ACKs leaves counters and completion count unchanged
   * - R9
     - At the L's corner about 1,170 wires (requests and four-counter responses of all banks and lanes,
       verdicts, broadcast buses) met 1,082 horizontal tracks, 811 after the kit's 25% derating.
     - high
     - The bank returns the minimum of its four rows, a 20-bit response. The arbiters of banks 6 and 7 and the
       capture buffers of lanes 6 and 7 sit west of the corner, and only point-to-point buses cross it, about
       550 wires.
     - global route of ``balaka_sfm``, overflow and congestion map at the corner
   * - R10
     - Lane 7's verdict crosses 440 um to the west edge. Up to 100 ps of skew, 79 ps clock to output, 213 ps
       of wire and the port buffer come to about 460 ps against the 443 ps left by the 470 ps output delay.
     - medium
     - Verdict ports registered in the top at the west edge, with a two-entry buffer so that
       ``vrd<p>_ready`` is registered too.
     - routed timing of ``balaka_sfm`` at SS on the ``vrd`` ports
   * - R11
     - Between reserved tracks the kit allows only 32 nm wires on M6 and M7, because a 160 nm strap needs
       304 nm of the 224 nm or 288 nm free. Stock M6 straps in the partition and M7 straps in the top break
       the rules, and the split of the drop limit had no basis.
     - medium
     - Partition supply pins as groups of 32 nm M6 wires tied by wide M5 straps, top M8 straps over them
       through stacked V7 and V6 vias, no M7 straps. Drop limit split as 0.5% in the partition and 1.5% in
       the top.
     - rule report, early drop analysis after placement of ``sfm_lane`` and of ``balaka_sfm``, sign-off
       ``ir`` at both levels
   * - R12
     - Five 91 um columns in a 527 um box leave 72 um, which four channels of at most 12 um cannot fill, and
       five lanes' verdicts had no west channel to leave by.
     - low
     - Channels of 12 um on the west and east edges as well, six vertical channels in all.
     - floorplan check in CI (channel widths, outline ratio)
   * - R13
     - With one lookup in flight for each bank, a single-destination flood sends every request of a lane to
       one bank, and the next one waits until the minimum is back in cycle 7. The lane takes a record every 8
       cycles, or 12 with all four repeater stages, against 7.
     - high
     - All four tags may be outstanding on one bank. The lane is limited instead by its credit for the bank,
       returned at grant, whose round trip must stay within 7 cycles with repeater stages included.
     - ``bench run workload`` in a single-destination flood (``record_interval_cycles`` at most 7),
       ``model sketch_messages`` with four lookups of one lane on one bank, global route of ``balaka_sfm``
       for the repeater stages of the credit loop
   * - R14
     - With two forwarding registers, requests to one word three cycles apart fail. The younger read falls
       on the edge that writes the older word, which has left the write register, and the macro returns an
       undefined word. "A, sweep, other, A" in a flood is one such case.
     - high
     - A written register keeps the word and address just written for one more cycle, forwarded after the
       update and write registers and before the macro, sweep writes included.
     - ``model bank_pipeline`` at distances 1 to 4, ``bench run review`` with requests to one word three
       cycles apart with and without a sweep slot between them, placement of ``sfm_lane`` for the timing of
       the forwarding loop
   * - R15
     - Handshakes completed by the host never decrement the sketch. Under ordinary load every forwarded SYN
       adds 1 and its ACK carries no valid cookie, so counters climb until cookie mode turns on, and the ACK
       of a SYN that was forwarded can then be dropped.
     - high
     - Record bit 22 marks the ACK of a host-completed handshake. It is always forwarded with delta -1 and
       is not a completion.
     - ``bench run review`` with ordinary load completed by the host (cookie mode stays off) and a host
       completion in cookie mode (forwarded), ``bench run mixed``
   * - R16
     - A commit held across a reset of either domain is executed again. After ``rst_n`` it makes the reset
       key current and valid. After ``reg_rst_n`` alone it moves the new key into previous as well, and
       cookies issued under the old key are refused.
     - medium
     - A staged-valid bit in the parity of byte 0 of the staged key, set once all four words were written
       since the last commit or ``rst_n`` and cleared by a commit. A commit with it clear changes no key and
       sets status "commit ignored".
     - ``bench run resets`` with a commit held across ``rst_n`` and across ``reg_rst_n``, ``bench run keys``
   * - R17
     - The top's two-entry verdict buffer signals a registered ready that the lane sees one cycle late. When
       the buffer fills, the lane has already sent one more verdict, which is lost.
     - high
     - Two verdict credits, one for each buffer entry, returned on ``vrd_credit`` as entries are emptied.
       ``vrd_credit`` replaces the lane's ``vrd_ready``.
     - ``bench run contention`` with ``vrd<p>_ready`` stalls of every length (no verdict lost or
       reordered), ``bench run mixed``
   * - R18
     - ``rst_n`` cleared the core's acknowledgment while the register port kept its copy. A commit held
       across ``rst_n`` ran twice, and every later transfer took the acknowledgment and data of the one
       before. A ``CONTROL`` write held across ``reg_rst_n`` could run twice and toggle parity bit 0 back.
     - high
     - The core's acknowledgment and read data have no reset. The acknowledgment rises only when a transfer
       runs and falls only with the synchronized request, and ``reg_rst_n`` must be asserted at power-up.
       ``CONTROL`` bit 0 stores the inverted parity bit instead of toggling it.
     - unit testbench of the register port with each reset in every ``clk`` cycle of a transfer,
       ``bench run resets``
   * - R19
     - A mode request left only while no record was bound for its bank, and a newer one replaced a pending
       one. A lane streaming to one bucket never set its stored bit, so the hysteresis never held.
     - medium
     - A four-entry mode queue with one entry for each mode bit, in which the newest decision wins. The
       lane's next lookup of the entry's mode bit carries the operation. An entry goes alone only after 8
       cycles, never in a cycle in which a lookup is sent or one of its bank waits. A request that finds the
       queue full of other bits is dropped and asked again by the bucket's next response.
     - unit testbench of the lane with a stream to one bucket across the thresholds, three buckets back to
       back and five requests against held credits
   * - R20
     - With the eight arbiters (about 20,400 of the top's 36,200 cells) and the capture buffers in the 12 um
       channels, every layout of the top overflowed global routing (510,959 on top-g16) and kept over a
       million violations after detailed routing. With every partition pin disconnected, the channel logic
       alone still overflowed by 60,149.
     - high
     - Each bank's arbiter stands inside the partition that holds the bank and each lane's capture buffer
       inside the lane. The top only wires the crossbars, decodes each request's bank into one valid for
       each partition and keeps the debug lookup's registers.
     - the top's bench runs and the lane's bench at the new interface, global route of the top on the new
       partition (runs table)
   * - R21
     - The arbiter registers its next pick and the picked index from the requests that enter their slots,
       a nine-way round robin and a 36-bit select between the ``bank_req`` pins and its registers. Inside the
       200 ps share only 78 ps remain for them, and lane 7 to bank 1 needs about 965 ps. The capture
       buffer's decode sits the same way behind ``lookup_rsp``.
     - high
     - Each partition registers the requests before its arbiter and the response buses before its
       capture buffer, which adds two cycles to the lookup (9 of 11) and one to the credit (3 of 5). A
       350 ps share was tried first for the requests, and the pick alone took about 390 ps at SS
       (lane-xb2); a 300 ps share for the responses missed by 66 ps (lane-xb3).
     - the partition's sign-off port budgets, flat timing of the top from lane 7 to bank 1, the benches'
       39-cycle verdict latency
   * - R22
     - The arbiter and capture buffer add about 3,200 cells to the partition (35,757 in synthesis, 36,931
       with their input registers). In the 100.224 x 124.74 um die derived before, utilization comes to
       58% against 54%.
     - high
     - The partition and the die outline are derived again from the new synthesis. The outline joins the
       limits only at RTL freeze, which has not been declared.
     - the floorplan of the partition and the CI floorplan check
   * - R23
     - About 1,069 pins on the south edge need 102.6 um at every second M5 track, more than the edge.
     - high
     - The 381 ``bank_req`` pins stand on M4 at the south end of the east edge, which faces a vertical
       channel in every slot
     - the CI floorplan check (edge, layer and order of every pin group); pin access in detailed routing not
       yet run
   * - R24
     - The plan counted about 1,550 tracks at the L's corner. On M4 and M6 there are 1,116 for about 930
       wires (83%), and M2 is shared with the repeaters.
     - medium
     - The count is corrected in the specification. The key and threshold buses stay parallel until a
       global route shows overflow at the corner.
     - global route of the top, overflow at the corner
   * - R25
     - A pick made a cycle ahead that took a slot emptied by a merge in the same cycle would waste a bank
       cycle, or return a second credit for one request and let a second request overwrite the slot.
     - medium
     - The specification states that the next pick is made among the requests still pending after the
       present grant, as the arbiter already does
     - unit testbench of the top's units, arbiter cases "merge" and "second bucket" (the second bucket is
       granted in the next cycle, one credit each)
   * - R26
     - The interface manual said that a transfer run twice across ``reg_rst_n`` changes nothing but
       ``SLOT``. A held write of ``WINDOW``, ``SLOT_PERIOD``, ``EPOCH_PERIOD`` or ``DEBUG_START`` also
       restarts its window, period or lookup.
     - low
     - The interface manual lists them
     - no test of its own yet
   * - R27
     - The four chains of a partition were sized for 6,313 flops, and the partition now has about 6,900.
     - low
     - The chains are stitched by location after global placement from the flops of the netlist, so their
       lengths follow the new synthesis
     - scan shift simulation through every chain
   * - R28
     - The top estimates clock wires on M5, while its non-leaf clock nets route on M6 and M7.
     - low
     - None: the estimate guides only the tree builder, and the clock report and sign-off read the routed
       parasitics
     - the clock report on the routed top
   * - R29
     - With the arbiters inside the partitions, the top's global route still overflowed (top-x3: 20,144
       after ten extra iterations, 11,826 of it horizontal along the channels of columns 0 to 2 and 3,762 at
       the south-west corner). Every requester's 42-wire request reaches all eight partitions and five
       lanes' 72-bit verdicts meet their buffers in the corner.
     - high
     - Requests go in two beats of 21 wires and verdicts in two beats of 36, rebuilt from first-beat
       registers in the partition and in the verdict buffer. The lookup takes 10 cycles of 11 and the
       verdict 41. The south row's verdict pins spread over the west edge up to 45 um below the middle
       channel.
     - the benches at the new interface, global route of the top on the new partition (runs table)
   * - R30
     - The credit round trip is now 6 cycles. A repeater stage on the request or credit wires makes it 7,
       and a halving sweep slot that delays a grant then makes it 8. In a single-destination flood the slots
       fall every fourth cycle, so the seven-cycle spacing meets a slot again within four requests and the
       lane holds at 8 cycles a record for the whole 512-cycle sweep.
     - medium
     - The specification allows a repeater stage only on the response wires. Request and credit wires stay
       single-cycle.
     - flat timing of the top on the request and credit wires; a bench flood across a halving sweep is not
       yet written
   * - R31
     - A mode request keeps the request link for two cycles, so the lookup behind it waits up to two cycles,
       not one, and a later record's lookup or verdict can wait a further cycle for a second beat. The
       documents said one cycle and listed no such contention.
     - medium
     - The specification and the interface manual give two cycles and list the second beats as contention
     - the top's bench runs with mode changes, which accept contention; a lane bench case with a mode request
       and a lookup to different banks ready in one cycle is not yet written
   * - R32
     - Nothing measured shows that the two beats make the top routable. The top-x3 probe with every request
       pin taken out still overflowed by 232,817 with no extra iterations.
     - medium
     - A global route of the top at the new RTL is run before any detailed routing, and the other ways to
       narrow the crossbar stay open.
     - global route of the top at the new RTL (runs table)
   * - R33
     - The request link's free time was argued from one request a record. A record can send a lookup and a
       mode request, and four engines give 5 cycles a record. The interface manual also gave the event
       pulses at 35 cycles, against 38.
     - low
     - The specification counts two requests a record (4 link cycles in 5), and the interface manual gives
       38 cycles
     - the lane's bench with mode requests on every record; the event pulse cycle in the lane's bench
   * - R34
     - After ten extra iterations the top's global route (top-x5) still overflowed horizontally over the
       partitions, in gcells of capacity 1 to 3 on M6. The partition's abstract blocked M6 on every track but
       the reserved quarter, although the partition's own M6 is only its supply pin groups (15% of the
       tracks) and 3,150 um of clock stretches, and the global router halves M6 again above a macro's M5
       obstruction.
     - high
     - The partition's abstract blocks M6 only on its own wires. The top's flow reads the partition without
       its M5 and M6 obstructions, closes M5 over the partition by a capacity adjustment, and lays the M5
       obstruction and the M6 wires down as blockages for the detailed router. The reserved quarter stays
       free in the partition, which the rule report checks.
     - global route of the top with the new abstract (runs table); the top's detailed route and the sign-off
       checks of routing, DRC and the trace of the GDS at the top
   * - R35
     - The top's verdict pins were placed before any cell, each port's pins spread over its whole group of
       the west edge, and the verdict buffers with them: 8,349 of top-x5's vertical overflow after five
       extra iterations lay in the west channel beside the south row, on the buffers' own nets.
     - medium
     - Each verdict port takes a span of its own on the west edge, the ports of the furthest lanes nearest
       the channel that their verdicts arrive by
     - global route of the top (runs table)
   * - R36
     - Review of the lookup link's encoding in which a lookup carries a mode operation and delta code 2
       marks a mode request without a lookup. Cases worked: a lone mode-set of one lane merged with another
       lane's lookup that carries a mode-clear of the same bucket; the debug lookup merged with a carried set; a
       lane's lookup of another bucket with the same bank and row 0 index as a queued entry; a lone request
       with tag 0 while the lane's lookup with tag 0 is in flight to another bank; a lane whose lookups to
       one bank all wait for credit while an entry of that bank is queued. The bank takes the lookup's
       delta and a lone request as delta 0, mode-set wins, only lookups are answered, the carried operation
       writes the bit that the entry names, and the tag 0 of a lone request reaches no response. In the
       last case the entry waits until the lane next looks the bit up or a cycle comes without a waiting
       lookup of its bank, so the stored bit can lag while that lasts; every lookup of the bucket still
       decides against the stored bit and asks again.
     - low
     - No change of the RTL. The specification (Mode requests) and the interface manual (Lookup link)
       state when an entry goes alone and that a lone request can hold a lookup back.
     - top-units bench (lone and carried operations merged, with response masks and credits; the debug
       lookup with a carried set), the lane bench (mode requests alone and carried, none alone while a
       lookup of its bank waits), ``bench run workload`` (every interval 7 cycles while the hot bucket's
       mode bit changes), the arbiter proof (requests that both encodings read alike)
