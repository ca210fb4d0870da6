Balaka-SFM specification
========================

Balaka-SFM is the SYN-flood mitigation engine of an 8x100GbE SmartNIC. For every TCP control record of its
eight ports it decides whether the packet is forwarded to the host stack, answered with a SYN cookie,
accepted as a validated cookie ACK or dropped. The design is built in ASAP7 for a 943 ps clock (1.06 GHz) as
eight copies of one hardened partition, ``sfm_lane`` (instances ``u_lane0`` to ``u_lane7``), and a top,
``balaka_sfm``. It was planned at about 215,000 cells and comes to about 308,800 cells and 32 SRAM macros
in synthesis.

Each lane serves one port. It classifies the record, computes SipHash-2-4 cookies under the current and the
previous key, looks the destination up in a count-min sketch of half-open connections and gives the verdict.
The sketch has four rows of 4,096 saturating 16-bit counters. Lane partition b holds bank b, the buckets
``512*b`` to ``512*b+511`` of every row, and every lane reaches every bank through the top's crossbars. A
bank returns the minimum of the four counters of a bucket, and the lane sets cookie mode for the destination
from that minimum with on and off thresholds.

Ports, registers, the record and verdict formats, classification, the cookie, the destination hash and the
outcome of requests that meet on one resource are given in the interface manual.

Units
-----

.. list-table:: Lane units
   :header-rows: 1

   * - unit
     - function
   * - record input
     - input and decode registers, classification, and the H3 destination hash that gives the bank, the
       four bucket indices and the mode index
   * - SipHash engines
     - ``SIPHASH_ENGINES`` engines (2 to 4, 3 built), loaded in turn, each computing the hash of one
       record under the current and under the previous key
   * - cookie logic
     - MSS index and cookie of a SYN, validation of the cookie carried by an ACK
   * - context queue
     - record fields kept while the hashes and the lookup are in progress
   * - lookup requester
     - request register, one credit for each bank, four tags, hysteresis and the mode request queue
   * - decision
     - action and delta from the class, the validation and cookie mode
   * - verdict queue
     - verdicts in record order, sent to the top over the verdict link
   * - key copies
     - staged, current and previous key with byte parity and valid bits, written over the key bus
   * - statistics
     - records, SYNs, cookies, accepts, drops and IPv6 handshakes, 32-bit wrapping counters
   * - sketch bank
     - four counter rows behind ``sfm_counter_ram``, forwarding registers, sweeps, minimum and mode table
   * - bank arbiter
     - a pending slot for each of the nine requesters of this lane's bank (eight lanes and the debug lookup
       of the register block), merging of requests for one bucket, credit return at grant, and a delay
       line that carries the merged requester mask and tags for the bank's fixed latency
   * - capture buffer
     - four entries indexed by tag, written from the response bus of whichever bank carries this lane's
       mask bit, handed to the lookup requester in tag order

.. list-table:: Top units
   :header-rows: 1

   * - unit
     - function
   * - request crossbar
     - wires from every lane's request register to every partition's pending slots, a decode of the
       request's bank into one valid for each partition, credit wires back, and one register for each
       bank for the debug lookup
   * - response crossbar
     - one broadcast response bus for each bank to every lane and to the register block, and each bank's
       mask bit and tag for each lane
   * - verdict buffers
     - a two-entry buffer for each verdict port at the west edge, with ``vrd<p>_ready`` registered
   * - threshold controller
     - on-threshold from the completion ratio of all lanes over a programmed window
   * - epoch timer
     - starts a halving sweep in every bank once an epoch
   * - slot timer
     - 5-bit time slot of the cookies
   * - key store
     - staged, current and previous key with parity and valid bits, key bus to the lanes, key fault flag
   * - register block
     - four-phase register port in ``reg_clk`` and its crossing into ``clk``
   * - statistics chain
     - one register beside each lane in a chain of ORs to the register block, lanes 7, 6, 4, 2 and 0 in
       one and 5, 3 and 1 in the other, that carries the selected lane's counter
   * - reset and clock entry
     - reset synchronizers and the reset pipeline to the lanes, clock entry at the west edge

Record pipeline
---------------

A lane takes a record at most once every ``ceil(20 / SIPHASH_ENGINES)`` cycles, whatever the record holds.
Every record goes from the input register straight to an engine, and the lane has no other input buffer.
Every record passes the same stages, and its verdict leaves a fixed number of cycles after it was taken
unless its lookup met contention or the verdict port was stalled. Verdicts leave in record order.

.. table:: Record rate

   ====================  ===============  ===================
   ``SIPHASH_ENGINES``   cycles a record  records at 1.06 GHz
   ====================  ===============  ===================
   2                     10               106 Mpps
   3                     7                151.5 Mpps
   4                     5                212 Mpps
   ====================  ===============  ===================

The stages follow in this order.

#. The input register takes the record and classifies it, computes the destination hash, the
   acknowledgment and sequence numbers minus 1 and the MSS index. A decode register follows, because the
   fanout of the input register to 11 destinations left only 39 ps in a single cycle.
#. The record is loaded into the next engine in turn. The engine computes the hash under the previous key
   and the hash under the current key, interleaved half-round by half-round through a two-stage datapath
   with one 64-bit addition, rotation and XOR in each stage. The previous-key hash is loaded one cycle
   ahead, both with the keys as they stood at the first load, and each is ready 20 cycles after its own
   load. The 17-byte message takes three compression blocks and ten SipRounds. A SYN hashes its own
   message, and every other record the ACK form, with the sequence number minus 1 and the slot and index of
   the acknowledgment number minus 1. IPv6 records pass through an engine as well, and only the hashes of
   SYNs and pure ACKs are used.
#. Validation compares the cookie of a pure ACK with both hashes and checks its slot. The result fixes the
   delta.
#. The lookup request leaves the request register with the delta, and the minimum and the stored mode bit
   come back (see Sketch lookup).
#. The decision evaluates the hysteresis ``stored ? min >= off : min >= on`` and gives the action. When the
   result differs from the stored bit, a mode-set or mode-clear request is queued for the bank (see Mode
   requests).
#. The verdict enters the verdict queue and is sent to the top's verdict buffer.

An IPv6 record makes no lookup. It becomes ready in the cycle in which a lookup's minimum would be back, so
every class has the same latency. With three engines and no contention the stages take the cycles below,
counted from a transfer at the lane's pins in cycle T.

.. table:: Record stages

   =====  ================================================================================================
   cycle  register or event
   =====  ================================================================================================
   T      transfer at the pins
   T+1    input register: classification, H3 hash, acknowledgment and sequence numbers minus 1, MSS index
   T+2    decode register, context entry written, engine loads the previous-key hash
   T+3    engine loads the current-key hash
   T+23   previous-key digest
   T+24   current-key digest, cookie check, delta written into the context entry
   T+26   ``lookup_req_valid`` at the pins with the request's first beat (lookup cycle 0)
   T+36   lane response register (lookup cycle 10), IPv6 records ready
   T+37   decision, verdict queued
   T+38   event pulses, statistics counters updated at the end of the cycle
   T+39   ``vrd_valid`` at the pins with the verdict's first beat
   =====  ================================================================================================

The verdict's second beat follows in the next cycle, and the top's verdict buffer takes the whole verdict then
and holds it at its port one cycle later, so the verdict is at the top's port 41 cycles after the record's
transfer there.

The context queue holds 8 records and the verdict queue 4. A record is issued only while the records in
flight and the queued verdicts number fewer than 4, so a lookup response never waits for room. Statistics
count a record at its decision, not when it is taken.

The lane sends a verdict only while it holds one of its two verdict credits. The top returns a credit on
``vrd_credit`` each time an entry of its buffer is emptied. At one verdict every 7 cycles the two credits
sustain the rate as long as the credit round trip, from sending a verdict to using its returned credit, is
at most 14 cycles. When the verdict queue is full, ``rec<p>_ready`` stays low.

Sketch lookup
-------------

A lookup is counted from the lane's request register, cycle 0, to the lane's response register, where the
minimum is back in the lane. Without contention it must take at most 11 cycles. The stages below bring the
minimum back in cycle 10 and leave 1 cycle for a repeater stage that placement may show is needed on the
response wires. The request and credit wires take no repeater stage, because the credit round trip is then
6 cycles and a sweep slot that delays a grant makes it 7, the whole record interval. The request crosses the top in two beats of 21 wires (section Partition budgets), which costs the
cycle 2.

.. table:: Lookup budget

   =====  ====================================================================  ======================
   cycle  register holding the request or its response                          place
   =====  ====================================================================  ======================
   0      lane request register, first beat                                     lane, partition output
   1      beat register of the bank's partition (first beat), lane request      partition input
          register (second beat)
   2      first-beat and beat registers of the bank's partition, whole request  partition input
   3      pending slot, arbitration and merge for the bank                      bank's partition
   4      bank request register, macro read address                             bank
   5      macro read data (218 ps clock to output), forwarding, saturating add  bank
   6      update register, minimum of the four rows                             bank
   7      bank response register                                                bank, partition output
   8      response bus registers of every bank                                  lane, partition input
   9      capture buffer                                                        lane
   10     lane response register                                                lane
   =====  ====================================================================  ======================

A lane holds one credit for each bank, spends it on every request to that bank (a lookup or a mode request)
and gets it back when the request is granted. Without repeater stages the credit for a grant in cycle 3 is
at the lane's pin in cycle 4. All four tags may be outstanding on one bank, and in a single-destination
flood the credit round trip, not the lookup latency, sets how often a lane can send to the hot bank. The
round trip, from one request in the request register to the next request to the same bank, must therefore
stay within 7 cycles. Every repeater stage on the request or credit wires lengthens the round trip by one
cycle, and every stage on the request or response wires lengthens the lookup by one cycle. Both bounds must
hold together.

In a single-destination flood every lane asks for the same bucket. The arbiter picks one pending request
each cycle and merges every pending request for its bucket. Each request is then granted in the cycle it
enters its slot, and no update is lost. The merged delta of eight lanes and the debug lookup lies in -8 to
+8. With four engines a lane could take a record every 5 cycles, and in such a flood its rate is then set by
the credit round trip. A halving sweep slot delays a grant by one cycle.

The arbiter computes its pick a cycle ahead and registers it together with the picked slot's index, taken
from the request that enters the slot in that cycle where there is one. It compares each of its nine
pending slots with that registered index, so only the compare and the delta sum lie between its flops and
the bank's request register, which the merged delta and mode operations reach in cycle 4.
The next pick is made among the requests still pending after the present grant and those entering their
slots, so a slot emptied by a merge is never picked. The rules of the pick are given in the interface
manual (section Lookup link).

Eight lanes that keep asking for eight different buckets of one bank need eight bank cycles for every seven.
They wait for their credits and slow to one record every 8 cycles while that lasts.

Mode requests
~~~~~~~~~~~~~

A mode request waits in a four-entry queue of the lookup requester, one entry for each mode bit, found by
bank and row 0 index. A new request for a bit already queued overwrites its entry, so the newest decision
wins (interface manual, section Requests on one resource). A request that finds all four entries holding
other bits is dropped, and the bucket's next response asks again.

The lane's next lookup of a queued bit carries the operation, and the entry leaves with it. A decision
follows its record's lookup by more than a record interval, so in a flood on one bucket the lookup of a
later record always comes first, and the mode bit costs no credit and no cycle of the link. An entry that
has waited 8 cycles without such a lookup is sent alone, the lowest entry first, in a cycle in which its
bank's credit is held, the link carries no second beat, no lookup is sent and no lookup of its bank waits.
It carries all four row indices, the delta code for no lookup and tag 0, and spends the bank's credit
like a lookup.

A lookup held back by a mode request sent alone waits up to two cycles for the request register, while the
mode request's two beats go out, or up to one credit round trip when both go to one bank, and this counts
as contention. Traffic that changes no mode bit, or changes only the bits of the buckets that it looks up
at the full rate, keeps the fixed latency. With four engines the context queue has less than one record of slack, so a
mode request sent alone can stretch one record interval.

Sketch bank
-----------

Each row of the bank is one ``fakeregfile_128x64`` (1R1W, 128 words of four 16-bit counters) behind
``sfm_counter_ram``. Bits 8:2 of a bucket index select the word and bits 1:0 the counter in it. The bank
takes at most one merged request a cycle and never stalls. Each row reads its word, adds the merged delta to
the addressed counter with saturation at 0 and 65535, and writes the whole word back. The four updated
counters of the bucket are reduced to their minimum on the way to the response register.

The result of a request reaches three forwarding registers in turn, each holding a word and its address for
each row.

.. table:: Forwarding registers

   ========  ===================================================================================
   register  content, for a request in the bank request register in cycle n
   ========  ===================================================================================
   update    the new word, in cycle n+2
   write     the same word in cycle n+3, written by the macro on the edge that ends that cycle
   written   the same word in cycle n+4, kept after the macro has written it
   ========  ===================================================================================

A request reads from the newest source that holds its word address, in the order update, write, written,
macro. Forwarding matches whole words, and requests to different counters of one word see each other's
results. The source of the older value depends on how many cycles separate two requests to one word.

.. table:: Forwarding distance

   =========  ===========================================================================
   distance   older result taken from
   =========  ===========================================================================
   1          update register
   2          write register, because the macro read precedes the write
   3          written register, because the macro read falls on the edge that writes the older word
   4 or more  macro
   =========  ===========================================================================

The macro's read of a word on the edge that writes it is undefined. The model of ``fakeregfile_128x64`` used
in simulation returns the old word XOR ``64'h5a5aa5a53c3cc3c3`` in that case, so a missing forward fails the
testbench. The model starts from fixed pseudo-random contents, so a missing clear shows as well.

A counter updated in consecutive cycles goes through one forwarded value and one saturating add in a single
cycle. This loop from the update register back into itself cannot be pipelined without breaking distance 1.
To keep it short, the add covers only the low five bits, and its carry selects the upper bits unchanged or
stepped by +1 or -1, both computed in parallel. A request with delta 0 is a full read-modify-write that
writes the forwarded word back unchanged.

The mode table holds 512 flops indexed by the mode index (row 0's bucket index) behind one
``sfm_clock_gate``. Every request reads it in the bank request register, and a mode-set or mode-clear
writes it there. A mode request without a lookup changes no counter. Reset writes 0 into the table through its write decode.
The datapath flops have no reset, and the control bits and the response register have one.

Sweeps
~~~~~~

A sweep uses a slot of the same pipeline and updates one whole word in every row, and its writes are
forwarded like those of a request. The bank reserves the slot one cycle ahead on ``bank_sweep``, and the
arbiter beside it leaves that slot empty.

After ``rst_n`` each bank clears its 128 words in ascending order in 128 slots in a row and then raises
``bank_ready``. A clear slot writes 0 without reading the macro. No record is taken until every bank is
ready. A halving sweep starts on ``cfg_halve_start`` and halves every counter of one word, rounding down, in
one slot of every four cycles, so the bank keeps three cycles in four for requests. The cycles and the starts
that are ignored are given in the interface manual (section Bank pipeline).

Controllers and key store
-------------------------

Threshold controller
~~~~~~~~~~~~~~~~~~~~

The controller counts the cookies issued and the completions of all lanes over ``WINDOW`` cycles and keeps
the balance ``256 * completions - RATIO * cookies`` exactly, in 45 bits. At the end of each window it lowers
its level when at least one cookie was issued and the balance is negative. Otherwise it raises the level, so
a window without cookies or with the ratio exactly met raises it. The level becomes
max(level - ``ON_STEP``, ``ON_FLOOR``) when lowered and min(level + ``ON_STEP``, ``ON_BASE``) when raised,
also from a level outside that range. While ``WINDOW`` is 0 the level equals ``ON_BASE``. A
write of ``WINDOW`` starts a new window in the next cycle, which counts only its own events. A
new ``RATIO`` weights the cookies counted from the second cycle after its write, because the product is
registered a cycle ahead of the balance.

The on-threshold in use is the larger of the level and ``OFF_THRESHOLD + 1``, at most 65535. It is formed in
every cycle, so a write of ``OFF_THRESHOLD`` reaches ``ON_THRESHOLD`` and the lanes 2 cycles after it runs.
It reaches ``ON_THRESHOLD`` and the lanes 3 cycles after the window ends. The counts of the last complete
window can be read in ``WINDOW_COOKIES`` and ``WINDOW_COMPLETIONS``, which saturate at 2^32-1.

Epoch and slot timers
~~~~~~~~~~~~~~~~~~~~~

The epoch timer raises ``cfg_halve_start`` in every bank each ``EPOCH_PERIOD`` cycles. A period shorter than
a sweep loses the starts that the bank ignores (interface manual, section Bank pipeline). The slot timer
advances ``SLOT`` modulo 32 each ``SLOT_PERIOD`` cycles, and a write to ``SLOT`` restarts the period. A cookie
is valid in its own slot and the next, so it is accepted for at least one and at most two slot periods after
it was issued. A period of 0 stops either timer, and a written period starts a full period in the next cycle.
Each timer and the threshold controller counts the cycles left and registers the last one a cycle ahead, so
that no 32-bit comparison stands in front of its registers.

Key store
~~~~~~~~~

The key store holds the staged, current and previous key with one parity bit a byte and the three valid bits
of the interface manual (section Key store). A write to ``KEY_STAGE<i>`` writes word i in the store and
sends it with its parity over the key bus to the staged copy of every lane. A commit moves the keys in the
store and, one cycle later, in every lane. An engine takes its key copies when it loads a record.

Reset leaves every key at the reset value with its valid bit clear. No cookie is issued, accepted or dropped
until software commits a key. A key whose valid bit is clear never validates a cookie.

Key faults
~~~~~~~~~~

Parity is checked every cycle in the store and in every lane's copies, and once more at each engine load. An
error in a lane sets that lane's ``key_fault``, and an error anywhere sets the top's sticky key fault flag,
which reaches every lane on ``cfg_cookie_inhibit`` and raises ``csr_irq``. The faulty lane stops cookies at
once and the others when the flag reaches them.

The handling follows J. Francq, *Conception et sécurisation d'unités arithmétiques hautes performances pour
courbes elliptiques*, thesis, Université Montpellier II, 2009. As section 4.2.2.3 advises, the engine is
inhibited rather than stopped, because a stop is itself an observable response to the fault. The engines go
on computing both hashes, every record leaves at its usual cycle, and cookies are disabled. A SYN is then
forwarded, and a pure ACK is forwarded with delta 0. Section 4.3.2.1 shows that a single check can be
defeated by a second fault, so the keys are checked at every use rather than once.

``CONTROL`` bit 0 stores parity bit 0 of the current key in the store inverted from its correct value, and
bit 1 inverts parity bit 0 of the next ``KEY_STAGE`` word on the key bus only. Both detection paths can be
tested this way. Bit 0 stores the wrong value rather than toggling the bit, because a write held across
``reg_rst_n`` can run twice and a toggle would then undo itself.

Register block
~~~~~~~~~~~~~~

Every ``csr`` input is registered in ``reg_clk`` flops, and every ``csr`` output leaves from a ``reg_clk``
flop. The registered request level crosses into ``clk`` through ``sfm_sync``. Direction, address and write
data are held by the protocol while the request is high and cross as qualified data. ``reg_rst_n`` clears
the request flop alone and holds the others, because the core can still see the request for two ``clk``
edges after the port's reset and must then sample a steady command. The
core's acknowledgment level crosses back through ``sfm_sync``. The read data is captured into a ``reg_clk``
register when the acknowledgment arrives, and ``csr_ack`` rises one cycle later. The interrupt crosses the
same way. The register map is in the interface manual (section Registers).

The crossing paths are bounded at 943 ps in both directions without clock latency, and they have no hold
check. The bound holds because address and data stay until the request or acknowledgment that qualifies
them has passed both synchronizer stages, at least one period of the capturing clock after the first stage
samples it.

The core's acknowledgment and read data have no reset. The acknowledgment rises only when a transfer runs
and falls only when the synchronized request falls, and the read data loads only when a transfer runs. A
reset of ``rst_n`` can therefore neither answer a held transfer twice nor leave the port holding an
acknowledgment that the core has lost.

A debug lookup is a request of the ninth requester, with delta 0, to the bank named in ``DEBUG_START``. It
is merged like a lane request and returns the minimum after the merged update in ``DEBUG_RESULT``.

Floorplan
---------

The outline is an L in a 2:1 box whose north-east corner, 40% of the width by 50% of the height, is held by
the packet buffer. The box is a grid of five columns and two rows of partition slots separated by channels.
The packet buffer takes the two north-eastern slots.

.. table:: Slots

   =====  ========  ========  ========  =============  =============
   row    column 0  column 1  column 2  column 3       column 4
   =====  ========  ========  ========  =============  =============
   north  lane 1    lane 3    lane 5    packet buffer  packet buffer
   south  lane 0    lane 2    lane 4    lane 6         lane 7
   =====  ========  ========  ========  =============  =============

The record pins stand on the south edge in port order. Ports 2c and 2c+1 are under column c for c = 0 to 2,
port 6 is under column 3 and port 7 under column 4. The records of lanes 1, 3 and 5 cross the south
partition on M7. Verdicts, the clock and the register port are on the west edge.

Sizes
~~~~~

The partition is sized from its synthesis, with every flop counted as the scan flop it becomes and every
padded cell with its padding. The first estimate and the first synthesis, before the arbiter and the capture
buffer moved into the partition, are shown beside it.

.. list-table:: Partition and box
   :header-rows: 1

   * - quantity
     - derivation
     - first estimate
     - first synthesis
     - present synthesis (lane-xb5)
   * - cells
     - estimate: 6,000 flops at 0.39 um2 and 19,000 gates at 0.09 um2, rounded up
     - 4,500 um2
     - 5,362.8 um2
     - 6,156.1 um2
   * - macros
     - 4 of 8.36 x 33.6 um
     - 1,124 um2
     - 1,123.6 um2
     - 1,123.6 um2
   * - partition area
     - (cells + macros) / 0.54
     - 10,415 um2
     - 12,012 um2
     - 13,481 um2
   * - partition shape
     - 5w + 6c = 2(2h + 3c), so h = 1.25w for any channel width c
     - h / w = 1.25
     - h / w = 1.25
     - h / w = 1.245
   * - partition core
     - w = sqrt(area / 1.25), on the site and row grid
     - 91 x 114 um
     - 98.06 x 122.58 um
     - 104.11 x 129.6 um
   * - partition die
     - core and 1.08 um on each side
     -
     - 100.22 x 124.74 um
     - 106.272 x 131.76 um
   * - box
     - five columns and two rows of partitions with channels of at most 12 um
     - 527 x 264 um
     - 568.5 x 284.0 um, 2.002:1
     - 598.8 x 298.6 um, 2.005:1
   * - channels
     - slot pitch rounded down to the top's grid
     - 12 um
     - 10.94 to 11.97 um
     - 11.23 to 11.97 um

Utilization counts the macros with the cells. The 2:1 ratio of the box fixes the partition's shape, because
the five columns and six vertical channels must be twice as long as the two rows and three horizontal
channels. The inner corner of the L falls at about (359, 149) um from the south-west corner, inside the
channel between columns 2 and 3 and inside the middle channel. Placed before the change, the partition's
cells took 51.8% of the core, or 54.2% with the padding.

Die outline
~~~~~~~~~~~

The outline is derived from the partition's die, 106.272 x 131.76 um at 54% utilization with padding (run
lane-xb5), and from channels of at most 12 um. A lane's x origin lies on the top's 0.864 um grid (M5 tracks
and sites), and the row pitch is a whole number of the lane's 2.56 um supply period, so one set of M8 straps
serves the supply pins of both rows. The outline joins the limits at RTL freeze. An earlier derivation from
a 100.224 x 124.74 um partition, before its arbiter and capture buffer moved in, gave 568.512 x 284.04 um.

.. list-table:: Die outline
   :header-rows: 1

   * - quantity
     - derivation
     - value
   * - column pitch
     - 106.272 + 12, rounded down to 0.864
     - 117.504 um
   * - row pitch
     - 131.76 + 12, rounded down to 2.56
     - 143.36 um
   * - west and east channels
     - 12, rounded down to 0.864 and to the M6 pitch (0.064)
     - 11.232 um
   * - south channel
     - 12, rounded down to the row height and the M6 pitch
     - 11.968 um
   * - width
     - 2 x 11.232 + 4 x 117.504 + 106.272
     - 598.752 um
   * - height
     - 2 x 11.968 + 143.36 + 131.76, rounded down to two rows
     - 298.62 um
   * - bounding box
     - (0, 0) to (598.752, 298.62)
     - 2.0051:1
   * - packet buffer
     - the north-east corner from (359.262, 149.31) to (598.752, 298.62), on the site and row grid
     - 40% of the width, 50% of the height

The channels between the columns come to 11.232 um, the middle channel to 11.6 um and the north channel
along the leg to 11.532 um.

Channels
~~~~~~~~

The top's logic lives in channels of at most 12 um: three horizontal channels (south, middle, and north
along the leg) and six vertical channels (one on the west edge, four between columns and one on the east
edge). All partitions stand unflipped with every signal pin and the clock pin on their south edge, so the
south row faces the south channel and the north row faces the middle channel. Verdicts run west in the
channel that their lane faces.

Each bank's arbiter stands inside the partition that holds the bank, and each lane's capture buffer inside
the lane, so the channels hold no crossbar logic: only the decode of each request's bank, the debug
lookup's registers, the statistics chain and the repeaters that the flow adds. Every request bus and every
response bus reaches every partition. The crossbar wires therefore run along the south and middle channels
and over the partitions on the reserved M6 tracks. Below the packet buffer about 670 wires cross the L's
corner: the requests of lanes 0 to 5 and of the debug lookup to banks 6 and 7 and those of lanes 6 and 7 to
the other banks (about 210 in two beats), the responses, masks, tags and credits between the two sides
(about 240), the verdicts of lanes 6 and 7 (74 in two beats) and the key, configuration, statistics and scan
wires. On M4 and M6 they
have 436 tracks in the south channel, 514 reserved M6 tracks over lane 6 and 203 in the 5.6 um of the middle
channel below the packet buffer, 1,153 in all, and M2 in the channels besides, which the repeaters share. The register block, the verdict buffers and the clock entry sit at
the west edge.

Inside a partition the four macros stand in one line along the north edge of the core, in pairs turned MY
and R0 so that their pin edges face a 14.04 um channel. That channel holds the padded flops that drive the
macros, their hold buffers and the first forwarding stage. The macro halo is 1.08 um in x and 0.54 um in y.
The requests of the nine requesters (``bank_req``, 198 pins) are on M4 at the south end of the east edge,
which faces a vertical channel in every slot. Every other pin of the partition is on M5 on the south edge,
in the groups rec, vrd, stat, event, key, cfg, clock, bank, lookup and scan from west to east. Pins stand on
every second track. A partition's origin in the top lies on the top's 0.864 um
grid in x, so that its M5 pins line up with the top's tracks.

Routing rules
~~~~~~~~~~~~~

Partitions route M1 to M6 and leave every fourth M6 track free for the top's crossbars. The top routes M1 to
M7 and leaves every fifth M7 track free over its whole outline. M8 and M9 carry the top's power grid.
Non-leaf clock nets use M5 and M6 in partitions and M6 and M7 at the top. Below those layers only pin
access is allowed: a stretch of such a net under its clock layers must touch exactly one pin of the net
and reach no more than 0.3 um beyond that pin in either axis, which holds a via stack with a step of a
track or two on each layer. A stretch that joins two pins, or that meets none, is a violation. Every cell with five or more
signal pins, scan flops included, has one free site on each side, where only filler or tap cells may stand,
through clock insertion, repair and ECO. The rule report on the final databases must show zero violations of
each rule.

The partition's abstract blocks M6 only where the partition has wires: its supply pins and the stretches
of its clock nets (750 lines, 3,150 um in lane-xb7). The top may therefore route on the reserved quarter of
M6 and on the tracks that the partition leaves free over it (design review R34). A change of the partition
that adds M6 wires needs a new abstract and a new route of the top.

The flow sets the padding with ``set_placement_padding`` before every stage that legalizes. The reserved M6
tracks of the partition and M7 tracks of the top are left out of the track grid, the supply wires are placed
clear of them, and the rule report checks every shape against a keep-out around each reserved track. Every
session sets ``set_routing_layers -clock`` (M5-M6 in the partition, M6-M7 at the top) and
``set_wire_rc -clock -layer M5``.

Clocks and power
----------------

``clk`` enters on the west edge and runs as a trunk along the middle channel on M6 and M7, with branches to
the clock pin of each partition, balanced for the identical partition trees. ``reg_clk`` drives only the
register block.

.. table:: Timing targets

   =============  =============================================================================
   item           target
   =============  =============================================================================
   ``clk``        943 ps, setup uncertainty 30 ps, hold uncertainty 8 ps
   ``reg_clk``    4 ns, asynchronous to ``clk``, uncertainty 120 ps
   shift mode     both clocks at 5 ns, ``scan_en`` high
   corners        setup at SS, 0.63 V, 100 C with OCV, hold also at FF
   ``rec`` ports  380 ps input and output delay
   ``vrd`` ports  470 ps input and output delay
   ``csr`` ports  1.8 ns input and output delay
   clock tree     insertion at most 600 ps, skew at most 80 ps in a partition and 100 ps across
   cell mix       SLVT at most 28% of cells, LVT free
   macros         typical view only, derated 10% at every corner
   =============  =============================================================================

The verdict ports are registered in the top at the west edge, because lane 7's verdict crosses about 440 um
and cannot meet the 470 ps output delay straight from the partition.

Partition budgets
~~~~~~~~~~~~~~~~~

Every lane port has 200 ps inside the lane: an SDFHx1 clock to output of 49 ps or setup of 27 ps, two BUFx4
at 65 ps together, the wire and 30 ps of uncertainty. The top has the other 743 ps, from its register to the
lane's pin or from the pin to its register. Its own clock to output and setup take about 76 ps, which
leaves 667 ps (71% of the period) for the top's wire and logic. The ``rec`` ports pass straight from the
lane to die pins, and the 380 ps outside leave 363 ps for the wire in the top. ``scan_in`` and ``scan_out``
split the cycle evenly, in shift mode only. ``scan_en`` and ``test_mode`` have delay 0 because they are
static within a mode. Every other input has a minimum delay of 50 ps. It comes from one of the top's
registers, whose SDFHx1 takes 27 ps from clock to output at FF with the early derate, and the top adds the
rest as hold buffers on its side of the pin. A hold buffer costs about three times its FF delay at SS, and
in the lane it would come out of the 200 ps share, while most of the top's paths to a lane leave room for
it. The lane's timing views give each input's hold requirement. Outputs and the chain ports have a minimum
delay of 0.

The crossbar joins a register of one partition to a register of another in one cycle, so both ends take
their lane's share and the top's wire keeps 543 ps. Each partition registers the requests before its
arbiter, whose pick among the requests entering their slots took about 390 ps of logic at SS behind the
pins (run lane-xb2). It registers the response buses before its capture buffer, whose decode of mask and
tag into the enables of its entries' clock gates missed setup by 66 ps inside a 300 ps share (lane-xb3).
These input registers take no clock gate, because a gate's enable from the pins missed setup by 163 ps
(lane-xb3). Lane 7 to bank 1 is the longest crossbar path, about 620 um of wire in the top, which takes
about 300 ps when repeated, at the 213 ps for 440 um that review item R10 estimates.

Requests and verdicts cross the top in two beats. With one beat, the top's global route of runs top-x3 and
top-x4 overflowed along the channels of columns 0 to 2, where every request bus and the verdicts of the
lanes further east run side by side, and at the south-west corner, where five lanes' verdicts meet their
buffers. A lane sends a request (42 bits) as 21 wires in two cycles and a verdict (72 bits) as 36 wires in
two cycles. It sends at most two requests for each record (a lookup and a mode request) and one verdict,
so the request link is busy for at most 4 of the 5 or more cycles of a record, with up to four engines. The partition rebuilds the request from a beat
register and a first-beat register, both loaded every cycle without a clock gate, and the top rebuilds the
verdict from one first-beat register in each verdict buffer. This takes the request crossbar from 372 data wires (8 x 42 and 36 for
the debug lookup) to 9 x 21 and the verdict wires from 8 x 72 to 8 x 36, and costs one cycle of the lookup (10 of
11) and two of the verdict (41 at the top's port).

Power grid
~~~~~~~~~~

Between reserved tracks the kit allows only minimum-width (32 nm) wires on M6 and M7. A wider strap with its
spacing needs more than the 224 nm (M6) or 288 nm (M7) left between reserved tracks. A partition's supply
pins are therefore groups of 32 nm M6 wires on the three tracks between reserved ones, tied by wide M5
straps. The top's M8 straps run over those groups and reach them through stacked V7 and V6 vias on
minimum-width M7, and the top has no M7 straps.

The VDD and VSS groups each repeat every 2.56 um (40 tracks, a whole number of reserved periods), 1.28 um
apart. The M5 straps are 0.216 um wide every 2.7 um, and the V5 vias of neighbouring wires are staggered by
60 nm to keep the 34 nm cut spacing. M6 is then 25% reserved, 15% supply and 60% free for signals.

The static drop limit of 2% per rail, at 2.0 mW per macro, is shared between the levels because their drops
add. The partition takes 0.5% (3.2 mV at 0.63 V) and the top 1.5% (9.5 mV). An early drop analysis of both
grids checks the split. The placed partition shows 0.336% (2.35 mV), an estimate because the macros have a
typical view only.

Resets
------

``rst_n`` and ``reg_rst_n`` are active low and asynchronous at the ports. Each is synchronized in its own
domain by a two-stage ``sfm_sync``. ``rst_n`` then passes two pipeline registers, one copy for the verdict
buffers at the west edge, one for the register block, one for the key store, the threshold controller and
the timers, and one beside each lane, all of the same depth. Each copy is an instance of
``sfm_reset_stage``, because synthesis would merge equal registers of one module into a single copy whose
net then spans the die. Each lane registers its ``rst_n`` once
more, so the top leaves reset one cycle before the lanes. Every flop has a synchronous reset or none,
because the ASAP7 scan flops have no asynchronous reset. ``sfm_clock_gate`` opens while its domain's reset
is asserted, so gated flops take their reset too. The reset paths are bounded at 943 ps for ``rst_n`` and
4,000 ps for ``reg_rst_n``, with no hold check. No port accepts a transfer while the logic behind it is in
reset, and the interface manual (section Resets) gives the cycles seen at the ports.

A reset of ``rst_n`` alone clears the core and the lanes, the keys and their valid bits, the thresholds, the
timers, the crossbars and credits, the verdict buffers and the statistics. Records in flight get no verdict.
The ``rec_ready`` register of each lane is cleared by the lane's ``rst_n`` pin itself, a cycle ahead of the
lane's reset register, so that it is never high while the rest of the lane is in reset. ``STATUS`` reports
that the keys were cleared and ``csr_irq`` rises. The macros are not reset, and the clear sweep of 128
cycles follows the reset in every bank, with ``rec<p>_ready`` low until all banks are ready. The register
port keeps its state, and the core keeps its acknowledgment and read data (section Register block), so every
transfer runs exactly once.

A reset of ``reg_rst_n`` alone clears the port's request and output registers (interface manual, section
Resets), and the
core drops its acknowledgment when it sees the request fall. A transfer still held by the host can run
twice. A second run writes the same value again, and a second commit is ignored because the staged key is
no longer valid. The core's acknowledgment has no reset, so it becomes known only through the request and
``reg_rst_n`` must be asserted at power-up.

Minimum lengths
~~~~~~~~~~~~~~~

A reset must last until everything it clears, in either domain, has reached its reset state. A level that
crosses a two-stage ``sfm_sync`` is acted on by the register behind it within three cycles of the receiving
clock: up to one to the first sampling edge, one for the second stage and one for that register.

``rst_n`` waits for no handshake, because the core's acknowledgment is not reset. Its longest path is the
reset pipeline to the lanes. The register port must stay in reset until the core has seen the request fall
and the port has seen the acknowledgment fall. Otherwise the port, leaving reset with the request still
held, would take the old acknowledgment as the answer.

.. list-table:: Reset lengths
   :header-rows: 1

   * - reset
     - path
     - cycles
     - time
   * - ``rst_n``
     - lanes, from the first sampling edge through both synchronizer stages, both pipeline registers and
       the lane's reset register to its flops
     - 6 of ``clk``
     - 5.7 ns
   * - ``reg_rst_n``
     - ``reg_rst_n`` synchronizer and the port's request register
     - 3 of ``reg_clk``
     - 12.0 ns
   * -
     - request low through the core's synchronizer and the core's acknowledgment register
     - 3 of ``clk``
     - 2.8 ns
   * -
     - acknowledgment low through the port's synchronizer
     - 3 of ``reg_clk``
     - 12.0 ns
   * -
     - total
     - 6.7 of ``reg_clk``
     - 26.8 ns

The clock gates add no cycle, because a gate opens on the reset itself in the half cycle before the edge on
which its flops take it.

``rst_n`` must be held low for at least 16 cycles of ``clk``, which leaves 10 cycles in hand. ``reg_rst_n``
must be held low for the length that the interface manual gives (section Resets), which leaves a cycle of
each clock in hand. After a reset of that length, from any start state, no control output and no flop that
has a reset is unknown. The clear sweep is not part of the reset length. It starts when the reset ends in each
bank and blocks records for 128 cycles.

Scan and test
-------------

The design is full scan, with every chain inside one clock domain. Each partition has four ``clk`` chains of
1,578 or 1,579 flops, and the top has three ``clk`` chains and one ``reg_clk`` chain, 36 chains in all,
numbered as in the interface manual (section Top-level ports). In shift mode both clocks run at 5 ns with
``scan_en`` high, and ``scan_en`` drives the test enable of every clock gate so that every gated flop
shifts. The resets in test mode are given in the interface manual (section Resets). The lanes do not use
``test_mode``. The macros are not in the chains.

Size
----

The first estimates were made before the written register, the verdict credits and the host-completion
class were added. The first synthesis, in ASAP7 LVT and SLVT cells at SS, sets ``SIPHASH_ENGINES`` to 3.
Four engines add about 3,800 cells to every lane and bring the design to about 331,000 cells, further from
the planned 215,000. Two engines give 10 cycles a record and miss the 7-cycle rate, and 2 is never chosen
for size. The lane was synthesized before the mode request queue was added, which adds about 770 cells.

.. list-table:: Size in cells
   :header-rows: 1

   * - unit
     - first estimate
     - first synthesis
   * - SipHash engines
     - 3 of 3,600, 10,800
     - 4,118, 4,010 and 4,177
   * - record input, classification, H3 hash
     - 2,500
     - 1,469
   * - key copies with parity
     - 1,000
     - 1,726
   * - context queue, verdict queue, cookie check, decision
     - 3,500
     - 4,126, 892, 178 and 233
   * - lookup requests, credits, tags, hysteresis
     - 1,500
     - 1,133
   * - statistics
     - 1,200
     - 1,269
   * - bank (four rows, mode table, sweeps)
     - 4,700
     - 8,966 (about 1,200 a row, mode table 3,462, sweep 100)
   * - ``sfm_lane``
     - about 25,000
     - 32,561 (6,313 flops, 49 clock gates, 5,710 um2 with the macros); 36,931 with the arbiter, the
       capture buffer and their input registers (lane-xb5); 37,190 with the two-beat links (lane-xb7)
   * - arbiters with delay lines, capture buffers
     - 8,000
     - 8 of 3,349 (516 flops each), 8 of 588; now in each lane, 2,588 and 576 (lane-xb2)
   * - verdict buffers
     - 2,000
     - 8 of 324
   * - controllers, key store, register block
     - 5,000
     - threshold controller 2,737, key store 1,459, register core 1,441, slot timer 535, epoch timer 496,
       register port 182
   * - ``balaka_sfm`` own logic
     - about 15,000
     - 39,930 (7,093 flops, 140 clock gates, 6,519 um2); 10,660 without the arbiters and capture buffers
       (top-x1); 11,308 with the two-beat links (top-x5)
   * - design
     - about 215,000 and 32 macros
     - about 8 x 32,600 + 39,900 = 300,700 and 32 macros; 8 x 36,931 + 10,660 = 306,108 (lane-xb5, top-x3);
       8 x 37,190 + 11,308 = 308,828 (lane-xb7, top-x5)

Most of the excess is in the bank's mode table, 512 flops with their write decode and read multiplexer, and
in the arbiters. The first arbiters compared all 36 pairs of their pending slots side by side, at 3,376
cells each. Each slot is now compared with the picked index instead, which merges exactly the same requests
and took 1,850 cells. The picked index is registered as well, which shortens the grant cycle by the index
multiplexer and costs 887 cells more, so an arbiter takes 2,737 cells, the top's own logic 36,198 cells
(synthesis of run top-g16) and the design about 8 x 32,557 + 36,198 = 296,700 cells.

Hazards
-------

* The crossbar buses turn the L's corner from lanes 6 and 7 to the banks of the leg on the same thinned M6
  and M7 tracks as the clock trunk.
* The forwarded counter update is a one-cycle loop from the update register through the four-way forwarding
  select and a 16-bit saturating add back into it, in a cycle that starts with the macro's read data. It
  must close at 943 ps with the macro derated. At synthesis it arrives at 724 ps against 890 ps at SS,
  without wires.
* A repeater stage added after placement counts against both the lookup budget and the credit round trip.
* A mode request sent without a lookup takes the request register and the bank's credit, so a later lookup
  to that bank can wait up to one credit round trip.
* The top leaves ``rst_n`` one cycle before the lanes. Nothing it sends a lane, in particular a key word
  written in the first cycles after the reset, may arrive while the lane is still in reset.
* Padded scan flops crowd the macro edges in each bank.
* The bank's update order is a memory ordering protocol. The lookup messages and the bank pipeline, cycle by
  cycle with its forwarding registers and sweep slots, are model-checked in the Murphi models
  ``sketch_messages`` and ``bank_pipeline``.

Known weaknesses
~~~~~~~~~~~~~~~~

* The ``rec_ready`` register takes the lane's ``rst_n`` pin directly, so it is the one port register whose
  input is not registered first. It is also the worst path at placement (+15.6 ps). A record
  transferred in the first cycle of the lane's reset is lost with the records in flight.
* A mode request that finds the queue full of other bits is dropped. The bucket's next response asks again,
  but the mode update is lost until then.
* Two buckets that share one bank and mode index share one queue entry. This case has no test of its own.
* The eight arbiters come to about 20,700 cells with the registered picked index, nearly three times the
  8,000 planned for the arbiters, delay lines and capture buffers together.
* The design is about 308,800 cells against the planned 215,000.
* Every lane's request bus reaches the request pins of all eight partitions. With requests and verdicts in
  two beats the top's global route still overflows (run top-x5: 18,140 after ten extra iterations against
  20,144 on top-x3), in the north channel where the controllers stand together, in the west channel where
  the verdict buffers stand, and on the reserved M6 tracks over the partitions.
