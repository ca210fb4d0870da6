balaka_sfm sixth pass: the first iteration of detailed routing, and where the tracks are
========================================================================================

The sixth pass took the top's best placement, top-g11 (RTL of 622e2f6, scripts of 9c5f8e9), through the
first iteration of detailed routing, tried its global route with extra iterations, and wrote the partition's
views from its new routed database, eco_moves_bal4 (``runs/sfm_lane_clock_layers.rst``). Placement, the tree
and both routes of top-g11 rest on the views of lane-bal4's tree database, so their timing figures are
estimates in that respect as well as in the macro's typical-only view.

Detailed routing of top-g11
---------------------------

The detailed route ran from ``5_1_grt.odb`` of top-g11 on 8 threads, cores 0 to 7, meant to stop after its
first iteration (``make -f $FLOW_HOME/Makefile ... FLOW_VARIANT=g11 NUM_CORES=8 DETAILED_ROUTE_END_ITERATION=1
SKIP_ANTENNA_REPAIR_POST_DRT=1 ALLOW_CONGESTION=1 do-5_2_route``, with the project's other settings as
``make`` gives them). A first start was stopped at 10% and started again at once with the same settings,
which reached 10% with the same count. Pin access took 2 minutes and track assignment 2, and the first
iteration:

.. list-table::
   :header-rows: 1

   * - share of the first iteration
     - violations
     - elapsed (h:mm)
   * - 10%
     - 108,987
     - 0:19
   * - 30%
     - 207,212
     - 0:48
   * - 50%
     - 544,710
     - 1:29
   * - 70%
     - 646,512
     - 2:27
   * - 90%
     - 938,307
     - 3:24
   * - 100%
     - 1,112,238
     - 3:40

The iteration ended with 1,146,221 violations on 1,700,889 um of wire and 1,221,032 vias, most of them shorts
and end-of-line keep-outs on the horizontal layers and on M5:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1146221.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0  18142      0  47837      0  37762      0  31396      0
   Metal Spacing       61   5823      0   9913      0   4273      0   5088      0  29569      0   2482
   Short                0  75956   6783  43382   2853  55928   7907  81717  18073  94317  12297  17416
   eolKeepOut           0  27051      0  29782      0  47930      0 146771      0 201893      0  29625

The router then began a second iteration (``-droute_end_iter 1`` allows iterations 0 and 1), which was
stopped, since the first had taken 3 h 40 min and the router writes its database only at the end. The top
therefore still has no routed database, GDS or final netlist, and the finishing stages, flat timing and the
hand-off views that were to follow were not run. The detailed route of top-g2 in the third pass had
reached 10% with 187,269 violations, and top-g11 reaches 10% with 108,987. The shorts (most on M6, M5 and
M2) were not mapped against the global route's overflow.

Global routing with extra iterations
------------------------------------

The router's rip-up and reroute was given the tree database of top-g11 (``make grt-probe
DB=.../g11/4_cts.odb``, one thread on core 14), first with 40 extra iterations and then with 10. The first
probe reached iteration 21 in 2 h 56 min and was stopped, since its iterations had slowed from about 5 to
20 minutes each. The second ran three rounds of nine iterations each (``Start extra iteration 1/10`` to
``9/10``, then from 1 again) in 1 h 52 min and was stopped in its fourth. Neither printed an overflow
figure before it was stopped, so this pass has no overflow after extra iterations for top-g11. The figures of the earlier passes stand
(top-m6 of the second pass: 692,950 after ten iterations in 16 minutes).

The partition's views
---------------------

``make lane-abstract DB=build/flow/sfm_lane/results/asap7/sfm_lane/eco_moves_bal4/6_final.odb`` wrote the
partition's LEF, its GDS and one Liberty view a corner, each corner in a session of its own and from the
SDC without a driving cell on the clock port, from the routed database with its extracted parasitics (4
minutes on 6 threads). These replace the views of lane-bal4's tree database in the top's later runs. The two LEFs
have the same pins and differ only in the obstructions, which reach 0.1 um further north (123.779 against
123.677 um) and hold two more M6 lines there.

Where the tracks are
--------------------

At the cut x = 170 um the global route of top-g11 carries 2,091 nets on horizontal layers. The
specification's outline gives these bands their tracks (M2, M4 and M6 in the channels at pitches of 36, 48
and 64 nm, and every fourth M6 track over a row of lanes):

.. list-table::
   :header-rows: 1

   * - band
     - height (um)
     - tracks
     - nets of top-g11
   * - south channel
     - 11.968
     - 768
     - 628
   * - south row
     - 124.74
     - 487
     - 728
   * - middle channel
     - 10.94
     - 700
     - 564
   * - north row
     - 124.74
     - 487
     - 138
   * - north channel
     - 11.652
     - 747
     - 33

Over the whole height the cut has 3,189 tracks, 2,392 at the router's 25% adjustment, so the nets would fill
87% of them if they were spread evenly. They are not: the south half carries 1,356 nets on 1,255 tracks,
and the north row and north channel 171 on 1,234. The nets of the south half begin and end at the pins of
the south row's lanes, on their south edge, and at the arbiters and capture buffers in the channels beside
them. To reach the north half such a net has to climb through a row of lanes on M7 and come back, 250 um or
more out of its way.

Two kinds of change would move or remove these nets, and neither was made in this pass. The first is the
partition's pin plan: with the crossbar's pins (lane request, bank request and response, delivered
response) on the partition's north edge and the record, verdict and register pins on its south edge, the
south row's crossbar would use the middle channel and the north row's the north channel, which now carries
33 nets. The specification's floorplan puts every signal pin on the south edge, so this is a change of the
architecture and needs its own review before the partition is built again. The second narrows the buses:
the capture buffer beside a lane sees that lane's requests, and one lane's requests to one bank are granted,
and so answered, in the order they were sent, so the buffer can take a response's tag from its own record
of the requests rather than from the bank's broadcast (16 wires for each of the eight banks); and a verdict
can cross the die in two beats of 36 bits (36 wires for each of the four to six lanes whose verdicts cross
the cut). By count alone these take about 270 to 340 nets off the cut, not enough for the south half
without the first change.
