balaka_sfm eighth pass: fewer crossbar wires, and the first routed top database
===============================================================================

The seventh pass ended with fewer wires across the die as the change left to try
(``runs/balaka_sfm_seventh_pass.rst``). This pass made it in the top's RTL (run top-g15), judged it at
the global route of its placement against the same placement of the old RTL (top-g11s), and took it out
again. In parallel the detailed route of top-g11 was run to the end of its first iteration, so that the top
has a routed database for the finishing stages, however dirty.

Fewer wires: top-g15
--------------------

At ec44e50 the response buses lose the requester masks and tags. The capture buffer beside each lane
keeps the operation and tag of its lane's last request to each bank, sees the lane's credit pulses at the
lane's pins and captures a bank's response exactly three cycles after a credit pulse for a lookup. The
arbiters keep a delay line for the debug lookup's grant alone, and the request buses no longer carry
tags to the arbiters. A verdict pack beside each lane puts the cookie and the MSS into one field, so a
verdict crosses to the west edge on 56 wires in place of 72. Together these take 192 point-to-point mask
and tag wires, 16 request wires and 128 verdict wires off the die. The partition is unchanged.

The unit bench of the top's units was extended for the new capture buffer (grants out of order, a
response a cycle early and a cycle late, the lane's next request to a bank before the response to its last
one) and fails on a delay of four cycles and on a buffer that ignores the operation (14 and 4 errors). The
arbiter proof (``make equiv-arbiter``) compares the debug bit with bit 8 of the old mask and passes, and
fails on its planted fault. The top's bench passes (``signoff run signoff/balaka_sfm.toml --only
lock,design,bench``), and ``make reset-x`` passes once the capture buffer's tag flops, which have no
reset, are listed. Coverage and mutants were not run on this RTL.

Synthesis gives the top 39,405 cells, 3,006 more than at 622e2f6: the arbiters lose 1,120, and the
capture buffers gain 3,712 (599 to 1,063 cells each, 74 to 170 flops).

Global placement of top-g15 diverged with the flow's settings, on 4 threads and again on 7:

.. code-block:: text

   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
        2390 |   0.2649 |  1.175622e+06 |   -0.10% |  4.50e-06 |
        2400 |   0.3029 |  1.254730e+06 |   +6.73% |  6.58e-06 |
        2410 |   0.6365 |  2.382255e+06 |  +89.86% |  8.97e-06 |
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

top-g11 had diverged in the same way (``GPL-0324``, at iteration 1210), but after the second
timing-driven iteration at an overflow of 0.19, whose snapshot the placer went back to (``GPL-0999 Revert
to iter: 1176 overflow: 0.217``). top-g15 diverges at an overflow of 0.23 to 0.26, before that iteration,
so there is no snapshot. A run that ended the
routability loop at a target of 1.15 diverged at the same point. Both placements were therefore made
again with one setting added, ``GLOBAL_PLACEMENT_ARGS=-overflow 0.27``, which stops global placement
before the divergence: top-g15 at ec44e50 (4 threads) and top-g11s, the RTL and floorplan of top-g11
from its saved floorplan with the partition's present views (3 threads). Both then went through the
flow's resizing and detailed placement, and ``make grt-probe`` routed each placement globally with no
extra iterations (7 and 3 threads).

.. list-table::
   :header-rows: 1

   * - figure
     - top-g11s
     - top-g15
   * - cells of the top's own logic (synthesis)
     - 36,399
     - 39,405
   * - placer's least weighted routing congestion
     - 1.183
     - 1.132
   * - setup at detailed placement (ps)
     - -724.1
     - -524.6
   * - global-route wirelength (um)
     - 1,773,004
     - 1,692,274
   * - overflow M2
     - 144,034
     - 155,649
   * - overflow M4
     - 175,215
     - 157,024
   * - overflow M6
     - 136,065
     - 141,172
   * - overflow, all layers
     - 464,106
     - 467,120

The wires are 4.6% shorter, but the overflow is not less. By band (``make congestion-bands-balaka_sfm``),
top-g15 moves it into the channels beside the lanes, where its larger capture buffers stand: horizontal
overflow in the south channel 8,668 against 5,000, in the middle channel 4,875 against 2,398, and
vertical overflow over the north row between x = 57 and 114 um 10,710 against 2,211. The wires that
this change removes are long ones, while the congested gcells hold the local wiring of the units in the
channels together with the through traffic. The change is taken out again (4f207b6), since it adds
3,006 cells and does not make the top more routable. The comparison also shows that top-g11's placement,
stopped by its divergence at 0.217, overflowed less (409,126) than the same design stopped at 0.27.

The first routed database of the top: top-g11r
----------------------------------------------

top-g11r is top-g11 (RTL of 622e2f6, which the present RTL equals) taken from its saved global route
through detailed routing, fill, the final report and the GDS, with the first iteration of detailed routing
as the last (``DETAILED_ROUTE_END_ITERATION=0 ALLOW_CONGESTION=1 SKIP_ANTENNA_REPAIR_POST_DRT=1``, 8
threads on cores 0 to 7, then ``do-5_3_fillcell do-5_route do-finish do-gds``):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1150962.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short                0  76156   6883  43642   2816  56341   8042  82019  17988  94158  12562  17715
   eolKeepOut           0  27154      0  30468      0  48776      0 146783      0 202145      0  30030
   Total wire length = 1700985 um.
   5_2_route                       7248          24732

The iteration took 2 h 01 min, against 3 h 40 min for the same iteration in the sixth pass on a busier
machine, and ended with the same count within 0.5%. The final report stopped once on the kit's M8 and M9
without resistance (``PSM-0021``), and a hook (``flow/balaka_sfm/upper_layer_rc.tcl``, which ``ir_drop.tcl`` sources too) now gives them the extraction
rules' figures before it. The GDS (250 MB) holds the eight partitions from the partition's views.

The layout picture in the README is the final report's routing image of this run, scaled down by
``make route-picture-balaka_sfm VARIANT=g11r``. The router's markers cover the west lanes and the channels
of the south half, and lane 7 is almost free of them.

Sign-off of top-g11r
~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/balaka_sfm.toml -D variant=g11r --only ...`` ran every check but bench,
coverage and mutants (which CI runs at this RTL), gatesim, rtl, frozen, drc, lvs, rebuilt, faults and
record, on 8 cores in 24 minutes. The checks that the layout was missing
now pass: placement, grid, equiv, parasitics, corners, power, sdc, constrained, exceptions and levels, and
antenna has nothing to judge, since the kit has no antenna rules. Their rows are taken out of
``signoff/pending``. structure and crossings passed once ``signoff/balaka_sfm.toml`` listed the register
port's two unread address bits and the top's five crossings (a second run with ``--only
structure,crossings``).

.. list-table::
   :header-rows: 1

   * - check
     - top-g11r
   * - slack
     - setup -491.6 ps in func at SS (``u_threshold/window_count``, 1,114 endpoints), -931.4 ps in shift
       (``rst_n`` to an arbiter's clock gate enable); hold -11.4 ps at SS, -32.3 ps at FF (72 endpoints)
   * - clocks
     - port registers up to 59.2 ps off the mean arrival at SS (at most 47.15 ps), clock slew 101.6 ps at TT
       (at most 60 ps)
   * - electrical
     - 910 pins over their slew limit at SS, the worst 2.912 ns on ``u_reset_pipe/g_lane[4].u_stage``
   * - ir
     - VDD 2.743%, VSS 4.961% (at most 1.5%)
   * - routing
     - 44 of 48 rule items fail, Cut_Short on V5 (13,255) and V6 (11,287) the largest
   * - macros
     - the placement used lane-bal4's tree views, whose LEF differs from the routed partition's in 10
       obstructions
   * - goals
     - no figure for the record interval, because the bench was not run in this run

The project's checks on the same database:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make flat-timing CORNER=slow`` (every lane copy's netlist and SPEF)
     - setup -491.6 ps (TNS -209.9 ns, 1,233 endpoints), hold -9.6 ps, FAIL
   * - ``make flat-timing CORNER=fast``
     - setup +50.4 ps, hold -37.3 ps (428 endpoints, chiefly scan inputs to the lanes), FAIL
   * - ``make clock-reports-balaka_sfm``
     - skew 195.9 ps and insertion 689.5 ps at SS, skew 155.3 ps at FF (100 ps and 600 ps), FAIL
   * - ``make rules-balaka_sfm``
     - padding 0, reserved M7 1 (an obstruction at x = 341.072 um), non-leaf clock layers 29, FAIL
   * - ``make scan-shift`` on the top's and the partition's final netlists
     - 36 chains, 58,189 flops, every bit, PASS
   * - ``make handoff VARIANT=g11r``
     - the top's LEF and one Liberty view a corner, each in its own session, with the netlists, SPEF,
       SDC and GDS of both levels in ``build/handoff``

DRC and LVS ran afterwards in runs of their own (``--only drc``, 7 cores, 63 minutes; ``--only lvs``, 8
cores, 14 minutes). The deck ran on 331 of the die's 1,653 windows and judged 66,514 markers in 31 rules,
most of them via spacing (V4.S.1-2-3 15,092, V5.S.1-2-3 10,647, V6.S.1-2-3 8,437), besides 284,394 in 20
rules that stock blocks break too. The trace of the GDS found 949 shorts between nets, VDD to VSS among
them, and passes its other six items.

The worst setup path at SS lies inside the threshold controller's window counter, and the shift-mode
misses on ``rst_n`` run to clock gate enables across the die. The figures rest on a layout with over a
million shorts, so they are those of a dirty route, and they were not compared with the placement's. Not
run on top-g11r: gate-level simulation and the proof against the RTL.

What is left
------------

Both placements of this pass show the same balance: the wires that cross the die are fewer than its tracks
over the whole height, while the gcells that overflow are those of the channels, where the top's own
cells need M2 and M4 beside the through traffic. The arbiters are 20,416 of the top's 36,399 cells and
3,027 of about 5,100 um2 of its cells in synthesis (8,588 um2 after repair and the tree on top-g11r), so the change that these figures point to next moves
each bank's arbiter into the partition that holds the bank. The request buses would then end at the
partition's pins instead of at arbiters in the channels, the merged request would no longer cross the
partition's edge, and the channels would keep about 16,000 cells, near the plan's 15,000. The partition
would grow by one arbiter (about 2,550 cells and 380 um2 before padding) and take 9 request groups of
about 41 pins in place of the 43 pins of its merged request. That is a change of the partition's interface
and of the plan's top, which needs its own review and a new partition before the top can be placed, and
was not started in this pass.

The worst setup path of top-g11r lies inside the threshold controller: ``window_count`` through its 32-bit
increment and the compare with ``window`` to the counter's own reset, 1,360 ps of logic against 943 ps.
Precomputing the window's last count takes the increment out of that path, but the register that holds it
lags a window write by a cycle, which changes when a new window first ends. An exact combinational form
(the count reaches the window, or differs from it in exactly the bits up to the window's lowest set bit)
was tried by hand on the controller alone, synthesized with ``read_slang``, ``synth`` and ``abc -D 943``
on the LVT SS libraries and timed without wires and without input delays: it mapped worse, -939 ps
against -459 ps for the present form, whose compare ABC maps as a ripple of OA222 cells. Neither was
made.
