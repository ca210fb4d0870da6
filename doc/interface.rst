Balaka-SFM interface
====================

This manual gives every port and register of ``balaka_sfm`` and of its partition ``sfm_lane``, with the
outcome wherever two requests can meet on one address or resource. Cycle numbers count edges of ``clk``
(943 ps). A signal "in cycle k" is the value that a register samples on the edge that ends cycle k. Every
bus is little-endian (bit 0 is the least significant) unless a table says otherwise.

Top-level ports
---------------

The eight ports p = 0 to 7 each have one record group and one verdict group.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 943 ps
   * - ``reg_clk``
     - in
     - 1
     -
     - register clock, 4 ns, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low, synchronized inside
   * - ``reg_rst_n``
     - in
     - 1
     - asynchronous
     - register port reset, active low, synchronized inside
   * - ``rec<p>_valid``
     - in
     - 1
     - ``clk``
     - record valid
   * - ``rec<p>_data``
     - in
     - 208
     - ``clk``
     - record, fields below
   * - ``rec<p>_ready``
     - out
     - 1
     - ``clk``
     - lane can take a record in this cycle
   * - ``vrd<p>_valid``
     - out
     - 1
     - ``clk``
     - verdict valid
   * - ``vrd<p>_data``
     - out
     - 72
     - ``clk``
     - verdict, fields below
   * - ``vrd<p>_ready``
     - in
     - 1
     - ``clk``
     - packet editor takes the verdict in this cycle
   * - ``csr_req``
     - in
     - 1
     - ``reg_clk``
     - four-phase request
   * - ``csr_write``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write, 0 for a read
   * - ``csr_addr``
     - in
     - 16
     - ``reg_clk``
     - byte address, bits 1:0 ignored
   * - ``csr_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data
   * - ``csr_ack``
     - out
     - 1
     - ``reg_clk``
     - four-phase acknowledgment
   * - ``csr_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, valid while ``csr_ack`` is high
   * - ``csr_irq``
     - out
     - 1
     - ``reg_clk``
     - interrupt, level
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - both
     - test mode (section Resets)
   * - ``scan_in``
     - in
     - 36
     - both
     - chains 0 to 31 go to lane ``p`` chain ``c`` as chain ``4p+c``, chains 32 to 34 are the top's ``clk``
       chains and chain 35 its ``reg_clk`` chain
   * - ``scan_out``
     - out
     - 36
     - both
     - chain outputs, numbered as ``scan_in``

Record and verdict
~~~~~~~~~~~~~~~~~~

A record is transferred in every cycle in which ``rec<p>_valid`` and ``rec<p>_ready`` are both high. The
source may raise ``rec<p>_valid`` at any time and must hold the record until the transfer.
``rec<p>_ready`` comes from a register and may fall in a cycle in which ``rec<p>_valid`` is high. It is
never high in two consecutive cycles, because the lane learns of a transfer one cycle late. After a transfer
in cycle T it is high again no earlier than cycle T+7, the record interval of the three engines built.

.. list-table:: Record fields
   :header-rows: 1

   * - bits
     - field
   * - 207:176
     - source IPv4 address
   * - 175:144
     - destination IPv4 address
   * - 143:128
     - source port
   * - 127:112
     - destination port
   * - 111:80
     - sequence number
   * - 79:48
     - acknowledgment number
   * - 47:40
     - TCP flags, from bit 47: CWR ECE URG ACK PSH RST SYN FIN
   * - 39:24
     - parsed MSS, 0 when the option is absent
   * - 23
     - IPv6 record
   * - 22
     - host completion: set by the upstream flow filter on the ACK that completes a handshake whose SYN
       was forwarded to the host stack
   * - 21:0
     - packet handle

Bit 22 was the "MSS option present" flag in the first issue of the record format. It carried no
information, because an MSS of 0 already marks an absent option, so it now marks host completions.

A verdict is transferred in every cycle in which ``vrd<p>_valid`` and ``vrd<p>_ready`` are both high.
``vrd<p>_valid`` and ``vrd<p>_data`` come from registers and are held until the transfer.

.. list-table:: Verdict fields
   :header-rows: 1

   * - bits
     - field
   * - 71:70
     - action: 0 forward, 1 cookie, 2 accept, 3 drop
   * - 69:48
     - packet handle, bits 69:48 of the verdict equal bits 21:0 of the record
   * - 47:16
     - cookie for the action cookie (the SYN-ACK sequence number), else 0
   * - 15:0
     - recovered MSS for the action accept, else 0

Verdicts of one port leave in record order, one verdict for each accepted record except those lost to
``rst_n`` (section Resets). The verdict of a record transferred in cycle T is at ``vrd<p>_valid`` in cycle
T+41 when its lookup met no contention and the port took every verdict without a stall. Contention comes
from other requests to the same bank, from sweep slots and from the lane's own mode requests sent without a
lookup (section Lookup link), so such a request can delay the verdict of a later record, directly or because
that record's lookup or verdict then waits for the second beat of an earlier one. Traffic that changes no mode bit and meets no busy bank
keeps the 41 cycles.

Classification
~~~~~~~~~~~~~~

Each record falls in the first class of this list that it matches.

.. list-table::
   :header-rows: 1

   * - class
     - match
     - lookup
     - delta
   * - IPv6
     - bit 23 set
     - none
     - none
   * - RST
     - RST set
     - yes
     - -1
   * - SYN
     - SYN set, ACK clear
     - yes
     - +1
   * - host completion
     - ACK set, SYN RST FIN clear, bit 22 set
     - yes
     - -1
   * - pure ACK
     - ACK set, SYN RST FIN clear, bit 22 clear
     - yes
     - -1 when the cookie is valid, else 0
   * - other
     - anything else
     - yes
     - 0

The verdict of each class:

.. list-table::
   :header-rows: 1

   * - class
     - condition
     - action
   * - IPv6
     - always
     - forward
   * - RST, host completion, other
     - always
     - forward
   * - SYN
     - cookie mode and cookies enabled
     - cookie
   * - SYN
     - otherwise
     - forward
   * - pure ACK
     - valid cookie and cookies enabled
     - accept
   * - pure ACK
     - not valid, cookie mode and cookies enabled
     - drop
   * - pure ACK
     - otherwise
     - forward

Cookie mode is the lane's hysteresis result for the record's bucket, ``stored ? min >= off : min >= on``,
where ``stored`` and ``min`` come from the record's own lookup. Cookies are enabled in a lane while its key
fault flag is clear, the top's key fault flag is clear and its current key is valid. The valid bit goes with
the key that the record uses (section Key store). Both fault flags are taken once, at the cookie check 24
cycles after the transfer, and that one result sets both the delta and the action. While cookies are
disabled the validation result is taken as false, so a pure ACK gets delta 0 and no accept. Neither the
delta nor the cycle in which the verdict leaves depends on cookie mode, on the key or on the validation
result.

A record of the class SYN, a cookie issued and a completion (an accepted pure ACK) are counted in the lane's
statistics. An IPv6 record with SYN set and ACK clear counts one IPv6 handshake. Every record counts as a
record. The ``event_cookie`` and ``event_completion`` pulses are high 38 cycles after the transfer without
contention, and the counters count at the end of that cycle.

Cookie
~~~~~~

The cookie is ``{slot[4:0], index[2:0], hash[23:0]}``. The hash is SipHash-2-4 over 17 bytes, in this
order: source address (4 bytes, most significant first), destination address (4), source port (2),
destination port (2), client sequence number (4, most significant first) and one byte
``{slot[4:0], index[2:0]}``. The 128-bit key is ``k0 = {word1, word0}``, ``k1 = {word3, word2}`` of the key
registers, and ``hash[23:0]`` are the low 24 bits of the 64-bit SipHash result.

For a SYN the client sequence number is the record's sequence number, the slot is ``SLOT`` in the cycle of
the transfer (``cfg_slot`` at the lane's pins), the index is that of the largest entry of the MSS table (536,
1024, 1200, 1300, 1380, 1440, 1460, 8960) that is not above the parsed MSS, and 0 when the MSS is 0 or below
536. The current key is used.

For a pure ACK the cookie is the acknowledgment number minus 1 and the client sequence number is the
sequence number minus 1 (both modulo 2 to the 32nd). Slot and index come from the cookie. The cookie is
valid when its slot equals the current slot, ``SLOT`` in cycle T+23 for a transfer in cycle T, or the
current slot minus 1 (modulo 32), and its hash bits equal the hash under the current key (while it is
valid) or under the previous key (while it is valid). The recovered MSS is the table entry of the index.

Both hashes are computed for every record, IPv6 records included.

Destination hash
~~~~~~~~~~~~~~~~

An H3 hash of the 48-bit value ``{destination address, destination port}`` gives 39 bits: ``h = Q * x``
over GF(2), where bit j of ``h`` is the parity of ``x & Q[j]``. The constants ``Q[0]`` to ``Q[38]`` are
generated (see the reference model). Bits 2:0 are the bank, bits ``3+9r+8 : 3+9r`` are the bucket index of
row r (r = 0 to 3). The mode index is row 0's index. In the bank, index bits 8:2 are the macro word and
bits 1:0 the counter in the word (counter c at word bits ``16c+15 : 16c``).

Register port
~~~~~~~~~~~~~

Transfers follow the four-phase handshake. The host sets ``csr_write``, ``csr_addr`` and ``csr_wdata``,
then raises ``csr_req`` and holds all four until ``csr_ack`` is high. It then lowers ``csr_req``, and may
start the next transfer once ``csr_ack`` is low. ``csr_rdata`` is valid while ``csr_ack`` is high and is 0
after a write, and it holds its last value after ``csr_ack`` falls. An address that the register map does
not name reads 0 and ignores writes. When the host lowers ``csr_req`` as soon as it sees ``csr_ack``, a
transfer takes 11 cycles of ``reg_clk`` from ``csr_req`` rising to ``csr_ack`` low.

Every ``csr`` input is sampled by a ``reg_clk`` register. The register reset clears the request register
and leaves the direction, address and write data registers as they were, so a request that the core still
sees after the port's reset meets the command that it came with. A transfer runs in
the core in the first ``clk`` cycle in which the core is out of reset and sees the synchronized request high
with its own acknowledgment low. Read data is taken in that cycle. The acknowledgment rises only when a
transfer runs and falls only when the synchronized request falls, and neither it nor the read data is reset
by ``rst_n``. ``csr_ack`` can therefore rise while the core is in reset, for a transfer that ran just before
the reset.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - function
   * - 0x0000
     - ``CONTROL``
     - W
     - 0
     - bit 0: store parity bit 0 of the current key in the key store inverted from its correct value, so a
       second write has no further effect (diagnostic). Bit 1: send the next ``KEY_STAGE`` word on the key
       bus with parity bit 0 inverted, leaving the store's copy correct (diagnostic). Reads 0.
   * - 0x0004
     - ``STATUS``
     - R
     -
     - bit 0 key fault, bit 1 keys cleared by reset, bit 2 current key valid, bit 3 previous key valid,
       bit 4 staged key valid, bit 5 commit ignored, bit 6 sketch ready, bits 15:8 key fault of lanes 0 to 7.
       Bits 1 and 5 are cleared by an accepted commit
   * - 0x0008
     - ``IRQ_STATUS``
     - R, write 1 to clear
     - 0x2
     - bit 0 set when the key fault flag rises, bit 1 keys cleared by reset, bit 2 set by each ignored
       commit. A set wins over a clear in the same cycle
   * - 0x000C
     - ``IRQ_ENABLE``
     - RW
     - 0x7
     - enables of ``IRQ_STATUS``, ``csr_irq`` is the OR of the enabled bits
   * - 0x0010 to 0x001C
     - ``KEY_STAGE0`` to ``KEY_STAGE3``
     - W
     - reset key
     - staged key words 0 to 3, reads 0
   * - 0x0020
     - ``KEY_COMMIT``
     - W
     -
     - any write commits the staged key
   * - 0x0024
     - ``SLOT_PERIOD``
     - RW
     - 0
     - clk cycles between slot advances, 0 stops the slot. A write starts a full period
   * - 0x0028
     - ``SLOT``
     - RW
     - 0
     - current slot, bits 4:0. A write restarts the slot period
   * - 0x002C
     - ``EPOCH_PERIOD``
     - RW
     - 0
     - clk cycles between halving sweeps, 0 stops halving. With 1 a start is given every cycle, and the
       starts that section Bank pipeline names are ignored. A write starts a full period
   * - 0x0030
     - ``ON_BASE``
     - RW
     - 1024
     - on-threshold base, bits 15:0
   * - 0x0034
     - ``ON_FLOOR``
     - RW
     - 64
     - on-threshold floor, bits 15:0
   * - 0x0038
     - ``ON_STEP``
     - RW
     - 64
     - on-threshold step, bits 15:0
   * - 0x003C
     - ``OFF_THRESHOLD``
     - RW
     - 512
     - off-threshold, bits 15:0
   * - 0x0040
     - ``RATIO``
     - RW
     - 128
     - completion ratio in 1/256 steps, bits 8:0
   * - 0x0044
     - ``WINDOW``
     - RW
     - 0
     - clk cycles of a controller window, 0 holds the level at ``ON_BASE``. A write starts a new window,
       which counts only its own events
   * - 0x0048
     - ``ON_THRESHOLD``
     - R
     - 1024
     - on-threshold now in use, changed 3 cycles after a window ends
   * - 0x0050
     - ``DEBUG_INDEX_LO``
     - RW
     - 0
     - row 0 index (bits 8:0) and row 1 index (bits 24:16) of a debug lookup
   * - 0x0054
     - ``DEBUG_INDEX_HI``
     - RW
     - 0
     - row 2 index (bits 8:0) and row 3 index (bits 24:16)
   * - 0x0058
     - ``DEBUG_START``
     - W
     -
     - starts a debug lookup (delta 0) on the bank in bits 2:0, ignored while a debug lookup is outstanding
   * - 0x005C
     - ``DEBUG_RESULT``
     - R
     - 0
     - bit 31 done, bit 16 stored mode bit, bits 15:0 minimum. Done is cleared by ``DEBUG_START``
   * - 0x0060
     - ``STAT_SELECT``
     - RW
     - 0
     - lane in bits 6:4, counter in bits 2:0 (0 records, 1 SYNs, 2 cookies, 3 accepts, 4 drops,
       5 IPv6 handshakes, counters 6 and 7 read 0), bit 3 reads 0
   * - 0x0064
     - ``STAT_DATA``
     - R
     - 0
     - the selected counter, 32 bits, wrapping, taken from the lane's ``stat_data`` through the
       statistics chain: one cycle before the read runs for lanes 0 and 1, two for lanes 2 and 3, three for
       lanes 4 and 5, four for lane 6 and five for lane 7. A read that runs 8 or more cycles after a write
       of ``STAT_SELECT`` sees the new selection. Every following transfer does so while ``clk`` is at
       least as fast as ``reg_clk``
   * - 0x0068
     - ``WINDOW_COOKIES``
     - R
     - 0
     - cookies issued by all lanes in the last complete window, saturating at 2^32-1
   * - 0x006C
     - ``WINDOW_COMPLETIONS``
     - R
     - 0
     - completions of all lanes in the last complete window, saturating at 2^32-1

Key store
~~~~~~~~~

The store holds the staged, current and previous key, each with one parity bit a byte (even parity, so the
byte and its bit together have an even number of ones). The current and previous key each have a valid
bit, and the staged key a staged-valid bit, each counted into the parity of byte 0 of its key. Parity is
checked every cycle.

Reset gives every key the value 0x5A5A5A5A in each word with matching parity, clears the three valid bits
and sets ``keys cleared by reset``. A write to ``KEY_STAGE<i>`` stores word i and marks it written. The
staged-valid bit is set once all four words have been written since the last commit or reset.

A write to ``KEY_COMMIT`` with staged-valid set moves the current key to the previous key and the staged
key to the current key, with their valid bits, and clears staged-valid and the written marks. A commit
with staged-valid clear changes no key, keeps the written marks and sets ``commit ignored``. A commit
repeated after a reset of either domain is therefore ignored and cannot make the reset key valid.

Key words and commits reach the lanes on ``key_write`` and ``key_commit`` one cycle after the transfer runs.
A ``key_commit`` high in cycle c at a lane is seen by the records transferred to that lane in cycle c or
later, and by no earlier record.

A parity error in the store or in any lane's copy sets the key fault flag. It stays set until ``rst_n``
and inhibits cookies in every lane.

Requests on one resource
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - meeting
     - outcome
   * - several lanes update one bucket in one cycle
     - the arbiter merges them into one request with the sum of their deltas, and every merged requester
       gets the minimum after the merged update
   * - updates of one counter in consecutive cycles
     - each sees the result of the one before, through forwarding
   * - mode-set and mode-clear of one bucket in one merged request
     - mode-set wins
   * - mode request and lookup on one bucket in one merged request
     - the counters take the lookup's delta, the mode bit takes the operation, and the response carries
       the mode bit after it
   * - two mode requests of one lane for one mode bit
     - the newer overwrites the queued one, including when the two come from different buckets that share
       a bank and a mode index. A request leaves with its entry as it stood the cycle before. A new decision
       for that bit in the cycle of the departure stays queued if it changes the operation, and is dropped
       if it keeps it
   * - a mode request while four others of the lane wait for other bits
     - it is dropped, and the bucket's next response asks again
   * - a lane's mode request and its next lookup of the same mode bit
     - the lookup carries the mode operation
   * - a lane's mode request sent without a lookup and a later lookup
     - a lookup that wants the request register or waits for the same bank goes first. A later lookup can
       wait up to two cycles, for the mode request's two beats, or up to one credit round trip on the same
       bank, and its record's verdict is late by as much
   * - sweep slot and update on one word
     - they are ordered by their slot in the bank pipeline, and each sees the other's result
   * - debug lookup and lane updates on one bucket
     - merged like lanes, the debug lookup adds delta 0 and reads the minimum after the merged update
   * - key commit and hashes in flight
     - a commit is seen by the records transferred in the cycle of its ``key_commit`` and after (section
       Key store)
   * - ``KEY_STAGE`` write and commit
     - they are ordered by the register port, which runs one transfer at a time
   * - verdict port stall
     - verdicts wait in the top's two-entry buffer and in the lane's verdict queue. Once the lane's queue is
       full, ``rec<p>_ready`` stays low. No verdict is lost

Partition ports (``sfm_lane``)
------------------------------

Every port of the partition is registered inside it: inputs go to a register first and outputs come from a
register. The one exception is ``rst_n``, which also clears the ``rec_ready`` register directly, a cycle
ahead of the lane's own reset register. Responses are single-cycle pulses marked by their valid bit.
Requests and verdicts take two cycles, called beats: the first beat is on the data pins in the cycle in
which the valid bit is high, the second in the next cycle, and no new transfer starts in that next cycle.
Cycle 0 of a lookup is the cycle in which ``lookup_req_valid`` is high. ``vrd_data`` holds the second beat
of the last verdict between verdicts and is 0 after reset.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core reset, synchronized in the top
   * - ``rec_valid``, ``rec_data``, ``rec_ready``
     - in, in, out
     - 1, 208, 1
     - record, as at the top
   * - ``vrd_valid``, ``vrd_data``
     - out
     - 1, 36
     - verdict to the top's verdict buffer, bits 35:0 of the verdict in the first beat and bits 71:36 in
       the second
   * - ``vrd_credit``
     - in
     - 1
     - one verdict credit returned
   * - ``lookup_req_valid``
     - out
     - 1
     - lane request
   * - ``lookup_req_bank``
     - out
     - 3
     - bank
   * - ``lookup_req_data``
     - out
     - 21
     - the request in two beats (table Request beats)
   * - ``lookup_credit``
     - in
     - 8
     - bit b: the credit for bank b returned
   * - ``lookup_rsp_valid``, ``lookup_rsp_min``, ``lookup_rsp_mode``
     - in
     - 8, 8 x 16, 8
     - response bus of every bank, bank b at bit b (``lookup_rsp_min`` at bits ``16b+15 : 16b``)
   * - ``lookup_rsp_mask``, ``lookup_rsp_tag``
     - in
     - 8, 8 x 2
     - this lane's mask bit and tag in each bank's response, bank b at bit b and at bits ``2b+1 : 2b``
   * - ``bank_req_valid``
     - in
     - 9
     - bit i: requester i asks this lane's bank, lanes 0 to 7 and the register block's debug lookup (8)
   * - ``bank_req_data``
     - in
     - 9 x 21
     - requester i's request in two beats at bits ``21i+20 : 21i``, each as ``lookup_req_data``. The debug
       lookup's second beat has delta 0, operation 0 and tag 0
   * - ``bank_credit``
     - out
     - 8
     - bit i: the credit of lane i for this lane's bank returned
   * - ``bank_rsp_valid``, ``bank_rsp_min``, ``bank_rsp_mode``
     - out
     - 1, 16, 1
     - response of the bank
   * - ``bank_rsp_mask``, ``bank_rsp_tag``
     - out
     - 9, 8 x 2
     - requesters merged into the response (bit i for requester i) and lane i's tag at bits ``2i+1 : 2i``
   * - ``bank_ready``
     - out
     - 1
     - the clear sweep after reset has finished
   * - ``key_word``, ``key_index``, ``key_parity``
     - in
     - 32, 2, 4
     - key bus word, word number, parity of its four bytes
   * - ``key_write``, ``key_commit``
     - in
     - 1, 1
     - write the word into the staged copy, commit the staged copy
   * - ``cfg_on_threshold``, ``cfg_off_threshold``
     - in
     - 16, 16
     - thresholds
   * - ``cfg_slot``
     - in
     - 5
     - current slot
   * - ``cfg_halve_start``
     - in
     - 1
     - start a halving sweep
   * - ``cfg_cookie_inhibit``
     - in
     - 1
     - the top's key fault flag
   * - ``cfg_sketch_ready``
     - in
     - 1
     - every bank has finished its clear sweep, the AND of all ``bank_ready`` registered once in the top
   * - ``event_cookie``, ``event_completion``
     - out
     - 1, 1
     - one cycle for each cookie issued and each completion
   * - ``stat_select``
     - in
     - 3
     - counter number, as ``STAT_SELECT``
   * - ``stat_data``
     - out
     - 32
     - the selected counter, two cycles after the select
   * - ``key_fault``
     - out
     - 1
     - parity error in the lane's key copies, sticky until reset
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - scan, chains inserted after synthesis. ``scan_en`` opens the clock gates, and ``test_mode`` is not
       used in the lane

Lookup link
~~~~~~~~~~~

A request is 42 bits, sent on ``lookup_req_data`` in two beats, the first in the cycle in which
``lookup_req_valid`` is high. ``lookup_req_bank`` is valid in that first cycle. The index of row r is the
request's bits ``9r+8 : 9r``.

.. list-table:: Request beats
   :header-rows: 1

   * - beat
     - bits of ``lookup_req_data``
     - field
   * - first
     - 20:0
     - index bits 20:0
   * - second
     - 20:6
     - index bits 35:21
   * - second
     - 5:4
     - delta of a lookup, two's complement, -1, 0 or +1, and 2 for a mode request without a lookup
   * - second
     - 3:2
     - mode operation: 0 none, 1 mode-set, 2 mode-clear
   * - second
     - 1:0
     - tag of a lookup, 0 for a mode request without a lookup

A lane never raises ``lookup_req_valid`` in two consecutive cycles. A lane holds one credit for each bank
and spends it on each request to that bank. Bit b of ``lookup_credit`` returns the credit for bank b. Up to
four lookups are in flight, told apart by tags issued in the order 0, 1, 2, 3, 0, and any number of them may
go to one bank. Responses are delivered inside the lane in tag order, one a cycle at most.

A lookup can carry a mode operation. The bank then writes the mode bit in the lookup's slot, and the
response gives the new bit. A lane carries a queued mode request in its next lookup of the same mode bit
(bank and index bits 8:0), so a stream of lookups to one bucket spends no credit on its mode bit. A queued
request that meets no such lookup is sent alone, with delta 2 and tag 0, no earlier than 8 cycles after it
was queued and never in a cycle in which the lane sends a lookup or holds one for the same bank. It carries
all four row indices and gets no response.

The top only wires the crossbars. Lane i's ``lookup_req_data`` goes to every partition's ``bank_req_data`` at
requester i, and ``bank_req_valid[i]`` is ``lookup_req_valid`` and ``lookup_req_bank`` equal to that
partition's bank, in the same cycle. Bit i of a
partition's ``bank_credit`` goes to bit b of lane i's ``lookup_credit``, where b is the partition's bank.
Every bank's ``bank_rsp_valid``, ``bank_rsp_min`` and ``bank_rsp_mode`` go to every lane's
``lookup_rsp`` buses at bit b, and lane i gets bit i of each bank's ``bank_rsp_mask`` and lane i's tag from
each bank's ``bank_rsp_tag``. The register block's debug lookup is requester 8: its valid reaches the
partition of its bank from a register beside that partition, and its two beats reach every partition from
one register of the top, in the two cycles after ``debug_valid``. Every one of these wires joins a register
of one partition to a register of another in one cycle.

Each partition registers the requests on ``bank_req`` and keeps one pending slot for each requester of its
bank. A request whose first beat is on ``bank_req`` in cycle 0 has that beat in the partition's beat
register in cycle 1. In cycle 2 the first-beat register holds it and the beat register holds the second,
and the request enters its slot in cycle 3, in which the bank's arbiter picks one pending request, merges with it every
other pending request to the same four indices, and grants them. The next pick is made in the same cycle
among the requests still pending after this grant and those entering their slots, so a slot emptied by a
merge is never picked. The credit of each merged lane is high on
``bank_credit`` in cycle 4. The pick is round robin among the nine requesters. It resumes after the
requester picked, not after those merged with it, and starts at requester 0 after reset. In a cycle
reserved by a sweep the arbiter grants nothing and returns no credit, and the grant waits a cycle. A mode
request without a lookup counts as delta 0, and an operation of 3 does nothing but still returns its
credit. The
merged request reaches the bank's request register in cycle 4, and its response is on ``bank_rsp`` in
cycle 7, with ``bank_rsp_mask`` and ``bank_rsp_tag`` naming the merged lookups. Only lookups are named
there, so the response to a mode request without a lookup, with an empty mask, reaches no lane. The response is at every lane's ``lookup_rsp`` pins in cycle 7
as well. Every lane registers the buses in cycle 8. A lane whose ``lookup_rsp_valid`` and ``lookup_rsp_mask``
bits of that bank were both high holds the response in its capture buffer in cycle 9, and the minimum is
back in its response register in cycle 10.

A lane streaming to one bank keeps its fixed latency only if each credit is at its pin no later than the
record interval minus 2 cycles after ``lookup_req_valid``: 5 cycles with three engines, 3 with four and 8
with two. The credit is back after 4, so a build with four engines would lose a cycle on such a stream.

Bank pipeline
~~~~~~~~~~~~~

A merged request in the bank's request register in cycle k gives a response on ``bank_rsp`` in cycle k+3
(``bank_rsp_valid`` high for one cycle), for a lookup and for a mode request alike. The minimum is that of
the four counters after the request's update. The mode bit is the stored bit after the request's operation.
``bank_rsp_min`` and ``bank_rsp_mode`` hold their last value between responses and are 0 after reset.

A sweep takes one slot of the bank's pipeline for one word, and the arbiter grants nothing in that
slot's cycle. A sweep halves all four counters of one word in each row, rounding down, or after reset
clears them. Sweep slots get no response.

.. list-table:: Sweep cycles at the lane's pins
   :header-rows: 1

   * - sweep
     - slots, in which nothing is granted
     - words
   * - clear, cycle 0 being the cycle after the first with ``rst_n`` high
     - cycles 1 to 128, and no grant during the reset, with ``bank_ready`` rising in cycle 129
     - 0 to 127
   * - halving, ``cfg_halve_start`` high in cycle h and not ignored
     - cycles h+3+4i for i = 0 to 127, 512 cycles in all
     - word i

A ``cfg_halve_start`` during the reset, in cycles 0 to 126 of the clear sweep or in cycles h+1 to h+509 of a
halving sweep is ignored.

A bank never stalls. Counters saturate at 0 and 65535.

Verdict link
~~~~~~~~~~~~

The lane starts with two verdict credits, one for each entry of the top's verdict buffer, and spends one for
each verdict that it sends. The top raises ``vrd_credit`` for one cycle each time an entry of the buffer is
emptied, in the cycle after the transfer at ``vrd<p>``, so no verdict can arrive while the buffer is full,
whatever the delay on the link. A verdict comes in two beats on ``vrd_data``, bits 35:0 in the cycle in which
``vrd_valid`` is high and bits 71:36 in the next, and the lane sends no verdict in that next cycle. The top's
first-beat register holds the first beat while the second is on the link, and a verdict sent to an empty
buffer is at ``vrd<p>_valid`` two cycles after ``vrd_valid``.

Resets
------

``rst_n`` is synchronized in ``clk`` by a two-stage ``sfm_sync`` and reaches the top's core and each lane
through two pipeline registers, so the core's reset is asserted on the fourth ``clk`` edge after the pin
falls. ``reg_rst_n`` is synchronized in ``reg_clk`` and takes hold on the second ``reg_clk`` edge after its
pin falls. In test mode the core's and the lanes' ``rst_n`` follow the ``rst_n`` port and the register port
follows ``reg_rst_n``, with no register between. Each lane still registers its ``rst_n`` once. Every
flip-flop has a synchronous reset or none, and every clock gate is open while its domain's reset is asserted.

``rst_n`` must be held low for at least 16 cycles of ``clk``. ``reg_rst_n`` must be held low for at least 7
cycles of ``reg_clk`` plus 4 cycles of ``clk``, which is 8 cycles of ``reg_clk`` at the rated clocks. Shorter
pulses may leave part of the design out of reset. ``reg_rst_n`` must be asserted at power-up, because the
core's acknowledgment has no reset and becomes known only through the request.

A reset of ``rst_n`` alone clears the core and the lanes, the keys and their valid bits, the thresholds and
the timers. Records in flight get no verdict, and neither does a record transferred in the first cycle in
which the lane's ``rst_n`` is low. The macros are not reset: each bank clears its 128 words after the reset
ends, and no record is accepted until every bank has done so (``rec<p>_ready`` stays low). The register port
keeps its state and the core keeps its acknowledgment and read data, so every transfer runs exactly once.
A transfer that ran just before the reset is acknowledged with its data even while the core is in reset,
one that arrives during the reset runs once the core is out of reset, and ``csr_ack`` never rises without a
request. ``csr_irq`` is low during the reset, after the crossing's three ``reg_clk`` cycles, and rises after
it.

A reset of ``reg_rst_n`` alone clears the request register and the output registers of the register port,
so ``csr_ack``, ``csr_irq`` and ``csr_rdata`` fall to 0. The core sees the request fall and drops its acknowledgment. A
transfer that the host holds across a reset of ``reg_rst_n``, alone or with ``rst_n``, runs once or twice, and
the next transfer gets its own acknowledgment. A second run writes the same value again. A write that starts
something starts it again: ``SLOT``, ``SLOT_PERIOD`` and ``EPOCH_PERIOD`` restart their period, ``WINDOW``
starts a new window, and ``DEBUG_START`` makes a second lookup. A second commit is ignored because its staged
key is no longer valid.
