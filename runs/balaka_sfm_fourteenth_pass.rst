balaka_sfm fourteenth pass: three RTL mends and one layout of both levels
==========================================================================

This pass mended three faults of the RTL (181b94b) and two of the flow, and laid out both levels with all
five changes: the partition from synthesis (lane-xc1) with a Vt swap for its one hold miss (vt_xc1), and
the top from synthesis on the partition's tree views (top-xd3), read again on vt_xc1's routed abstract
for routing (top-xd4). The first attempts at both (the ECO stage eco_xc1, and top-xd1 and top-xd2) were
cut off before they wrote a database and are recorded below.

RTL mends and their tests
-------------------------

Each mend has a test that fails on the RTL before it. The lane and top-units benches were run on the
present RTL with the one file of each mend put back (the SipHash engine, the register port), and on the
whole earlier RTL with the package's two new names added. The top bench was run on the earlier RTL as it
stands.

.. list-table::
   :header-rows: 1

   * - test
     - checks
     - before the mend
     - at 181b94b
   * - top bench ``test=commit`` (be20256)
     - key commits placed over a 14-cycle span while lane 0 sends pure ACKs with cookies under the reset
       key; dropped with delta 0 under a valid current key, an unkeyed ACK forwarded until its record sees
       the first commit; commits seen 0 to 28 cycles after an unkeyed ACK
     - ``lane 0 verdict action 2 ... mss 1200, expected action 3``, accepts at offsets 1 to 21
     - pass, 25 trials
   * - lane bench ``commit_races``, three engines (95429e3)
     - a commit 1 to 24 cycles behind ACK 4 of a stream of reset-key cookies to a bucket in cookie mode
     - 144 errors (``record 2: lookup ... delta 3 ..., expected ... delta 0``)
     - pass
   * - the same, four engines (``make test-lane-four``)
     - as above with ``SIPHASH_ENGINES = 4``, where the unkeyed case fails too
     - 270 errors, both cases
     - pass, seeds 1 to 6
   * - top-units bench ``held_write_sweep`` (95429e3)
     - a KEY_STAGE3 write held across a reset of ``reg_rst_n`` alone and of both resets, 900 releases of
       ``rst_n`` 13 ps apart, wires from port to core of 0.1 ns (address) and 0.8 ns (write, data)
     - 137 of 900 trials with both resets ran another transfer (``a write of 0000 with data 9e3779b9``)
     - pass, 665 of 900 ran the write twice
   * - top-units bench port property (95429e3)
     - the port's write, address and write data stand still while the core's synchronized request is high
     - ``port write 0 address 0000 data 00000000 changed while the core's synchronized request is high``
     - pass
   * - top bench ``test=workload`` (be20256)
     - a single-destination flood whose band is moved onto the hot bucket's count every 1,200 cycles for
       12,000 cycles; every interval of a port that keeps offering is exactly 7 cycles, counts checked
     - 104 intervals of 8 cycles, ``FIGURE record_interval_cycles 7.020``
     - pass, 1,736 intervals a lane, all 7 cycles, ``FIGURE record_interval_cycles 7.000``

The unit benches also follow the new link encoding: the lane bench's bank model answers lookups that carry
a mode operation, and the top-units bench drives carried sets and clears into the arbiter. On the earlier
RTL the lane bench loses step with the old encoding and stops on its watchdog. The held-write sweep with
``reg_rst_n`` alone passes on the old port, where the port property fails. The reset check's list of
flops without reset names the port's held command registers, which the netlist names by the core's
inputs, so the check now matches an exemption against every name of a flop (95429e3); ``make reset-x-bad``
still fails on its planted fault.

Partition
---------

lane-xc1 is ``make final-sfm_lane VARIANT=xc1`` at 181b94b, 7 threads. Detailed routing took 1 h 40 min
and ended with 0 violations. A sign-off run of the physical checks on it (``--only
logic,layout,decks,timing``) passed 20 checks and failed slack by one endpoint::

   fail hold/func/FF: -0.000544 ns (at least 0), scan_in[2] to g_engine[2].u_engine/message_q[83]$_DFF_P_/SI; 1 of 15446 endpoints miss
   figures: synth_cells=36919 ... power_mw=46.993 period_ns=0.943 setup_slack_ns=0.007888 hold_slack_ns=-0.000544

The ECO stage then ran as hold repair alone (``make eco-route-sfm_lane VARIANT=xc1 ECO_CLOCK_LIFT=0``, 4
threads): one hold buffer, two nets rerouted. Its detailed route stopped three times on a pin without an
access point (DRT-1231), each a scan enable pin of an untouched net (``u_bank/u_mode/mode_bits[245]``,
``u_row3/compute_word[2]``, ``u_context_queue/g_entry[3].index[2]``), whose net the stage unrouted in
turn. Each attempt took 35 to 50 minutes, the third stood at about 900 violations, and the fourth was cut
off before it wrote a database (eco_xc1, not kept).

lane-xc1 was built again from a clean folder at 20e4b51, with the same flow inputs as 181b94b and 7 threads
on cores 0 to 6: 78 minutes to GDS, detailed route 0 violations, final report worst slack +6.14 ps, as
before. The hold miss is a scan input path, ``scan_in[2]`` through the port buffer and the hold buffer
``hold9003`` to an SI pin, so the Vt swap stage (``make vt-swap-sfm_lane VARIANT=xc1``, 9104d1e) gives
that path's low-Vt buffers their regular-Vt twins, which have the same layout. Placement and wires stay
as routed, and only the GDS is merged again. The stage's own timing on the routed parasitics::

   vt swap: before  setup slow     6.6 fast    76.0   hold slow     7.1 fast    -0.1 ps
   vt swap: g_engine[2].u_engine/message_q[83]$_DFF_P_/SI -0.1 -> 6.0 ps
   vt swap: hold9003 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_R
   vt swap: scan_in_2_buffer BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_R
   vt swap: after   setup slow     6.6 fast    76.0   hold slow    14.6 fast     5.7 ps

A whole sign-off run on vt_xc1 then failed only the record, whose power figure the RTL mends had moved
(46.993 mW against 43.199 mW). The power check was run again with ``--record`` and the file committed.

A second whole run at 07ee1ac, whose partition bench adds the top bench's ``test=commit`` and
``test=lone``, ends in ``SIGNOFF PASS sfm_lane: 28 passed`` (setup +7.9 ps, hold +5.5 ps, mutants 29 of 30
and 20 of 20). Its one survivor is the overwrite of a queued mode request (survivor 29,
``rtl/sfm_lookup_requester.sv:158``), which neither the top's bench nor the lane's own bench catches. The
lane bench's new case (444d3fe), a queued set replaced by a newer clear from another bucket of the same bit,
fails on that mutation written into the source of entry 0 (the older set leaves and the clear is dropped),
but the sign-off's mutant, which inverts the term inside the entry's clock gate enable, still survives it
(``--only lock,design,bench,coverage,mutants`` at 444d3fe, 29 of 30 and 20 of 20).

.. list-table::
   :header-rows: 1

   * - figure
     - lane-xc1
     - vt_xc1
   * - hold, FF (sign-off)
     - -0.544 ps, 1 endpoint
     - +5.5 ps
   * - hold, SS (sign-off)
     - not read
     - +18.6 ps
   * - setup, SS (sign-off)
     - +7.9 ps
     - +7.9 ps
   * - clock skew and insertion, SS and FF (``make clock-reports-sfm_lane``)
     - not run
     - 41.4 and 310.0 ps, 29.8 and 185.2 ps
   * - port registers off the mean arrival (sign-off)
     - not read
     - 23.3 ps (SS), 820 registers
   * - static drop (sign-off)
     - 0.335%
     - 0.335%
   * - DRC, LVS (sign-off)
     - pass
     - pass (0 judged markers on 36 of 154 windows, 25,331 in 13 rules that stock blocks break too)

The floorplan check (59.7% placed utilization with padding at the final database, SLVT on 5,001 of
44,299 cells, 11.3%) and the scan shift through the four chains of 1,882 to 1,883 flops pass on vt_xc1.

Clock layer rule with the pin access allowance
----------------------------------------------

The rule report now allows a non-leaf clock net below M5 only within 0.3 um of a driver or load pin.
On lane-xc1's final database it reads:

.. list-table::
   :header-rows: 1

   * - rule
     - violations
     - checked
   * - padding
     - 0
     - 12,057
   * - reserved M6 tracks
     - 0
     - 12,818
   * - non-leaf clock nets on M5-M6
     - 414
     - 435

The 414 nets have 780 stretches outside the allowance. 305 join two pins, 16 three, 7 four to nine, and
59 meet no pin, so 393 reach further than 0.3 um from any pin. By length, 123 are under 0.3 um (a
stretch between two pins that the allowance does not cover), 431 from 0.3 to 1 um, 147 from 1 to 2 um
and 79 of 2 um or more. Most are the balance buffers that the tree step places abutting their loads
(``clock_balance_*``): the detailed router joins two pins a few hundred nanometres apart on M2 or M3,
and it takes no minimum layer for one net. The rule is not met.

The report reads the same on vt_xc1, whose wires are lane-xc1's.

Top
---

top-xd1 is synthesis at 181b94b through placement and the tree on the partition's tree views, 6 threads.
After the tree and repair the flow reads a WNS of -1,389.9 ps and a TNS of -634.7 ns, with 3,890 hold
cells; its worst paths start at ``scan_en``, which the flow leaves free, and at the key bus to lane 7.
top-xd2 is top-xd1's tree database read again on lane-xc1's routed abstract (``make relef-balaka_sfm``),
routed globally with up to 30 extra iterations on 4 threads (1 h 14 min):

.. list-table::
   :header-rows: 1

   * - extra iterations
     - congested gcells
   * - 5
     - 269
   * - 10
     - 35
   * - 15
     - 7
   * - 20
     - 9
   * - 25
     - 5
   * - 28
     - 0 (no overflow)

Each congested gcell of these reports has an overflow of 1. With ``ALLOW_CONGESTION=1`` the flow's empty
incremental round after the route is now left out (44751f4), so the parasitics that follow no longer fail
with EST-0005 as in top-x11.

top-xd2's detailed route ran its first iteration on 8 threads to 19,710 violations and was cut off in its
second, with no database. The top was then built again (top-xd3, 5 threads on cores 7 to 11): synthesis
at 181b94b on lane-xc1's tree views (the same 11,352 cells), placement and the tree. After the tree and
repair the flow reads a WNS of -1,391.3 ps and a TNS of -635.8 ns, on the register port's scan chain to
``scan_out[35]`` and from ``scan_en``, which only the flow's SDC leaves outside the modes' case analysis,
and hold -293.0 ps at SS from ``scan_in[35]`` into the register port's interrupt synchronizer, with 3,889
hold buffers. Its global route on the tree views' abstract has no overflow (36 min); since the
partition's routed abstract differs in its lower obstructions, the tree database was read again on
vt_xc1's abstract (top-xd4, ``make relef-balaka_sfm``) and routed by ``make step-balaka_sfm``:

.. list-table::
   :header-rows: 1

   * - step
     - top-xd4
   * - global route, congested gcells after 5, 10, 15, 20 and 25 extra iterations
     - 201, 31, 8, 9, 3; no overflow after 27 (36 min, 1,344,559 um)
   * - detailed route, iteration 0 (``DETAILED_ROUTE_END_ITERATION=1``, 8 threads)
     - 20,363 violations
   * - detailed route, iteration 1
     - 3,447 violations, about an hour for both iterations

The 3,447 markers are end-of-line keep-outs (1,235), metal spacing (900), shorts (419), cut spacing
(354), end-of-line spacing (300), rechecks (229) and cut shorts (10), on M2 (1,045), M3 (1,099) and M4
(623) for the most part. By place, 1,937 lie in the 11 um strip along the west edge, where the verdict
buffers and the register block stand, 844 in the north channel beside the controllers, 271 in the south
channel and the rest in the middle channel and over the partitions. No later iteration was run.

Hand-off master in the top's database
-------------------------------------

``make lane-master-balaka_sfm`` replaces the partition's flow master by the hand-off LEF's master in
``5_route.odb`` before fill. On top-xd2's tree database with the detailed router's blockages laid, as a
trial, the check before the swap fails (806 lines differ, 1 on M5 and 805 on M6), the swap removes 6,448
blockages (8 on M5, 6,440 on M6) and keeps 9, and the check after it passes with the instance inventory
unchanged.

On top-xd4's routed database the swap first stopped: the routed master's ``clk`` read ``CLOCK`` against
the LEF's ``SIGNAL``, because reading Liberty marks a clock pin in the database. The check now compares
pins by direction and shapes (90331fd). The swap then removed 6,448 model blockages and kept 9
obstructions, the check after it passed (2,777 lines, inventory unchanged), and the constraints read the
same on both databases. Fill, the final report and the GDS followed. On the final database the sign-off's
``macros`` check finds no difference from the hand-off LEF (``lef/sfm_lane``), and its pending row was
removed. The rule report on it::

   rule padding               0 violations in 4062 checked
   rule reserved_M7           1 violations in 368452 checked
   clock: 550 stretches outside the pin access allowance of 0.300 um on 374 nets
   rule clock_M6-M7         374 violations in 396 checked

The longest stretches are the trunk's branch along the west column channel on M5 (145.6 um) and the
lane clock nets from their drivers to the partitions' ``clk`` pins on M2 to M5 along the channels (up to
82.8 um). A sign-off run of ``macros`` and ``routing`` on the final database (``--only macros,routing``, 8 threads)
passes ``macros`` and fails ``routing``::

   OPEN  routing      4 of 36 items passed, 492 s
   figures: router_violations=3495
   shorts: 377 shorts: VDD to the obstruction of u_lane0 on M5 at 114.640 136.528 um, ... and 372 more

The shorts of the top's supply to each partition's M5 obstruction are a new kind of fault, which the
next route must look at; the rule items follow the router's markers.

What failed or was not run
--------------------------

- The top's detailed route is not clean, so its sign-off timing, clocks, drop, DRC and LVS, its flat
  timing, clock report and scan shift were not run at this RTL.
- The clock layer rule is missed at both levels (414 of 435 nets in the partition, 374 of 396 at the top).
- The partition's survivor 29 (the sign-off's netlist form) has no test that catches it yet.
- The bench runs take 43 s against the 40 s that the sign-off command advises for gate simulation and
  mutants.
- The lone-mode test uses two of the four entries of a mode queue.
