balaka_sfm fifth pass: what crosses the channels, fences for every unit, the statistics chain
=============================================================================================

The fifth pass counted the wires that the global route of top-g8 carries across the die, took the
statistics wires and the core's single reset stage out of the top's netlist, and gave every unit of the top
a fence beside the wires it serves. Figures are the flow's own at SS (943 ps) with placement parasitics,
unless a line says otherwise, and placement figures come from ``make timing-balaka_sfm`` on each run's
``3_place.odb``. Runs top-g8 and top-g9 use the partition's views of eco_bal4. The machine stopped during
the tree stage of top-g10 and took the build folder with it, so top-g10 was run again from synthesis on
the views of the partition's tree database (``make lane-abstract`` on ``4_cts.odb`` of lane-bal4, run
again at 6 threads), with placement on 3 threads and the tree stage and global routing on 8; the figures
of top-g10 here are those of that run. Its synthesis gave the same 36,399 cells.

What crosses the die
--------------------

``make route-cut-balaka_sfm VARIANT=g8`` reads the router's guides of top-g8 and counts the nets with a
guide on a horizontal layer across a vertical cut at x = 170 um, between columns 1 and 2, by band of y:
the south channel, the south row of lanes, the middle channel, the north row and the north channel
(``flow/route_cut.py``). ``flow/route_cut.tcl`` then follows each net through buffers to the units at its
ends. At that cut in top-g8:

.. list-table::
   :header-rows: 1

   * - band
     - y (um)
     - nets
     - by layer
   * - south channel
     - 0 to 11.968
     - 790
     - M2 384, M4 280, M6 182
   * - south row
     - 11.968 to 136.708
     - 653
     - M2 97, M4 214, M6 345
   * - middle channel
     - 136.708 to 147.648
     - 596
     -
   * - north row
     - 147.648 to 272.388
     - 416
     -
   * - north channel
     - 272.388 to 284.04
     - 1
     -

Over a lane the top may use only the reserved quarter of M6: the M2 and M4 guides over the south row are
overflow, with no capacity under them. The south half (south channel and south row) carries 1,443 nets. Its
horizontal capacity is the south channel's M2, M4 and M6 tracks (332, 249 and 187 over 11.968 um) and the
reserved quarter of M6 over the row (487), 1,255 tracks, or 941 with the router's 25% adjustment of each
layer. The north half carries 1,013 nets (992 in the commit message of 37f7b52, which counted before the
north channel's one net was added) against about 1,450 tracks. By the units at their ends, over all bands:
the request crossbar from the lanes to the bank arbiters about 712 nets, the lanes' verdicts to the verdict
buffers at the west edge about 300, the lanes' statistics to the register block about 270, the arbiters'
own nets about 365 (the unfenced arbiters stretched along the vertical channels: bank 3's from x = 222 to
232 um and y = 144 to 213 um), and the register port's records to the lanes about 170.

The widths that bound these tracks are the specification's: channels of at most 12 um, partitions routed on
M1 to M6 with every fourth M6 track left to the top, the top on M1 to M7 with M7 running north and south. At
this cut the south half's wires outnumber its tracks by half, so no placement of the present netlist routes
there, and each of the fixes below takes wires out of it or out of the west channel.

RTL changes
-----------

.. list-table::
   :header-rows: 1

   * - finding
     - change (622e2f6)
     - test
   * - The statistics of all eight lanes (256 wires) ran to the register block at the west edge; 130 of
       them crossed the cut in the south half, and they pulled the register block along 213 um of
       channel in top-g8.
     - A registered OR chain beside the lanes (``g_stat[i].link``): the register block names a lane and a
       counter, each lane's link passes its own counter or its neighbour's value on, south 7, 6, 4, 2, 0
       and north 5, 3, 1, and ``stat_value`` is the OR of the two chains' ends. ``STAT_DATA`` reads a
       counter one to five cycles late (``doc/interface.rst``). The top loses 783 cells in synthesis
       (36,399 against 37,182).
     - top bench, all ten runs of the sign-off command; ``make test-top-units``; the function run below
   * - The core's reset stage at the west edge reset the verdict buffers, the key store, the timers and
       the threshold controller: -371.6 ps at placement in top-g8, 328 endpoints in ``u_key_store``.
     - ``sfm_reset_pipe`` gives the register block (``register_rst_n``) and the controllers
       (``control_rst_n``) a reset stage each, so that each stands with its units.
     - ``make reset-x``; top bench

A function run of the sign-off command at 622e2f6 (``signoff run signoff/balaka_sfm.toml --only
lock,design,bench,coverage,mutants -j 3``) passed all five checks: 100% of lines, 99.46% of branches, 30 of
30 mutants and 19 of 20 control mutants caught (the same survivor as before, the arbiters' response mask
pipeline reset), record interval 7.0 cycles.

Bench
-----

The review run's hazard trials drew a first destination whose bank row had no room for a second flow, so
with seeds 3 and 4 the bench's model stopped (``model: no free bucket in bank 7``). f3c8048 draws the first
destination again until the model has room for a sibling (``sibling_room``, which fails after 64 draws),
and gives the review run a watchdog of 200 us. Seeds 1, 3, 4, 5, 6 and 7 of ``test=review`` pass; seed 3
needs 126 us.

Fences
------

37f7b52 gives every unit a fence (``flow/balaka_sfm/fences.tcl``): the arbiter and capture buffer of lanes
0 to 5 in the channel that their lane faces, with the lane's debug register, reset stage and statistics
link; the verdict buffers and the core's reset stage in the west channel up to the middle channel; the
register port and register block above them, beside their pins; the key store, the threshold controller
and the timers in the north channel along the leg (x = 10.7 to 334.4 um), which no other logic used. The
corner fence of R9 still does not legalize, so lanes 6 and 7 keep their units unfenced.

In run top-g9 (the netlist of top-g8 with the new fences) the tree step's own legalization left 171 cells
of the west fence unplaced (DPL-0036), because it ran at the default reach. ``flow/balaka_sfm/setup.tcl``
now makes every call of ``detailed_placement`` without arguments use the block's reach.

.. list-table::
   :header-rows: 1

   * - figure at placement
     - top-g8
     - top-g9
     - top-g10
   * - RTL
     - d6fa7e3
     - d6fa7e3
     - 622e2f6
   * - top's own cells in synthesis
     - 37,182
     - 37,182
     - 36,399
   * - buffers of placement repair
     - 2,410
     - 5,170
     - 4,863
   * - fence use
     - west 39% of rows
     - lanes 48 to 53%, west 57% (1,355 of its own buffers), register 20%, north 25%
     - lanes 51 to 56%, west 47% (964 buffers), register 15%, north 25%
   * - WNS
     - -371.6 ps
     - -530.5 ps
     - -729.6 ps
   * - TNS
     - -179,181 ps
     - -343,452 ps
     - -197,386 ps
   * - worst path
     - core reset stage to ``g_verdict[7]`` and ``u_key_store``
     - debug request to arbiter 0 (-530), arbiter 3's own loop (-521)
     - the arbiters' own loops (bank 3, 53 endpoints)
   * - hold (flow, before repair)
     - 
     - -77.9 ps
     - -78.9 ps

The reset paths left the top of the list in top-g10, and so did the register block. The arbiters' own loop,
from the registered picked index through the compare, the grant and the next pick back to the index flops,
now leads (banks 3, 2, 0, 1 and 5 at -729.6 to -399.4 ps), since the arbiter's fence is a channel 11 um high
and a lane long: its flops and comparators spread along it.

Run top-g10: the tree and global routing
----------------------------------------

After the tree, setup repair of top-g10 ended at -469.4 ps on ``g_bank[3].u_arbiter/bank_req_index[22]``,
the arbiter's own loop, with a TNS of -249.0 ns on 2,284 endpoints (top-g8: -238.0 ps and -7.4 ns on 1,639),
after 1,777 s of repair. Hold repair met its 15 ps margin with 3,702 hold cells (top-g8: 4,361).

.. code-block:: text

   repair_timing -setup:  final | 66 | 4100 | 220 | 0 | 275 | +0.0% | -469.448 | -249026.0 | -336620.9 | 2284 | g_bank\[3\].u_arbiter/bank_req_index\[22\]$_SDFF_PN0_/D
   [INFO RSZ-0046] Found 1664 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3702 hold buffers.

Global routing (no extra iterations) overflows by 1,611,292, two and a half times top-g8's 637,909, almost
all of it on the horizontal layers:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              860334       1043958          121.34%            92 /  1 / 687291
   M3             1051982        504749           47.98%             2 / 72 / 39806
   M4              846377        868292          102.59%            63 /  1 / 493131
   M5              774711        332464           42.91%             2 / 43 / 28145
   M6              845960        791898           93.61%            67 /  1 / 338844
   M7             1969383        518228           26.31%             3 / 23 / 24075
   Total          6348747       4059589           63.94%            229 / 141 / 1611292

``make route-cut-balaka_sfm VARIANT=g10`` at the same cut, which runs through the middle of lane 2's fence
in the south channel and lane 3's in the middle channel:

.. list-table::
   :header-rows: 1

   * - band
     - top-g8 nets
     - top-g10 nets
     - top-g10 by layer
     - top-g10, the largest group by units
   * - south channel
     - 790
     - 2,138
     - M2 1,065, M4 778, M6 409
     - 1,042 inside ``g_bank[2].u_arbiter``
   * - south row
     - 653
     - 1,082
     - M2 287, M4 280, M6 519
     -
   * - middle channel
     - 596
     - 1,783
     - M2 1,204, M4 366, M6 276
     - 690 inside ``g_bank[3].u_arbiter``
   * - north row
     - 416
     - 453
     - M2 85, M4 131, M6 242
     - 154 from the lanes to the arbiters
   * - north channel
     - 1
     - 12
     -
     - 12 from the lanes to the threshold controller and the key store

A fenced arbiter (2,737 cells in synthesis; with its capture buffer and buffers about 3,300 cells in a
strip 100 um long and 11 um high) lays nearly all of its own wires
east and west: at the cut, 1,042 of lane 2's arbiter's own nets alone exceed the 768 tracks of the whole
south channel. Unfenced, as in top-g8, the arbiters had stretched along the vertical channels, where their
wires run north and south on M3, M5 and M7, which have room. The fences therefore fix the units' place
but not their wires: an arbiter of the present size does not fit a 12 um channel under its lane, in wires
as in timing (its loop spans the strip: -729.6 ps at placement, -469.4 ps after the tree).

Run top-g11: the arbiters out of the fences
-------------------------------------------

``FENCE_ARBITERS = 0`` (``flow/balaka_sfm/config.mk``, now the default) leaves each arbiter and its debug
register out of its lane's fence; the capture buffer, reset stage and statistics link stay in it, and the
west, register and north fences stand as in top-g10. Run top-g11 started from the synthesis and floorplan
of top-g10 (the same files, copied) and ran placement, the tree and global routing on 8 threads. The
arbiters again stretch along the vertical channels between the columns
(``doc/images/balaka_sfm_place.png``, made from this run's tree database).

.. list-table::
   :header-rows: 1

   * - figure
     - top-g8
     - top-g10
     - top-g11
   * - WNS at placement
     - -371.6 ps
     - -729.6 ps
     - -349.1 ps (``scan_en``, which only the flow leaves free); -295.3 ps in bank 5's arbiter loop
   * - TNS at placement
     - -179,181 ps
     - -197,386 ps
     - -84,235 ps
   * - setup after the tree and repair
     - -238.0 ps, -7.4 ns on 1,639 endpoints
     - -469.4 ps, -249.0 ns on 2,284
     - -283.4 ps (``g_bank[3].u_arbiter/bank_req_index[24]``), -25.3 ns on 1,802
   * - hold cells at the 15 ps margin
     - 4,361
     - 3,702
     - 4,361
   * - global-route overflow (no extra iterations)
     - 637,909
     - 1,611,292
     - 467,422
   * - nets across x = 170 um, south channel and south row
     - 790 + 653
     - 2,138 + 1,082
     - 628 + 728

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              860816        524855           60.97%            50 /  1 / 139363
   M3             1051982        449915           42.77%             2 / 11 / 9477
   M4              846377        544840           64.37%            22 /  1 / 169295
   M5              774711        293309           37.86%             1 /  9 / 4209
   M6              845960        586641           69.35%            33 /  2 / 138861
   M7             1969383        498286           25.30%             1 /  7 / 6217
   Total          6349229       2897846           45.64%            109 / 31 / 467422

Top-g11 has the least overflow of any run of the top (558,797 on top-g2 before it), and the vertical
overflow of top-g8 in the west channel is gone (M3 9,477 against 120,310): the key store, the statistics and
the register block no longer load that channel. What remains is horizontal, on M2, M4 and M6. At the cut,
the south half still carries 1,356 nets against 1,255 tracks (941 at the router's adjustment); the largest
groups there are the lanes' requests to the arbiters (267 over the south row, 57 in the south channel), nets
from die pins to the lanes (192 in the south channel), the verdicts to the west edge (139 and 81) and the
lanes' nets to the capture buffers (about 200).

Conclusion
----------

At the cut through the south half, the specification's channels and the reserved quarter of M6 give 1,255
horizontal tracks (941 at the router's adjustment) where the global route of top-g8 carried 1,443 nets and
that of top-g11 1,356. The statistics chain and the fences of the register block and the controllers took
the vertical overflow out of the west channel. Fencing each arbiter under its lane, as the specification
places it, made the horizontal load far worse (top-g10), since the arbiter's own wires then run along the
channel; standing in the vertical channels (top-g11), the arbiters leave the least overflow yet, 467,422.
Six different attempts have now left the top unroutable: the stock flow; open reserved tracks with fences,
tree and scan grouping; smaller arbiters; the router's model of the lanes; fewer wires with a fence for
every unit; and the same with the arbiters in the vertical channels. What limits the top is the horizontal
capacity of the south half against the buses that every lane of the south row sends west or to every bank:
requests to all eight arbiters, verdicts to the west edge, and responses through the capture buffers.

Not run, and judged by reasoning only: a request sent over two cycles would halve the crossbar's wires.
The lookup budget of 11 cycles has 4 to spare, and a lane issues a lookup once in its 7-cycle record
interval, with a mode operation after some decisions; but after contention up to four responses can reach
a lane in consecutive cycles, and the queue that their mode operations would then need has not been
bounded. The crossbar alone (about 712 nets over all bands) does not close the gap in the south half at
half its width either, so such a change would have to come with a second one, such as verdict ports
nearer their lanes, where the specification's pin plan puts them at the west edge.

Not run
-------

Detailed routing of top-g11, since its global route overflows; GDS, the layout checks, a whole sign-off
run and flat timing of the top. The tree stage and global routing of top-g9 were begun and cut off with the
machine; they were not run again, since top-g10 has the same fences at the present RTL.
