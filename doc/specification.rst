Balaka-SFM specification
========================

Balaka-SFM is the SYN-flood mitigation engine of an 8x100GbE SmartNIC. For every TCP control record of its
eight ports it decides whether the packet is forwarded to the host stack, answered with a SYN cookie,
accepted as a validated cookie ACK or dropped. The design is built in ASAP7 for a 943 ps clock (1.06 GHz) as
eight copies of one hardened partition, ``sfm_lane`` (instances ``u_lane0`` to ``u_lane7``), and a top,
``balaka_sfm``. It holds about 215,000 cells and 32 SRAM macros.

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
     - input register, classification, and the H3 destination hash that gives the bank, the four bucket
       indices and the mode index
   * - SipHash engines
     - ``SIPHASH_ENGINES`` engines (2 to 4, planned 3), loaded in turn, each computing the hash of one
       record under the current and under the previous key
   * - cookie logic
     - MSS index and cookie of a SYN, validation of the cookie carried by an ACK
   * - context queue
     - record fields kept while the hashes and the lookup are in progress
   * - lookup requester
     - request register, one credit for each bank, four tags, hysteresis and mode requests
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

.. list-table:: Top units
   :header-rows: 1

   * - unit
     - function
   * - request crossbar
     - one arbiter for each bank with a pending slot for each of nine requesters (eight lanes and the
       debug lookup of the register block), merging of requests for one bucket, credit return at grant,
       and a delay line that carries the merged requester mask and tags for the bank's fixed latency
   * - response crossbar
     - one broadcast response bus for each bank, and a capture buffer of four entries indexed by tag for
       each requester, which hands responses to its lane in tag order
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
   * - reset and clock entry
     - reset synchronizers and the reset pipeline to the lanes, clock entry at the west edge

Record pipeline
---------------

A lane takes a record at most once every ``ceil(20 / SIPHASH_ENGINES)`` cycles, whatever the record holds.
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

#. The input register takes the record. Classification and the destination hash follow.
#. The record is loaded into the next engine in turn. The engine computes the hash under the current key and
   the hash under the previous key, interleaved half-round by half-round through a two-stage datapath with
   one 64-bit addition, rotation and XOR in each stage. The 17-byte message takes three compression blocks
   and ten SipRounds, and both hashes are ready 20 cycles after the load. Both are computed for every IPv4
   record, and a SYN's second hash is discarded.
#. Validation compares the cookie of a pure ACK with both hashes and checks its slot. The result fixes the
   delta.
#. The lookup request leaves the request register with the delta, and the minimum and the stored mode bit
   come back (see Sketch lookup).
#. The decision evaluates the hysteresis ``stored ? min >= off : min >= on`` and gives the action. When the
   result differs from the stored bit, a mode-set or mode-clear request is sent to the bank.
#. The verdict enters the verdict queue and is sent to the top's verdict buffer.

An IPv6 record makes no lookup and is forwarded at the same latency as any other record. The count of cycles
in each stage is set by the RTL, and the total is the same for every class.

The lane sends a verdict only while it holds one of its two verdict credits. The top returns a credit on
``vrd_credit`` each time an entry of its buffer is emptied. At one verdict every 7 cycles the two credits
sustain the rate as long as the credit round trip, from sending a verdict to using its returned credit, is
at most 14 cycles. When the verdict queue is full, ``rec<p>_ready`` stays low.

Sketch lookup
-------------

A lookup is counted from the lane's request register, cycle 0, to the lane's response register, where the
minimum is back in the lane. Without contention it must take at most 11 cycles. The stages below bring the
minimum back in cycle 7 and leave 4 cycles for repeater stages that placement may show are needed on the
long wires.

.. table:: Lookup budget

   =====  ====================================================================  ======================
   cycle  register holding the request or its response                          place
   =====  ====================================================================  ======================
   0      lane request register                                                 lane, partition output
   1      pending slot, arbitration and merge for the bank                      top, beside the bank
   2      bank request register, macro read address                             bank, partition input
   3      macro read data (218 ps clock to output), forwarding, saturating add  bank
   4      update register, minimum of the four rows                             bank
   5      bank response register                                                bank, partition output
   6      capture buffer                                                        top, beside the lane
   7      lane response register                                                lane, partition input
   =====  ====================================================================  ======================

A lane holds one credit for each bank, spends it on every request to that bank (a lookup or a mode request)
and gets it back when the request is granted. Without repeater stages the credit reaches the lane's input
register in cycle 2. All four tags may be outstanding on one bank, and in a single-destination flood the
credit round trip, not the lookup latency, sets how often a lane can send to the hot bank. The round trip,
from one request in the request register to the next request to the same bank, must therefore stay within 7
cycles. Every repeater stage on the request or credit wires lengthens the round trip by one cycle, and every
stage on the request or response wires lengthens the lookup by one cycle. Both bounds must hold together.

In a single-destination flood every lane asks for the same bucket. The arbiter grants the oldest pending
bucket each cycle and merges every pending request for it. Each request is then granted in the cycle it
enters its slot, and no update is lost. The merged delta of eight lanes and the debug lookup lies in -8 to
+8. With four engines a lane could take a record every 5 cycles, and in such a flood its rate is then set by
the credit round trip. A halving sweep slot delays a grant by one cycle.

Eight lanes that keep asking for eight different buckets of one bank need eight bank cycles for every seven.
They wait for their credits and slow to one record every 8 cycles while that lasts.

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
in simulation returns a corrupted word in that case, and a missing forward then fails the testbench.

A counter updated in consecutive cycles goes through one forwarded value and one saturating add in a single
cycle. This loop from the update register back into itself cannot be pipelined without breaking distance 1.

Mode-set and mode-clear requests write the mode table, 512 flops indexed by the mode index (row 0's bucket
index). They change no counter.

Sweeps
~~~~~~

A sweep uses a slot of the same pipeline and updates one whole word in every row, and its writes are
forwarded like those of a request. The bank raises ``bank_sweep`` one cycle ahead, and the top leaves that
slot empty.

After ``rst_n`` each bank clears its 128 words in 128 slots in a row and then raises ``bank_ready``. No
record is taken until every bank is ready. A halving sweep starts on ``cfg_halve_start``, halves every
counter of one word a slot, and takes one slot in every four cycles at most. It lasts at least 512 cycles,
and the bank keeps at least three cycles in four for requests. A halving start during a sweep is ignored.

Controllers and key store
-------------------------

Threshold controller
~~~~~~~~~~~~~~~~~~~~

The controller counts the cookies issued and the completions of all lanes over ``WINDOW`` cycles. At the end
of each window it lowers the on-threshold by ``ON_STEP`` when ``256 * completions < RATIO * cookies``, and
otherwise raises it by ``ON_STEP``. A window without cookies raises it. The on-threshold is kept between a
lower bound, the larger of ``ON_FLOOR`` and ``OFF_THRESHOLD + 1``, and an upper bound, the larger of
``ON_BASE`` and the lower bound, whatever the registers hold. While ``WINDOW`` is 0 it equals the upper
bound. The counts of the last complete window can be read in ``WINDOW_COOKIES`` and ``WINDOW_COMPLETIONS``.

Epoch and slot timers
~~~~~~~~~~~~~~~~~~~~~

The epoch timer raises ``cfg_halve_start`` in every bank each ``EPOCH_PERIOD`` cycles. A period shorter than
a sweep loses the starts that fall inside a sweep. The slot timer advances ``SLOT`` modulo 32 each
``SLOT_PERIOD`` cycles. A cookie is valid in its own slot and the next, so it is accepted for at least one
and at most two slot periods after it was issued. A period of 0 stops either timer.

Key store
~~~~~~~~~

The key store holds the staged, current and previous key with one parity bit a byte and the three valid bits
of the interface manual (section Key store). A write to ``KEY_STAGE<i>`` writes word i in the store and
sends it with its parity over the key bus to the staged copy of every lane. A commit moves the keys in the
store and, in the same cycle, in every lane. An engine takes its key copies when it loads a record.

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

``CONTROL`` bit 0 inverts parity bit 0 of the current key in the store, and bit 1 sends the next key word to
the lanes with parity bit 0 inverted. Both detection paths can be tested this way.

Register block
~~~~~~~~~~~~~~

Every ``csr`` input is registered in ``reg_clk`` flops held clear by ``reg_rst_n``, and every ``csr`` output
leaves from a ``reg_clk`` flop. The registered request level crosses into ``clk`` through ``sfm_sync``.
Address and write data are held by the protocol while the request is high and cross as qualified data under
a bounded delay, shorter than the request's path through the synchronizer. The core's acknowledgment level
crosses back through ``sfm_sync``. The read data is captured into a ``reg_clk`` register when the
acknowledgment arrives, and ``csr_ack`` rises one cycle later. The interrupt crosses the same way. The
register map is in the interface manual (section Registers).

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

The sizes below are a first estimate, to be replaced by the synthesized areas.

.. list-table:: Partition and box
   :header-rows: 1

   * - quantity
     - derivation
     - value
   * - flops
     - 6,000 at 0.39 um2, padding included
     - 2,340 um2
   * - gates
     - 19,000 at 0.09 um2
     - 1,710 um2
   * - cells
     - 4,050 um2, rounded up for padded gates and repair buffers
     - 4,500 um2
   * - macros
     - 4 of 8.36 x 33.6 um
     - 1,124 um2
   * - partition area
     - (4,500 + 1,124) / 0.54
     - 10,415 um2
   * - partition shape
     - 5w + 6c = 2(2h + 3c), so h = 1.25w for any channel width c
     - h / w = 1.25
   * - partition
     - w = sqrt(10,415 / 1.25)
     - 91 x 114 um
   * - box width
     - 5 x 91 + 6 x 12
     - 527 um
   * - box height
     - 2 x 114 + 3 x 12
     - 264 um

Utilization counts the macros with the cells. The 2:1 ratio of the box fixes the partition's shape, because
the five columns and six vertical channels must be twice as long as the two rows and three horizontal
channels. The inner corner of the L falls at (316, 132) um from the south-west corner, inside the channel
between columns 2 and 3 and inside the middle channel.

Channels
~~~~~~~~

The top's logic lives in channels of at most 12 um: three horizontal channels (south, middle, and north
along the leg) and six vertical channels (one on the west edge, four between columns and one on the east
edge). All partitions stand unflipped with every signal pin and the clock pin on their south edge, so the
south row faces the south channel and the north row faces the middle channel. Verdicts run west in the
channel that their lane faces.

Bank arbiters sit beside their bank and capture buffers beside their lane. The arbiters of banks 6 and 7 and
the capture buffers of lanes 6 and 7 sit just west of the L's corner, so only point-to-point buses cross the
corner below the packet buffer: the requests of lanes 6 and 7, the merged requests to banks 6 and 7, the
responses of banks 6 and 7, the delivered responses of lanes 6 and 7, their verdicts and the broadcast
buses. They come to about 550 wires against about 800 usable horizontal tracks. The register block, the
verdict buffers and the clock entry sit at the west edge.

Inside a partition the four macros form one group away from the pin edge, with their pin edges facing the
bank logic and a halo wide enough for the padded flops that drive them.

Routing rules
~~~~~~~~~~~~~

Partitions route M1 to M6 and leave every fourth M6 track free for the top's crossbars. The top routes M1 to
M7 and leaves every fifth M7 track free over its whole outline. M8 and M9 carry the top's power grid.
Non-leaf clock nets use M5 and M6 in partitions and M6 and M7 at the top. Every cell with five or more
signal pins, scan flops included, has one free site on each side, where only filler or tap cells may stand,
through clock insertion, repair and ECO. The rule report on the final databases must show zero violations of
each rule.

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

Power grid
~~~~~~~~~~

Between reserved tracks the kit allows only minimum-width (32 nm) wires on M6 and M7. A wider strap with its
spacing needs more than the 224 nm (M6) or 288 nm (M7) left between reserved tracks. A partition's supply
pins are therefore groups of 32 nm M6 wires on the three tracks between reserved ones, tied by wide M5
straps. The top's M8 straps run over those groups and reach them through stacked V7 and V6 vias on
minimum-width M7, and the top has no M7 straps.

The static drop limit of 2% per rail, at 2.0 mW per macro, is shared between the levels because their drops
add. The partition takes 0.5% (3.2 mV at 0.63 V) and the top 1.5% (9.5 mV). An early drop analysis of both
grids confirms the split.

Resets
------

``rst_n`` and ``reg_rst_n`` are active low and asynchronous at the ports. Each is synchronized in its own
domain by a two-stage ``sfm_sync``, and ``rst_n`` reaches the lanes through two pipeline registers. The top
leaves reset two cycles before the lanes. Every flop has a synchronous reset or none, because the ASAP7 scan
flops have no asynchronous reset. ``sfm_clock_gate`` opens while its domain's reset is asserted, so gated
flops take their reset too. No port accepts a transfer while the logic behind it is in reset.

A reset of ``rst_n`` alone clears the core and the lanes, the keys and their valid bits, the thresholds, the
timers, the crossbars and credits, the verdict buffers and the statistics. Records in flight get no verdict.
``STATUS`` reports that the keys were cleared and ``csr_irq`` rises. The macros are not reset, and the clear
sweep of 128 cycles follows the reset in every bank, with ``rec<p>_ready`` low until all banks are ready.
The register port keeps its state, and a transfer that it holds is executed once the core is out of reset.

A reset of ``reg_rst_n`` alone clears the ``reg_clk`` registers. ``csr_ack`` and ``csr_irq`` fall, and the
core drops its acknowledgment when it sees the request fall. A transfer still held by the host when the
reset ends is executed once more. A repeated write of any register but ``KEY_COMMIT`` has no further effect,
and a repeated commit is ignored because the staged key is no longer valid.

Minimum lengths
~~~~~~~~~~~~~~~

A reset must last until everything it clears, in either domain, has reached its reset state. A level that
crosses a two-stage ``sfm_sync`` is acted on by the register behind it within three cycles of the receiving
clock: up to one to the first sampling edge, one for the second stage and one for that register.

The core must stay in reset until the register port has seen the core's acknowledgment fall. If it left
reset earlier, it could answer a held request again before the port had closed the first handshake, and the
port could take that answer for the next transfer. The register port must likewise stay in reset until the
core has seen the request fall and the port has seen the acknowledgment fall. Otherwise the port, leaving
reset with the request still held, would take the old acknowledgment as the answer.

.. list-table:: Reset lengths
   :header-rows: 1

   * - reset
     - path
     - cycles
     - time
   * - ``rst_n``
     - ``rst_n`` synchronizer and the core's acknowledgment register
     - 3 of ``clk``
     - 2.8 ns
   * -
     - acknowledgment low through the port's synchronizer
     - 3 of ``reg_clk``
     - 12.0 ns
   * -
     - total
     - 15.7 of ``clk``
     - 14.8 ns
   * -
     - lanes, from the first sampling edge through both synchronizer stages, both pipeline registers and
       the lane's input register to its flops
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

The lanes are reset well inside the ``rst_n`` time. The clock gates add no cycle, because a gate opens on
the reset itself in the half cycle before the edge on which its flops take it.

``rst_n`` must therefore be held low for at least 16 cycles of ``clk``, its total rounded up. ``reg_rst_n``
must be held low for at least 8 cycles of ``reg_clk``, which leaves more than a cycle in hand. After a reset
of that length, from any start state, no control output and no flop that has a reset is unknown. The clear
sweep is not part of the reset length. It starts when the reset ends in each bank and blocks records for 128
cycles.

Scan and test
-------------

The design is full scan, with every chain inside one clock domain. Each partition has four ``clk`` chains,
and the top has three ``clk`` chains and one ``reg_clk`` chain, 36 chains in all, numbered as in the
interface manual (section Top-level ports). In shift mode both clocks run at 5 ns with ``scan_en`` high, and
the clock gates are open while ``scan_en`` is high so that every gated flop shifts. With ``test_mode`` high
the resets are taken from their ports without synchronization. The macros are not in the chains.

Size
----

The figures are first estimates in cells, made before the written register, the verdict credits and the
host-completion class were added. The count at the first synthesis replaces them and sets
``SIPHASH_ENGINES`` to 3 or 4, whichever brings the design nearer 215,000 cells. Two engines give 10 cycles
a record and miss the 7-cycle rate, and 2 is never chosen for size.

.. list-table:: Size estimate
   :header-rows: 1

   * - unit
     - cells
   * - SipHash engines, 3 of 3,600
     - 10,800
   * - record input, classification, H3 hash
     - 2,500
   * - key copies with parity
     - 1,000
   * - context and verdict queues, cookie logic, decision
     - 3,500
   * - lookup requests, credits, tags, hysteresis
     - 1,500
   * - statistics
     - 1,200
   * - bank pipeline, forwarding registers, sweeps, minimum, mode table
     - 4,700
   * - ``sfm_lane``
     - about 25,000
   * - ``balaka_sfm`` own logic (arbiters, delay lines and capture buffers 8,000, verdict buffers 2,000,
       controllers, key store and register block 5,000)
     - about 15,000
   * - design
     - about 215,000 and 32 macros

Hazards
-------

* The crossbar buses turn the L's corner from lanes 6 and 7 to the banks of the leg on the same thinned M6
  and M7 tracks as the clock trunk.
* The forwarded counter update is a one-cycle loop from the update register through the four-way forwarding
  select and a 16-bit saturating add back into it, in a cycle that starts with the macro's read data. It
  must close at 943 ps with the macro derated.
* A repeater stage added after placement counts against both the lookup budget and the credit round trip.
* A mode request spends the bank's credit like a lookup, so the lane's next request to that bank waits one
  round trip.
* The top leaves ``rst_n`` two cycles before the lanes. Nothing it sends a lane, in particular a key word
  written in the first cycles after the reset, may arrive while the lane is still in reset.
* Padded scan flops crowd the macro edges in each bank.
* The bank's update order is a memory ordering protocol. The lookup messages and the bank pipeline, cycle by
  cycle with its forwarding registers and sweep slots, are model-checked in the Murphi models
  ``sketch_messages`` and ``bank_pipeline``.
