sfm_lane: clock nets below M5
=============================

The rule report of the routed partition found non-leaf clock nets with stretches on M3 and M4 longer than
the 2 um that pin access may take (13 on lane-bal4, 16 on its slew ECO eco2_bal4). The global router puts
them there itself: the guides of ``clknet_leaf_7_clk`` in run lane-bal4 hold a 6.8 um M4 stretch next to
its driver's pin,

.. code-block:: text

   clknet_leaf_7_clk
   82650 3990 83220 4560 M3
   82650 3990 89490 4560 M4
   88920 3990 89490 6840 M5

and the detailed router follows them.

The ECO stage now unroutes every such net and, once the incremental global route has given it new guides,
moves each guide on M2 to M4 to the clock layer of its direction (M6 for horizontal, M5 for vertical). In
the gcells of the net's pins the lower guides stay and the clock layers are added, so that each pin's via
stack reaches them.

.. list-table::
   :header-rows: 1

   * - database
     - nets rerouted
     - rule report, clock layers
     - router violations
     - sign-off
   * - eco2_bal4
     -
     - 16 violations in 368 nets
     - 0
     - SIGNOFF PASS
   * - eco3_bal4 (ECO on eco2_bal4)
     - 16
     - 3 violations, 2.26 to 2.45 um on M3 or M4
     - 0
     - SIGNOFF PASS, 27 checks (setup +6.1 ps, hold +5.8 ps)
   * - eco4_bal4 (ECO on eco3_bal4)
     - 3
     - 6 violations
     - 0
     - not run

.. code-block:: text

   rule padding               0 violations in 10008 checked
   rule reserved_M6           0 violations in 11201 checked
     clock clknet_2_3__leaf_u_record_input\/decode_clk on M3 for 2.412 um
     clock clknet_0_u_stats\/counter_clk\[2\] on M3 for 2.448 um
     clock clknet_4_11_0_clk_regs on M4 for 2.256 um
   rule clock_M5-M6           3 violations in 368 checked

The detailed router leaves the guides where a pin's access needs it, and rerouting the last three moved
others, so a second round made it worse. eco3_bal4 is the partition's best database. On it the project's
scripts give a clock skew of 48.7 ps (SS) and 31.6 ps (FF), insertion of 324.1 and 189.6 ps, a placed
utilization of 58.6% with padding, 12.0% SLVT, and a scan shift through all four chains (6,313 flops)
with every bit right.

Where the router leaves the guides
----------------------------------

In the fifth pass of the top the partition was built again from synthesis at 6 threads (lane-bal4 with
the scripts of 37f7b52), since the machine had lost the build folder. The flow's database gave the same 13
violations in 368 nets, and the ECO stage (``make eco-route-sfm_lane VARIANT=bal4``, 0 router violations,
one hold cell) the same 6 nets with the same lengths as eco_bal4:

.. code-block:: text

     clock clknet_0_u_context_queue\/record_clk\[3\] on M4 for 2.829 um
     clock clknet_0_u_lookup_requester\/mode_clk\[1\] on M4 for 2.04 um
     clock clknet_2_3__leaf_u_record_input\/decode_clk on M3 for 2.52 um
     clock clknet_0_u_stats\/counter_clk\[2\] on M3 for 2.448 um
     clock clknet_0_u_verdict_queue\/data_clk on M4 for 2.292 um
   rule clock_M5-M6           6 violations in 368 checked

In that run the ECO script also clipped each lower guide in a pin's gcell to 0.9 um round the net's pins.
The gcells are 0.57 um wide, so the clip changed no guide, and the change was not kept. Reading the wires
of ``clknet_0_u_verdict_queue/data_clk`` on the ECO's database shows why guides cannot mend the rest: the
net has guides on M2 to M4 only in the gcells of its nine pins, and M5 and M6 guides between them, yet its
M4 wire runs from x = 45.213 to 47.505 um at y = 3.41 um, from the input of ``clock_balance_97`` to that of
``clock_balance_95``, across gcells where its only guide is on M6. The detailed router lays such short
sink-to-sink hops outside the guides. The two loads stand 2.3 um apart, just over the 2 um that pin access
may take; a placement step that keeps the loads of each non-leaf clock net within 2 um of one another,
or of the driver, would be the next attempt, and was not run.

A whole run of the sign-off command on the rebuilt eco_bal4 (``signoff run signoff/sfm_lane.toml -D
variant=eco_bal4 -j 6``, 62 minutes on cores 0 to 5, at 2f75f56's files):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1512 s
   PASS  electrical   13 of 13 items passed, 1509 s
   PASS  ir           2 of 2 items passed, 2523 s
   PASS  drc          3 of 3 items passed, 3265 s
   PASS  gatesim      20 of 20 items passed, 3576 s
   PASS  mutants      2 of 2 items passed, 3748 s
   figures: bench_record_interval_cycles=7 synth_cells=32557 ... setup_slack_ns=0.006184 hold_slack_ns=0.006015
   SIGNOFF PASS sfm_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The partition stays unsigned only for the project's own clock-layer rule above.

Loads moved along their stretch
-------------------------------

The stretches of eco_bal4 are of three kinds. Some run on M4 from a drop beside one of the partition's M5
supply straps to a pin under it (``clkbuf_3_5__f_u_context_queue/record_clk[3]``, 2.83 um from the drop at
x = 71.86 um). Some run straight from one pin to another 2.3 to 2.5 um away (``clkbuf_0_u_stats/counter_clk[2]``
to ``clkbuf_2_3__f_u_stats/counter_clk[2]`` on M3). One joins two M5 columns by a 2.04 um jog on M4. In each
case the cell at one end of the stretch decides its length.

The ECO stage now moves, before the reroute, a load cell whose outline lies within 0.1 um of one end of each
stretch along the stretch to 1 um from its other end, and the legalizer takes it to the nearest free site
with every unchanged cell locked (``flow/eco_route.tcl``). The nets of the moved cells get lifted guides like
every net that had a stretch. On the flow's database of lane-bal4 (``make eco-route-sfm_lane VARIANT=bal4
ECO_OUT=build/flow/sfm_lane/results/asap7/sfm_lane/eco_moves_bal4``, 6 threads on cores 8 to 13, 46 minutes)
the stage moved 15 cells of the tree (13 buffers, a delay buffer and a clock gate) by 1.0 to 5.3 um, found
no load at 14 stretches, rerouted 21 clock nets on lifted guides and ended with 0 router violations:

.. code-block:: text

   before   setup slow     5.9 fast    74.2   hold slow    11.0 fast     5.9   hold misses slow    0 fast    0
   eco: 15 clock loads moved
   eco: 1 cells added, 16 new, resized or moved, 29 nets to reroute
   eco: 21 clock nets with stretches below M5 to reroute
   eco: 0 routing violations
   after    setup slow     6.0 fast    74.2   hold slow    10.7 fast     6.0   hold misses slow    0 fast    0

The rule report on its ``6_final.odb`` (``make rules-sfm_lane DB=...``):

.. code-block:: text

   rule padding               0 violations in 10008 checked
   rule reserved_M6           0 violations in 11193 checked
     clock clknet_0_u_context_queue\/record_clk\[3\] on M4 for 2.829 um
     clock clknet_0_u_lookup_requester\/mode_clk\[1\] on M4 for 2.04 um
     clock clknet_0_u_verdict_queue\/data_clk on M4 for 2.292 um
   rule clock_M5-M6           3 violations in 368 checked

The stretches on ``decode_clk``, ``counter_clk[2]`` and the two nets of the sixth kind are gone. The three
that stay are the nets and lengths of eco_bal4, which the reroute on lifted guides lays, so the moves made
from the flow's wires do not reach them.

A second round of the stage on eco_moves_bal4 (variant eco_moves2_bal4), with the search widened to the
load cell that lies across either end of a stretch within 3 um (a change that the script does not keep),
found loads for all three stretches and moved five buffers by 1.0 to 1.8 um. Its detailed route first stopped on a pin without
access (DRT-1231 on ``u_key_copy/previous_word[2][8]$_SDFF_PN0_/SE``, whose net was unrouted as the script
provides), then fell from 356 violations to 82 at its fourth iteration and kept 82 to the 64th (74 metal
spacing, 6 shorts, 2 cut rules), on M1 and M2 at the pins of the engines' message-clock nets, which the
first round had lifted and which lie far from the moved cells. The stage writes no database with router
violations, so that round was not kept, and its cause was not found. eco_moves_bal4 is the partition's
database from this pass on.

A whole run of the sign-off command on eco_moves_bal4 (``signoff run signoff/sfm_lane.toml -D
variant=eco_moves_bal4 -j 6``, 58 minutes on cores 8 to 13, at f9e6d82's files):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 428 s
   PASS  clocks       10 of 10 items passed, 1829 s
   PASS  ir           2 of 2 items passed, 2575 s
   PASS  drc          3 of 3 items passed, 3057 s
   PASS  gatesim      20 of 20 items passed, 3251 s
   PASS  mutants      2 of 2 items passed, 3464 s
   figures: ... setup_slack_ns=0.006229 hold_slack_ns=0.006027 timed_endpoints=26336 ...
   SIGNOFF PASS sfm_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The port registers lie within 22.7 ps of their mean arrival at SS (47.15 ps allowed; 18.2 ps on eco_bal4),
the static drop is 0.334% on each rail, and the deck leaves 25,289 unjudged markers in the 14 rules that
stock blocks break too. On the same database ``make clock-reports-sfm_lane VARIANT_sfm_lane=eco_moves_bal4``
reads 48.6 ps of skew and 324.0 ps of insertion at SS (31.5 ps and 189.6 ps at FF), and the floorplan
check and the scan shift through the four chains (6,313 flops) pass.

Clock cells clear of the straps
-------------------------------

The stretches of ``clknet_0_u_context_queue/record_clk[3]`` on eco_moves_bal4 run on M4 from an M5 column
at x = 71.856 um to the inputs of ``clkbuf_3_5__f_u_context_queue/record_clk[3]`` (x = 74.665 um, 2.829 um)
and ``clkbuf_3_7__f_...`` (x = 74.125 um, 2.289 um). Both pins lie under the partition's M5 supply pair
from x = 74.064 to 74.64 um, and there the straps come in pairs about every 1.35 um, so the router finds no
free M5 track above the pins. At 371b35c the ECO stage first moved each cell with a pin on a non-leaf clock
net under a strap (with two M5 pitches of clearance) along its row, by the fewest sites that cleared all such
pins, to free sites only, and then made the moves along a stretch as before (run eco_straps_bal4, ``make
eco-route-sfm_lane VARIANT=bal4 ECO_OUT=.../eco_straps_bal4``, 8 threads on cores 6 to 13, 54 minutes):

.. code-block:: text

   eco: 191 clock cells moved clear of the M5 straps, 324 without a free clear site within 16
   eco: 203 clock loads moved
   eco: 11 clock pins of the moved cells under the M5 straps after legalization
   eco: 1 cells added, 204 new, resized or moved, 301 nets to reroute
   eco: 173 clock nets with stretches below M5 to reroute
   eco: 244 routing violations

The first detailed route stopped on a pin without access (``u_stats/stat_data[7]$_SDFF_PN0_/SE``), whose
net the stage unrouted. The second fell from 1,355 violations to 244 and kept 244 to its last iteration,
most of them metal spacing on M1 (73) and M2 (102). The stage writes no database with router violations,
so the rule report was not run on it, and ab13cc7 takes the clearance out again. A first version of the
same step that moved the cells without looking for free sites had its moves undone by the legalizer (392
of the pins back under the straps) and stopped on the clock port's net, which has no driving cell, before
its reroute. eco_moves_bal4 stays the partition's database, with 3 clock-layer misses.

