balaka_sfm twelfth pass: requests and verdicts in two beats
===========================================================

The flow's global route of top-x3 (eleventh pass) still overflowed after ten extra iterations, by 20,144 on
12,343 gcells. Binned by 40 x 30 um, 11,826 of it was horizontal over columns 0 to 2, where every
requester's 42-wire request bus and the verdicts of the lanes further east run side by side, much of it on
the reserved M6 tracks over the partitions (gcells of capacity 1 or 2 hold 11,929 of the overflow), and
3,762 lay at the south-west corner, where five lanes' 72-bit verdicts meet their buffers and 370 verdict
pins on 60 um of the west edge. This pass halved both buses (design review R29 to R33).

RTL and benches
---------------

A lane sends a request as two beats of 21 wires and a verdict as two beats of 36, and starts no transfer in
the cycle after one (9f69a89). The partition rebuilds a request from a beat register and a first-beat
register, both loaded every cycle without a clock gate, and the top's verdict buffer rebuilds a verdict
from a first-beat register of its own. The debug lookup sends its index in two beats from one register of
the top. The lookup takes 10 cycles of its 11, the credit is at the lane's pin after 4 and the verdict is at
the top's port 41 cycles after its record.

The benches were brought to the documents (d11b728). The lane's bench rebuilds every request and verdict
from its beats, checks the fields of each second beat and fails on a transfer in two consecutive cycles. It
passes with seeds 1 and 2 and was seen to fail with the verdict latency one cycle short, with two fields of
the crossbar's second beats swapped and on a copy of the verdict queue that may send in consecutive cycles.
The top units' bench drives the verdict buffer in two beats and fails with the beats swapped. The top's
bench passes its workload, review, banks and saturation tests at 41 cycles and fails at 40.

Layout
------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - lane-xb7
     - partition at 9f69a89, 198 request pins on M4 on the east edge
     - 37,190 cells in synthesis (36,931 on lane-xb5), setup +0.8 ps and hold at its 10 ps margin after the
       tree and repair
   * - top-x5
     - top at e74f078 on lane-xb7's tree views, the south row's verdict pins spread up to 45 um below
       the middle channel (5e1720c)
     - 11,308 cells of the top's own logic; after the tree and repair setup misses by 516.2 ps on 1,183
       endpoints, the worst again the key bus to lane 7 (``u_lane7/key_word[6]``), with 3,681 hold cells

The partition of lane-xb7 routed to GDS with 0 router violations (about 110 minutes on 8 threads, the
most of it in detailed routing), in a die of 106.704 x 132.300 um (core 104.54 x 130.14 um at 53.8% with
padding), and the flow's final report reads setup +7.70 ps. A whole run of the sign-off command on its
final database (``signoff run signoff/sfm_lane.toml -D variant=xb7 -j 8``, files of a87d4c1) ends in
SIGNOFF PASS with 28 checks passed and the record's 15 items within their bounds:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   figures: bench_record_interval_cycles=7 synth_cells=37186 die_area_um2=14117 core_area_um2=13605
   cell_area_um2=6533.8 wire_length_um=2.4029e+05 power_mw=43.416 period_ns=0.943
   setup_slack_ns=0.007152 hold_slack_ns=0.00515 timed_endpoints=31128 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS sfm_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Setup is +7.2 ps in func at SS (``rst_n`` to the record input's ready flop), hold +5.2 ps at FF and
+10.4 ps at SS, the port registers lie at most 21.5 ps off their mean arrival (limit 47.15 ps), clock slew
is at most 31.2 ps, the static drop 0.335% on each rail (limit 0.5%), and the deck ran clean on 36 of the
die's 154 windows. Lines and branches are covered in full; mutants are caught at 93.3% of all and 100% of
control by the top's bench alone.

The project's scripts on the same database: the floorplan check passes (four chains of 1,878, 1,878, 1,878
and 1,879 flops, 7,513 scan flops), the clock report reads skew 40.4 ps and insertion 311.9 ps at SS and
29.4 ps and 185.9 ps at FF (limits 80 ps and 600 ps), and the scan shift passes through the four chains.
The rule report finds padding 0 and reserved M6 0 violations, but 24 of 406 non-leaf clock nets with more than the 2 um of pin access, up to
4.3 um on M3 or M4 (16 on lane-xb5), so the rule check fails and the partition is not signed off by the
project's rules.

Global routing of top-x5 after the tree:

.. list-table::
   :header-rows: 1

   * - route
     - top-x3
     - top-x5
   * - probe, no extra iterations
     - 621,942
     - 346,636 (M4 180,618, M6 89,742, M2 33,666)
   * - flow, after 5 extra iterations
     - 24,797 on 13,617 gcells
     - 27,420 on 12,096 gcells
   * - flow, after 10 extra iterations
     - 20,144 on 12,343 gcells
     - 18,140 on 12,092 gcells

The two beats take 44% off the first route, but the flow's iterations leave almost as much as before, and
the flow's route was stopped in its eleventh extra iteration. After ten iterations the overflow lies in
three places:

* the north channel at x = 200 to 280 um (3,658), where the threshold controller (about 2,550 cells), the
  slot and epoch timers stand together at one end of the key store,
* the west channel at y = 30 to 150 um (2,366 vertical), where the verdict buffers now spread up the edge
  with their pins and fill the 11 um of the channel (1,440 flops with the first-beat registers),
* the reserved M6 tracks over the partitions of columns 0 and 1 and the south channel (gcells of capacity 1,
  about 1,800 and 2,200 in the two bins read), with the request, response and repeater nets.

The verdict pins spread over the west edge moved the corner's overflow up the west channel instead of
removing it (5,059 at y = 60 to 90 um after five iterations, 122 after ten).

A probe of top-x5 with the M6 adjustment over the partitions taken off (``make grt-probe LANE_M6=0``), which
models a partition that leaves M6 to the top except for what the router keeps above its M5 obstruction,
reads 270,529 with no extra iterations against 346,636. The partition's own routing uses 3,139 um of M6
out of 242,976 um (lane-xb5), chiefly for its non-leaf clock nets, so it could leave most of M6 to the
top.

What is left
------------

The top still does not route. Its remaining overflow comes from the controllers packed in the north channel,
the verdict buffers in the west channel and the through traffic on the reserved M6 tracks. The next changes
are to spread the north channel's units along the leg, to keep the verdict buffers at the corner end of the
west channel with pins near them, and to give the top more of M6 over the partitions by keeping the
partition's signals on M2 to M5. The key bus to lane 7 sets the top's worst setup path in every run since
top-x3.
