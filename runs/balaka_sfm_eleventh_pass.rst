balaka_sfm eleventh pass: arbiters and capture buffers inside the partitions
============================================================================

The tenth pass showed that the top's own logic overflowed its 12 um channels even with no partition pin
connected (60,149), and that most of that logic was the eight bank arbiters. This pass moved each bank's
arbiter into the partition that holds the bank and each lane's capture buffer into the lane (design review
R20 to R28), so that the top keeps only the crossbar wires, the decode of each request's bank, the debug
lookup's registers and its controllers.

RTL and benches
---------------

The arbiter and the capture buffer are unchanged modules. ``sfm_lane`` instantiates both, and the top wires
every lane's request to every partition and every bank's response to every lane (1d9912d). The top's own
logic came to 10,660 cells in synthesis, against 36,198 on top-g16. The top's bench passed all ten runs at
that commit with the 37-cycle verdict latency unchanged.

Placing the partition showed that both crossbar inputs need a register of their own at the partition's
edge, so two cycles were added to the lookup, which stays within its bound of 11 (da164e0, 4253aaf):

.. list-table::
   :header-rows: 1

   * - run
     - change
     - worst setup after the tree and repair (flow, SS)
   * - lane-xb2
     - requests from the pins straight into the arbiter, 350 ps inside the lane
     - -119.3 ps, ``bank_req_valid[7]`` through the round robin and the index select into the picked
       index, about 390 ps of logic (-128.9 ps read again with placement parasitics)
   * - lane-xb3
     - a gated request register, responses into the capture buffer with 300 ps inside the lane
     - -163.3 ps at the request register's gate enable, -66.1 ps at a capture entry's gate enable, both
       clocked ahead of the registers
   * - lane-xb5
     - ungated request and response bus registers
     - +0.3 ps, hold met at the 10 ps margin

The lookup now takes 9 cycles, the credit is back at the lane's pin after 3 cycles and the verdict leaves
the top 39 cycles after its record. Both benches were brought to these cycles from the documents (aa0f688,
3e5efac), and both were seen to fail with a latency one cycle off. The lane's function checks of the
sign-off command at 3e5efac pass (lock, design, bench, coverage 100% of lines and branches, mutants 30 of 30
and 20 of 20, ``bench_record_interval_cycles`` 7).

Partition
---------

The partition's 1,069 signal pins no longer fit its south edge at every second M5 track, so the 381
``bank_req`` pins stand on M4 at the south end of the east edge (R23). The floorplan check was extended to
check each group's edge and layer, and it fails on lane-xb1, whose request pins were on the south edge
(``FAIL 381 signal pins off their edge or layer``). lane-xb5 sizes its core at 104.11 x 129.6 um for 54.0%
with padding, and the four chains hold 1,735 flops each at lane-xb2.

Top
---

top-x1 diverged in global placement (GPL-0305): its timing-driven rounds buffered 1,268 crossbar nets with
5,833 buffers between iterations, which the placement then could not spread. top-x2 placed without the
timing-driven rounds (``GPL_TIMING_DRIVEN = 0``, committed in 8236e20), and repair after placement
buffered 1,172 nets with 3,596 buffers. Both used an early view of the partition (lane-xb1's timing at
placement and lane-xb2's floorplan LEF).

A global route of top-x2's tree database with no extra iterations (``make grt-probe``, 3 threads) read:

.. list-table::
   :header-rows: 1

   * - run
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - total
   * - top-g16 (tenth pass)
     - 167,029
     -
     - 185,066
     -
     - 145,427
     -
     - 510,959
   * - top-x2
     - 54,764
     - 12,858
     - 389,468
     - 38,861
     - 87,630
     - 26,511
     - 610,092

M2 and M6, which the arbiters' cells and the crossbar shared in the channels, fell to a third and to 60%.
The figure with no extra iterations is dominated by M4. The first pattern routes of the broadcast request
buses run straight over the partitions to the M4 request pins, where M4 has about one track a gcell, and
the vertical channels next to the request pins carry every request bus up to both rows of partitions
(most of the gcell overflow of the report lies at x = 100 to 120, 220 to 240 and 340 to 360 um). The
flow's own global route of top-x2 was stopped at its seventh extra iteration, after about 1.5 minutes an
iteration; its congestion report after five iterations lists 12,112 overflowing gcells. A probe with 15
extra iterations was stopped in a second round of iterations, after the router had dropped the clock
nets' non-default rules, and gave no summary.

top-x3 placed the top on the routed partition's views at its tree (lane-xb5 ``4_cts.odb``, 4253aaf):
repair after placement buffered 1,264 nets with 3,903 buffers, and after the tree and repair setup misses
by 488.2 ps on 1,719 endpoints, the worst the key bus from the key store in the north channel to lane 7
(``u_lane7/key_word[17]``), with 3,243 hold cells. Its global route with no extra iterations overflows as
much as top-x2's, and taking the partitions' request pins out leaves a third of it:

.. list-table::
   :header-rows: 1

   * - top-x3 probe
     - M2
     - M4
     - M5
     - M6
     - total
   * - nothing taken out
     - 117,981
     - 329,523
     - 31,446
     - 124,572
     - 621,942
   * - the 3,048 request pins of the partitions (1,658 nets)
     - 45,258
     - 81,248
     - 1,363
     - 101,541
     - 232,817

The flow's own global route of top-x3 was stopped in its eleventh extra iteration of 30, at about
2.5 minutes an iteration on 3 threads. Its congestion reports list 13,617 overflowing gcells (overflow
24,797 summed over them) after five iterations and 12,343 (20,144) after ten, so the router was not on
course to clear the overflow. The same sums for top-x2 at no extra iteration and for top-g16's final
report are 16,838 (116,807) and 14,995 (81,965).

top-x4 put every pin of the partition back on the south edge (``LANE_PIN_PLAN = south``, b5eb4d1 and
the commit after it, lane-xb6's floorplan with lane-xb5's netlist; the pins stand on neighbouring M5
tracks, since the pin placer stopped on M3 and M5 in turn with PPL-0107) to see whether the request buses
route better along the horizontal channels. Placed and through the tree on the same views, it overflows by
631,772 with no extra iterations (M2 91,332, M4 135,514, M5 36,342, M6 354,078): the overflow moves from
M4 in the vertical channels to M6 along the horizontal ones and does not fall. After the tree and repair
its setup misses by 635.5 ps on 952 endpoints, again on the key bus to lane 7.

The request crossbar is therefore what limits the top now, wherever its pins stand: every lane's 42-wire request bus and the debug
lookup's index reach the request pins of all eight partitions, and on the east edges that brings 381 nets
into every vertical channel next to a request pin field.

What is left
------------

Moving the arbiters out of the channels removed the top's own congestion, but not the crossbar's. The
request side carries 9 x 42 wires to eight places, against 8 x 18 broadcast wires on the response side.
Changes that narrow it, each a change of the plan that needs its own review, are bucket indices derived in
the bank from fewer hashed bits, a request sent over two cycles within the credit round trip, and a
register stage in the top beside each requesting lane that fans the request out along one channel only.
None was made in this pass.

The partition at the new RTL, lane-xb5, routed with 0 violations. The project's rule report on it finds
padding 0, reserved M6 0 and 16 non-leaf clock nets with 2 to 3.2 um on M3 or M4. Its ECO stage
(``make eco-route-sfm_lane VARIANT=xb5``, 8 threads on cores 0 to 7) moved 15 clock loads and rerouted 22
clock nets on lifted guides, had to destroy one net for the pin access of a scan flop (DRT-1231), and
ended with 395 router violations (``eco: FAIL``), with hold at SS 5.0 to 6.1 ps, at FF 5.1 to 5.6 ps and
setup 8.3 to 7.2 ps, so its database is not kept.

``signoff run signoff/sfm_lane.toml -D variant=xb5 -j 8`` (3274ca7's files, cores 0 to 7, about 35
minutes) on lane-xb5's routed database passes 27 checks and fails only the record, whose figures moved with
the change::

   fail synth_cells: 36927, recorded as 32557 (within 651)
   fail die_area_um2: 14002, recorded as 12502 (within 250)
   figures: ... setup_slack_ns=0.007216 hold_slack_ns=0.003527 timed_endpoints=31138 ...
   SIGNOFF FAIL sfm_lane (not signed off): 27 passed; failed: record

The record was renewed with ``--record --only size,placement,power,slack,routing,constrained`` and the
whole run was not repeated after it. The project's clock report reads skew 56.8 ps and insertion 327.9 ps
at SS, 37.6 and 194.0 ps at FF, and the scan shift passes through four chains of 1,873 flops.

Not run
-------

The Murphi models were not run again, because the two input registers only delay requests and responses
by a cycle each and change no order. A probe of top-x3 with every crossbar pin taken out was stopped before it
ended.
