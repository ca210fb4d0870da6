balaka_sfm ninth pass: the timers, the shift-mode bounds and the function checks on the layout
==============================================================================================

The eighth pass left the top with a routed database (top-g11r, RTL of 622e2f6) whose sign-off run had not
covered gate-level simulation and the proof against the RTL, and whose worst setup path lay in the
threshold controller (``runs/balaka_sfm_eighth_pass.rst``). This pass ran the two missing checks on that
database, read its failing endpoints by unit, changed the three units whose paths were logic and not wire,
fixed two bounds of the shift mode, and placed the top again at the new RTL (run top-g16).

Function checks on top-g11r
---------------------------

``signoff run signoff/balaka_sfm.toml -D variant=g11r --only gatesim,rtl -j 6`` at c5d4a81, whose RTL is
that of 622e2f6, passed both checks apart from their stale pending rows:

.. code-block:: text

   FAIL  rtl          6 of 7 items passed, 66 s
           fail pending/*: nothing fails under the pending row balaka_sfm:rtl: remove the row
   FAIL  gatesim      20 of 21 items passed, 664 s
           fail pending/*: nothing fails under the pending row balaka_sfm:gatesim: remove the row

Every run of the top's bench passes on the synthesized and on the final netlist of top-g11r, from three
random starts and from all ones, and the final netlist matches the RTL (7,685 registers and 626 outputs
proved, scan_en held at 0). With the RTL changes below the netlist of top-g11r no longer matches the
present RTL, so the rows stayed until the sign-off of top-g16 below, on which both checks pass at the
present RTL.

Failing endpoints of top-g11r
-----------------------------

The sign-off's SPEF of top-g11r at SS, read in OpenSTA with the func mode's SDC, gives 1,114 failing
setup endpoints. Grouped by the unit of the endpoint (an ad hoc script that was not kept):

.. list-table::
   :header-rows: 1

   * - unit
     - endpoints
     - worst (ps)
     - total (ns)
     - worst path
   * - ``u_threshold``
     - 249
     - -491.6
     - -100.4
     - ``window_count[1]`` to ``window_count[29]``: the 33-bit comparison with ``WINDOW`` and the select of
       the window's totals
   * - ``g_bank[0..7].u_arbiter``
     - 37 to 58 each
     - -132.2 to -222.6
     - -4.0 to -8.1 each
     - ``u_lane7/lookup_req_bank`` to ``g_bank[5].u_arbiter/bank_req_index``
   * - ``g_capture[0..3].u_capture``
     - 34 to 76 each
     - -159.7 to -213.4
     - -1.5 to -8.5 each
     - ``u_lane7/bank_rsp_min`` to lane 0's capture buffer
   * - ``u_slot``
     - 37
     - -241.0
     - -7.9
     - ``count[0]`` to ``count[12]``, the same comparison as the window's
   * - ``u_reg_core``
     - 20
     - -231.0
     - -3.4
     - ``u_lane7/bank_rsp_min`` to the debug result
   * - ``u_key_store``
     - 42
     - -96.3
     - -1.2
     - ``u_reg_port/address[3]`` to the current key, a crossing bounded at 943 ps

By start point, 591 of the failing endpoints start at the pins of lanes 6 and 7, the two lanes past the
L's corner: their requests to the arbiters of banks 0 to 5, their banks' responses to the capture
buffers and the debug result at the west end, and lane 7's sweep slot to every arbiter. Those are wires
across the die. The threshold controller's and the slot timer's paths are logic: the worst one has 17
cells after its flop and 1,360 ps of data path, and its nets load at most 16.8 fF up to the fanout tree
of the end flag.

Timers and the threshold window
-------------------------------

At 121fc78 the epoch timer, the slot timer and the threshold controller count the cycles left in their
period and register the end flag a cycle ahead, from a comparison of the count with the constant 2. A
32-bit decrement is the longest logic in front of the count, and the flag drives the window's totals
from a flop. A written period or window now starts at once, where the old units kept counting against
the new length, and a written window clears the totals, which removes the known weakness of the first
window (it also counted the events from before the write). The specification and the register table say
so.

``make equiv-threshold``, ``make equiv-slot`` and ``make equiv-epoch`` prove by k-induction that each
unit equals its version of c5d4a81 where a nonzero period is written only while the period is 0
(``tests/formal/README.rst``), and each fails on a copy that flags the last cycle one cycle early. ``make
equiv`` runs the four proofs and their faults in 23 s, and CI now runs it.

A function run at 121fc78 (``--only lock,design,bench,coverage,mutants -j 6``) passed with 100% of lines
and 99.47% of branches, but mutant 23 survived: the epoch timer's reload flag stuck at 1, which starts a
halving in every cycle after the first epoch. The sweep hazard of the review run clears the period once
the first halving and its stream are done, and no run checked the spacing of two halvings. The review run
now runs a 1,500-cycle epoch for 2,200 cycles and checks that every bucket was halved once. A
bench built with the mutant fails there (``destination 134 ... counts 25, expected 51``) and the bench
without it passes. The function run at bd6bb78 passes with 30 of 30 mutants and 19 of 20 control
mutants caught, the survivor being the arbiters' response mask reset listed in the README.

Shift-mode bounds
-----------------

``rst_n`` and ``reg_rst_n`` were bounded by literal periods (943 and 4000 ps), so shift mode, whose clock
has 5 ns, timed the test-mode reset, which runs straight from the pin to every reset pipeline, against
943 ps. From 121fc78 the bound is the mode's own period, and from bd6bb78 so is the bound of the register
port's crossings, by the same derivation. ``--only slack`` on the layout of top-g11r:

.. list-table::
   :header-rows: 1

   * - SDC
     - shift setup at SS
     - shift setup at TT and FF
   * - c5d4a81
     - -931.4 ps, ``rst_n`` to an arbiter's clock gate enable (2,327 endpoints)
     - -532.3 ps and -300.8 ps
   * - 121fc78
     - -96.3 ps, the register port's address to the key store (42 endpoints)
     - met
   * - bd6bb78
     - met
     - met

Shift mode on top-g11r now misses only hold, by the same figures as the func mode.

Run top-g16
-----------

Run top-g16 took the RTL of 121fc78 from synthesis through placement, the tree and global routing with
top-g11's settings on the partition's present views (8 threads on cores 4 to 11; global routing with no
extra iterations, ``ALLOW_CONGESTION=1`` and ``SKIP_ANTENNA_REPAIR=1``). Synthesis gives the top's own
logic 36,198 cells (36,399 at 622e2f6).

.. list-table::
   :header-rows: 1

   * - figure
     - top-g11 (622e2f6)
     - top-g16 (121fc78)
   * - setup at detailed placement (ps, flow)
     - -350.4, TNS -121.3 ns
     - -540.9, TNS -326.2 ns
   * - setup after the tree and repair (ps, flow)
     - -283.4, TNS -25.3 ns (1,802 endpoints)
     - -418.1, TNS -108.2 ns (2,616 endpoints)
   * - hold after repair (ps, flow, 15 ps margin)
     - +15.0 with 4,361 hold cells
     - +15.0 with 4,427 hold cells
   * - setup at global route (ps, flow)
     - -312.4, TNS -177.8 ns
     - -460.0, TNS -464.5 ns
   * - global-route overflow
     - 467,422 (M2 139,363, M4 169,295, M6 138,861)
     - 510,802 (M2 165,998, M4 187,478, M6 144,511)

``make timing-balaka_sfm`` on each tree database (placement parasitics, the flow's SDC, in which
``scan_en`` is free) lists the failing endpoints by unit. On top-g11 the first group is ``u_threshold``
(242 endpoints, -259.7 ps, the window comparison) and ``u_slot`` has 37 (-111.9 ps). On top-g16 the slot
timer has none, and ``u_threshold`` keeps 67 endpoints at -261.4 ps on another path, ``cookie_weight`` to
``balance``: the 14-bit term and the 45-bit sum of the balance in one cycle, which the window comparison
had hidden. Without wires the same path of top-g16's synthesized netlist has +245.1 ps (OpenSTA at SS with
the LVT and SLVT views, ideal clock, 30 ps uncertainty), and the controller's 2,649 cells stand in a strip
of the north channel of about 50 by 8 um (10th to 90th percentile of the cells, x = 51 to 100 um, y =
274 to 282 um), so that miss comes from the strip and not from the logic. The first groups of top-g16 are the arbiters of banks 4 and 5 (-370.4 and -312.8 ps) and
``scan_en`` to the verdict buffers and the arbiters' clock gates.

The arbiters explain the rest. Their cells stand in the vertical channels in both runs, but with other
extents: bank 3's arbiter spans y = 140 to 255 um (10th to 90th percentile of its cells) in top-g11 and 141
to 278 um in top-g16, and bank 4's x = 285 to 382 um against 241 to 394 um. A 2,700-cell arbiter in a
12 um channel stretches over 100 um or more in every placement, and where it stretches further its own
loop and the requests of lanes 6 and 7 miss by more. The difference between the two runs is therefore the
placer's, for a netlist that differs only in three small units, and it is larger than what the change
gained.

What is left
------------

The window and slot paths are gone, and their change is proved. What limits the top's timing is where
the arbiters land and the wires from lanes 6 and 7, besides the routing limit of the previous passes.
The plan budgets four cycles of the lookup for repeater stages on those wires, but the partition marks an
IPv6 record ready in the cycle in which an uncontended lookup's minimum is back, lookup cycle 7, so that
every class has the same verdict latency. A repeater stage on the request or response wires therefore
needs the partition's IPv6 delay to move with it, which is a change of the partition. Inside the top's
own logic the threshold controller's balance sum is next, which is a matter of its fence in the north
channel. Neither was changed in this pass.

The routed top at the present RTL
---------------------------------

top-g16 then went from its global route through the first iteration of detailed routing, fill, the final
report and the GDS, as top-g11r did (``DETAILED_ROUTE_END_ITERATION=0 ALLOW_CONGESTION=1
SKIP_ANTENNA_REPAIR_POST_DRT=1``, 8 threads, then ``do-5_route.sdc do-finish do-gds``):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1276480.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short                0  80234   2773  40003   3158  61448   8867  89105  21444 101673  16157  19976
   eolKeepOut           0  26815      0  28159      0  48897      0 180133      0 233919      0  38615
   Total wire length = 1788741 um.
   [INFO DRT-0267] cpu time = 17:34:21, elapsed time = 02:15:08, memory = 21444.47 (MB), peak = 25075.86 (MB)

The iteration took 2 h 15 min and left 11% more violations than top-g11r's (1,150,962), in line with its
9% more overflow. The README's layout picture is this run's routing image.

A whole run of the sign-off command on it, ``signoff run signoff/balaka_sfm.toml -D variant=g16 -j 12``
on cores 0 to 11, ran every check at the RTL of the layout:

.. code-block:: text

   SIGNOFF FAIL balaka_sfm (not signed off): 18 passed; failed: gatesim, rtl, levels; open: macros,
   routing, ir, drc, lvs, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

It took 53 minutes, most of it in the deck (331 windows, 3,156 s). gatesim and rtl fail only on their
pending rows of top-g11r, under which nothing fails any more, and the other checks that fail or stay
open are these:

.. list-table::
   :header-rows: 1

   * - check
     - top-g16
     - top-g11r
   * - slack
     - setup -629.3 ps in func at SS in bank 4's arbiter loop (1,326 endpoints), output setup -86.2 ps to
       ``scan_out[34]``, shift setup met; hold -7.8 ps at SS, -27.1 ps at FF (243 endpoints, ``rec5_data``
       into lane 5)
     - -491.6 ps (window comparison), -931.4 ps in shift; hold -11.4 ps and -32.3 ps
   * - clocks
     - port registers up to 48.6 ps (TT) and 50.6 ps (FF) off the mean arrival, 16 of 606 (at most 47.15
       ps); clock slew 100.7 ps at TT, 15 of 7,688 pins
     - 59.2 ps at SS, 299 of 603; 101.6 ps
   * - electrical
     - 1,682 pins over their slew limit at SS, the worst 3.257 ns on ``u_reset_pipe/g_lane[4].u_stage``
     - 910 pins, 2.912 ns
   * - ir
     - VDD 2.081%, VSS 3.850% (at most 1.5%)
     - 2.743%, 4.961%
   * - routing
     - 45 of 49 rule items fail, Cut_Short on V5 (13,601) and V6 (11,844) the largest
     - 44 of 48
   * - drc
     - 73,088 judged markers in 30 rules on 331 of 1,653 windows (V4.S.1-2-3 17,098), 278,763 in the
       20 rules that stock blocks break too
     - 66,514 in 31 rules
   * - lvs
     - 911 shorts between nets, VDD to VSS among them; the other 6 items pass
     - 949 shorts
   * - macros
     - the final database keeps the flow's model of the partition, which differs from the hand-off LEF in
       the M6 obstructions alone
     - 10 obstructions (lane-bal4's tree views)
   * - levels
     - the partition's whole run (eco_moves_bal4 at f9e6d82) predates 121fc78, which changed three RTL
       files that the partition's run reads, since its bench runs the partition inside the top (the
       threshold controller and the timers, none of them in the partition)
     - passed
   * - record
     - no row for the top in ``runs/signoff.csv``, which is written at the top's first whole run that
       passes
     - not run

bench, coverage (100% of lines, 99.47% of branches), mutants (30 of 30, 19 of 20), equiv, structure,
crossings, grid, placement, power, corners, parasitics, sdc, constrained, exceptions and goals pass, and
the record interval stays at 7 cycles. The partition's whole run was then made again at ea98b65, whose
RTL is that of 121fc78 (``signoff run signoff/sfm_lane.toml -D variant=eco_moves_bal4 -j 12``, 26
minutes), and ends in SIGNOFF PASS with 28 checks, setup +6.2 ps and hold +6.0 ps as before, and ``--only
levels`` on top-g16 then passes (10 s). The top's whole run was not repeated.

On the same database the project's checks give:

.. list-table::
   :header-rows: 1

   * - check
     - top-g16
     - top-g11r
   * - ``make flat-timing CORNER=slow``
     - setup -629.3 ps (TNS -281.3 ns, 1,388 endpoints), hold -2.5 ps, FAIL
     - setup -491.6 ps, hold -9.6 ps
   * - ``make flat-timing CORNER=fast``
     - setup -129.1 ps (90 endpoints), hold -45.1 ps (503), FAIL
     - setup +50.4 ps, hold -37.3 ps
   * - ``make clock-reports-balaka_sfm``
     - skew 185.1 ps and insertion 700.7 ps at SS, skew 179.6 ps at FF, FAIL
     - 195.9 ps, 689.5 ps, 155.3 ps
   * - ``make rules-balaka_sfm``
     - padding 0, reserved M7 1, non-leaf clock layers 37, FAIL
     - 0, 1, 29
   * - ``make scan-shift`` on the top's and the partition's final netlists
     - 36 chains, 58,192 flops, every bit, PASS
     - 36 chains, 58,189 flops, PASS

Gate-level simulation and the proof against the RTL pass on this layout at the present RTL, so their
rows leave ``signoff/pending``. The partition's views in the final database now differ from the hand-off
LEF only in the M6 obstructions, which the flow's model of the partition leaves out on purpose
(``sfm_lane_flow.lef``, with the lines laid as blockages by ``detail_route.tcl``). ``make handoff
VARIANT=g16`` wrote the top's LEF and one Liberty view a corner, each in its own session, with the
netlists, SPEF, SDC and GDS of both levels, in ``build/handoff``.
