balaka_sfm thirteenth pass: the top's global route on the partition's real M6
=============================================================================

The twelfth pass left the top's global route at 18,140 after ten extra iterations (top-x5), in three
places: the north channel where the controllers stood together, the west channel beside the verdict
buffers, and M6 over the partitions. This pass read each of them again and changed the floorplan, the
fences and the model of the partition that the top routes over. The RTL is that of 9f69a89 in every run.

Partition
---------

A whole run of the sign-off command on lane-xb7 (files of a87d4c1) passes, as the twelfth pass record
gives. The ECO stage that moves the clock loads of stretches below M5 and reroutes those nets on lifted
guides (``make eco-route-sfm_lane VARIANT=xb7``, 6 threads) found 34 such nets, repaired hold at FF from
+3.7 ps to +5.1 ps with its own estimate, and then stopped in detailed routing with DRT-0218 (a guide not
connected to the design) on ``clknet_leaf_16_clk`` and ``clknet_leaf_15_clk``, the two nets whose clock
gates it had moved. No database was written, and the rule report's 24 nets stand.

Timing of top-x5 on the routed partition's views
------------------------------------------------

The twelfth pass read -516.2 ps on the key bus to lane 7 from the flow's report after the tree, which was
timed on lane-xb7's views from its tree database. The project's timing report
(``make timing-balaka_sfm DB=.../x5/4_cts.odb``, placement parasitics) on the routed partition's views
reads -478.4 ps and a TNS of -31.6 ns, and no path into lane 7 fails. The worst endpoint is a scan input
(``u_epoch/remaining[19]`` from ``halve_start``), which the flow's SDC times because it leaves ``scan_en``
free; the function mode of sign-off holds ``scan_en`` at 0. The largest groups are the register block's
reset stage to the threshold controller (133 endpoints, -175.7 ps), the key store (137, -97.4 ps), the
slot and epoch timers (69, -120.1 ps) and the threshold controller's own paths (86, -97.4 ps).

Global routing
--------------

Each run starts from synthesis at the commit named unless it says otherwise, and its global route after
the tree is the flow's (``do-5_1_grt``) with up to 60 extra iterations, 4 threads, a congestion report
every five. Overflow is the sum over the report's congested gcells.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - after 5
     - after 10
     - after 15
     - after 20
     - after 25
   * - top-x5
     - twelfth pass (e74f078)
     - 27,317
     - 18,242
     - 16,584
     - stopped
     -
   * - top-x7
     - each verdict port on a span of its own on the west edge; north and west fences spread evenly along
       their long side (51127e4)
     - 13,648
     - 12,503
     - 11,423
     - 12,584
     - 11,881, stopped
   * - top-x8
     - top-x7's tree database, M6 over the partitions not adjusted (the router's own halving left)
     - 11,736
     - 8,182
     - 7,684
     - 5,487
     - 5,049, stopped
   * - top-x10
     - top-x7's tree database read again with the partition's flow LEF without M5 and M6 obstructions
       (``make relef-balaka_sfm``), M5 closed by a capacity adjustment, M6 free but for the supply pins
       (ce02d64)
     - 483
     - 273
     - 178
     - 127
     - 123 (44 after 30, 17 after 40, 6 after 45, 2 on 2 gcells after 50, 36 after 55; stopped)
   * - top-x9
     - the same model from synthesis at 0f8f756, through the tree
     - 541
     - 432
     - 196
     - 126
     - 48 after 30; stopped

Verdict pins. The pins are placed before any cell, so each port's 74 verdict pins were spread over the
whole group of the west edge, and its buffer with them. In top-x5 after five iterations 8,349 of the
vertical overflow lay in the west channel beside the south row, most of it on the verdict buffers' own
nets and port nets. Each port now takes 19.6 um (south row, ports 7, 6, 4, 2 and 0 from the south) or
13.3 um (north row, ports 1, 3 and 5) of its group, the ports of the furthest lanes nearest the channel by
which their verdicts arrive (design review R35). The probe with no extra iterations reads 3,645 vertical in
that column against 9,968 for top-x5, and top-x7's route 328 vertical in all after 15 iterations against
4,445.

Spread fences. The fences kept global placement's clusters in the linear map of their boxes; the north
and west fences now place their members evenly along the long side in their placed order. Alone (top-x6,
probe with no extra iterations, 340,027 against 346,636) this took the north channel's horizontal
overflow from 1,263 to 404 and the vertical over the north row from 4,252 to 2,713, but the west column's
vertical rose from 9,968 to 11,154 until the verdict pins had spans of their own.

M6 over the partitions. After top-x7's route the horizontal overflow over the south row lay over the
partitions, in gcells of capacity 1 to 3. The partition's abstract blocked M6 on every track but the
reserved quarter, and the global router halves M6 again above a macro's M5 obstruction, so the top saw a
quarter of M6 there, while the partition's own M6 is its supply pin groups and 3,150 um of clock stretches
(750 lines in lane-xb7). The abstract now blocks M6 only on those wires, and the top's flow reads the
partition without its M5 and M6 obstructions, closes M5 over it by a capacity adjustment and lays both
down as blockages for the detailed router, the M5 one 0.2 um clear of the partition's south edge, where
its M5 pins stand (every M5 wire of lane-xb7 within 0.2 um of that edge belongs to a net with a pin there)
(design review R34). top-x8, with the M6 adjustment alone taken off, shows the router's halving: 5,049 after
25 iterations.

top-x9, the same model built from synthesis with ``LANE_VIEWS`` on the new abstract, first stopped after
the tree: the tree builder left the clock input of lane 5's verdict spare gate (``u_spare_gate/u_icg``,
whose registers the clock region code had split between three regions) without a net, and the leaf
balancing then found a register whose clock path ends there. The gate and the head gate's clone for the
middle channel were the two sinks of the tap ``clock_region_h1_0_gates``; the tree builder read both clock
pins at one point (``Original sink region: [(3860, 150005), (3860, 150005)]``) and its report gives that
net one sink. A net of one or two sinks now gets no tree and is driven by its tap as it stands (0f8f756),
and top-x9 then passes the tree with 52 balancing buffers and 3,436 hold cells. top-x10 was made from
top-x7's tree database before that fix.

top-x11, top-x10's database with 20 extra iterations and ``ALLOW_CONGESTION=1`` to go on to detailed
routing, stopped in the flow's global route step after the route (127 left): the flow's
``estimate_parasitics -global_routing`` after the incremental route of its power recovery failed with
EST-0005, so no database for detailed routing was written.

What is left
------------

top-x10's global route reached 2 on 2 gcells after 50 extra iterations and rose again to 36 after 55, so
the router alone does not end at zero; top-x9's from synthesis follows it (126 after 20 against 127, 48
after 30). Both were stopped there. No detailed route has been made on the
new model, and a congested route does not reach it (top-x11). The top's setup misses are now in its
own units (the reset stage of the register block to the controllers in the north channel) rather than on
the buses to the far lanes.
