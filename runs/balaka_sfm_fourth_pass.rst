balaka_sfm fourth pass: the timing paths behind the top's misses
================================================================

The fourth pass read the worst paths of the top at placement and after the tree, found their causes in the
flow and in four RTL structures, and fixed each. Figures are the flow's own at SS (943 ps, 30 ps setup
uncertainty, 5% derates) with placement parasitics and ideal clocks, from ``make timing-balaka_sfm`` on
each run's ``3_place.odb``, unless a line says otherwise. Every run uses the partition's views of lane-bal4.

Buffers left behind by the fence
--------------------------------

Timing-driven placement keeps the buffers that it inserts (``keep resizer changes at: 1``), and the west
fence moves the register block, the verdict buffers and the reset synchronizers only after it. Their
buffer trees stayed where the units first stood. ``vrd7_valid`` left its register at the west edge, ran
through five buffers to x = 451 um beside lane 7 and came back to its port 20 um from the register, 642 ps
late after the tree of top-g2.

.. code-block:: text

   wire25114 BUFx12f 15.5 8.6 -> wire25113 122.8 -> wire25112 229.7 -> wire25111 336.8 -> place20342 450.7
     -> place20341 448.5 -> place20340 305.4 -> place20339 213.6 -> place20338 13.2 -> wire3602 5.6 -> vrd7_valid

Leaving the buffers virtual (``GPL_KEEP_OVERFLOW = 0``, run top-g3) let the resize step buffer
``scan_en`` as one chain of 38 BUFx24 (2.5 ns, -1,679 ps), so that run was stopped after placement. The
fence now takes every buffer whose nets reach only its members, ports and other such buffers, and moves it
with them (``flow/balaka_sfm/fences.tcl``, 1,051 buffers in top-g4). On the netlist of top-g2:

.. list-table::
   :header-rows: 1

   * - figure at placement
     - top-g2
     - top-g4
   * - WNS
     - -377.9 ps (``vrd7_valid``)
     - -252.3 ps (``rst_n`` pipeline to ``g_verdict[7]``)
   * - TNS
     - -84,865 ps
     - -74,652 ps
   * - ``vrd`` output paths failing
     - 2
     - 0

After the tree and setup repair, top-g4 read -319.8 ps on ``u_lane3/bank_req_delta[4]``, the arbiter's
grant cycle, and it was stopped there.

Hold buffers on the records
---------------------------

Of the 10,586 hold buffers of top-g2, 1,010 drove a lane's ``rec_data`` pin directly and 1,145 more fed
other buffers on the way, about five BUFx2 on every record bit, because the lanes' input hold budget is 50
ps above the top's input delay of 0 ps. Hold repair now may use the kit's HB delay cells, which the
platform bars for every other step (``flow/balaka_sfm/clock.tcl``).

RTL changes
-----------

.. list-table::
   :header-rows: 1

   * - path at placement
     - cause
     - change
     - proof or test
   * - ``u_reset_pipe/core_stage[1]`` to the resets of every unit, -252 ps (top-g4)
     - Synthesis merged the eight lane copies of the two-stage reset pipeline into the core's copy.
     - each copy an instance of ``sfm_reset_stage``
     - top bench, ``make reset-x``
   * - arbiter pick to ``u_lane*/bank_req_delta``, -320 ps after the tree (top-g4)
     - 9:1 index multiplexer, compare and delta count in the grant cycle, ahead of the lane's 195 ps setup
     - picked index and ``bank_req_valid`` registered, delta count on low bits
     - ``make equiv-arbiter`` (k-induction against 111d910), top bench
   * - ``u_threshold/ratio`` to ``lower``, 221 endpoints, -178 ps (top-g4)
     - cookie weight multiply and the 45-bit balance add in one cycle
     - weight registered with the cookie count, from the ratio of the next cycle
     - ``make equiv-threshold`` (k-induction against db5829f), top bench
   * - ``u_reg_core/debug_bank`` to every arbiter's picked index, -323 ps (top-g5)
     - the debug request reached the index multiplexer from the west edge in one cycle
     - a debug request register beside each arbiter, one cycle more for a debug lookup
     - top bench (``test=review`` and ``test=banks``)

The mutation test of the top at 07c7c17 found a new survivor, bit 9 of the cookie weight stuck at 0,
because no bench run let several cookies of one cycle decide a window. The review run now lines five lanes
up so that their cookies are counted in one cycle together with two completions, which leaves a balance of
-128, and checks the lowered on-threshold. It fails on a copy with that bit stuck at 0, and the function run
at f076d72 catches 30 of 30 mutants and 19 of 20 control mutants, with 100% of lines and 99.5% of branches.

Registering the picked index costs 887 cells an arbiter (2,737 in place of 1,850), so the top's own logic
comes to 37,423 cells in synthesis (top-g5) against 30,494 in top-g2. The next-state logic first read
``scan_en`` as a slot load, only to follow the clock gates in shift mode, and that put ``scan_en`` on the
picked index's paths (-304 ps in top-g6). d91505c removed it, and both proofs now hold ``scan_en`` low.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - WNS at placement
     - TNS at placement
     - worst path
   * - top-g4
     - 111d910
     - -252.3 ps
     - -74,652 ps
     - reset pipeline to ``g_verdict[7]``
   * - top-g5
     - db5829f
     - -322.6 ps
     - -150,173 ps
     - ``debug_bank`` to the arbiters
   * - top-g6
     - 342d2ce
     - -305.2 ps
     - -111,635 ps
     - arbiter's picked index round its own loop, and ``scan_en`` into it
   * - top-g7
     - d91505c
     - -567.1 ps
     - -142,538 ps
     - core reset stage to ``u_key_store``, after legalizing at a reach of 2,000 sites
   * - top-g8
     - d6fa7e3
     - -371.6 ps
     - -179,181 ps
     - core reset stage to ``g_verdict[7]`` and ``u_key_store`` (328 endpoints)

In top-g6 the arbiter's own loop, from the registered picked index through the compare, the grant, the
next pick and the index multiplexer back to the index flops, was the worst path at -305 ps, 43 endpoints in
bank 5. Its logic is that of the old loop with the multiplexer moved from its start to its end. The flop
drives nine comparators through 256 ps of slew and the multiplexer's output a long wire (215 ps of slew),
so the arbiter's spread over the channel costs as much as its depth.

Run top-g7
----------

The west fence of top-g7 took 1,450 buffers of its own nets (1,030 in top-g6) and came to 1,066 um2 of
cells in its 2,709 um2 (39%). Detailed placement left 411 cells unplaced at its default reach of 500 sites
and 100 rows (DPL-0034), and with a reach of 2,000 sites and 400 rows it placed them all, but by moving the
register block, the key store and the verdict buffers far along the channel. The core's reset stage then
reached ``u_key_store`` 567 ps late and the register port's address 427 ps late, so the wider reach serves
only to carry the run on. Why the fence took 420 more buffers than in top-g6 was not analysed.

After the tree, setup repair ended at -373.5 ps on ``u_threshold/cookie_weight[10]``: the weight of the
next cycle's ratio had put the register port's write data, which crosses from ``reg_clk``, and the address
decode in front of the multiplier. d6fa7e3 takes the weight from the ratio register instead. Hold repair
with the delay cells inserted 521 cells in place of 11,031 (top-g2) and ended at -65.3 ps on one endpoint,
``u_reg_port/write_data[13]`` of the ``reg_clk`` scan chain, whose hold uncertainty is 120 ps. The tree
stage then stopped, because its last legalization still had the default reach (DPL-0036); 32e1f4f gives
every legalization of the clock scripts the same reach.

.. code-block:: text

   repair_timing -setup:  final | ... | -373.495 | -9214.3 | ... | 1405 | u_threshold/cookie_weight\[10\]$_SDFF_PN0_/D
   [INFO RSZ-0046] Found 2124 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 521 hold buffers.
   [ERROR DPL-0036] Detailed placement failed.

Run top-g8
----------

Run top-g8 took the RTL of d6fa7e3 with the scripts of 32e1f4f through synthesis, placement, the tree and
global routing. Its west fence took 1,439 buffers (39% of the channel's rows), and detailed placement
placed every cell at the wider reach. At placement the worst paths start at the core's reset stage at the
west edge, which alone resets the verdict buffers, the key store, the timers and the threshold controller
(-371.6 ps to ``g_verdict[7]``, 328 endpoints in ``u_key_store`` down to -348.5 ps). The arbiters' own
loop no longer leads the list, and the ``scan_en`` paths (-248 ps) are timed only by the flow, which leaves
``scan_en`` free; the sign-off modes hold it constant.

The tree stage of top-g8 first stopped in its last legalization at the default reach (DPL-0036, 3 cells),
because the flow clears ``DETAIL_PLACEMENT_ARGS`` after placement; f10a31d sets the reach in
``flow/balaka_sfm/setup.tcl``, and the tree stage was run again on the same placement.

After the tree, setup repair ended at -238.0 ps on ``u_reg_core/read_data[8]`` with a TNS of -7.4 ns on
1,639 endpoints, and hold repair met its 15 ps margin everywhere with 4,361 hold cells.

.. code-block:: text

   repair_timing -setup:  final | 14 | 1780 | 56 | 0 | 20 | +0.0% | -238.038 | -7392.4 | -122643.1 | 1639 | u_reg_core/read_data\[8\]$_SDFFCE_PP0P_/D
   [INFO RSZ-0046] Found 2180 endpoints with hold violations.
   repair_timing -hold:   final | 0 | 4361 | 0 | +0.4% | 15.023 | 0.000 | g_bank[2].u_arbiter/tag_stage[8]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 4361 hold buffers.

.. list-table::
   :header-rows: 1

   * - figure after the tree and repair
     - top-g2
     - top-g8
   * - setup WNS
     - -303.9 ps (``vrd7_valid``)
     - -238.0 ps (``u_reg_core/read_data[8]``)
   * - setup TNS
     - -47.6 ns on 1,238 endpoints
     - -7.4 ns on 1,639 endpoints
   * - hold
     - -28.2 ps after 11,031 buffers (RSZ-0060)
     - +15.0 ps (the margin) with 4,361 cells

Global routing of top-g8 (no extra iterations) overflows by 637,909, against 558,797 on top-g2. The
horizontal layers gained (M2 138,944, M4 186,463, M6 133,955), but M3 rose from 12,911 to 120,310, M5 to
31,071 and M7 to 27,166. The router's congestion report puts the vertical overflow in the west channel
between y = 132 um and 240 um, beside the register port's pins, where the fence now also holds its own
buffer trees and the wider legalizer spreads the register block along the channel. The key store, which no
fence holds, stands in the same part of the channel (``doc/images/balaka_sfm_place.png``, made from the
tree stage of this run). Setup at global
routing reads -273.5 ps (TNS -162.4 ns).

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              860802        469865           54.58%            18 /  1 / 138944
   M3             1046935        493658           47.15%             2 / 89 / 120310
   M4              845001        511130           60.49%            14 /  1 / 186463
   M5              771349        272436           35.32%             1 / 26 / 31071
   M6              844240        526697           62.39%            29 /  1 / 133955
   M7             1969383        437141           22.20%             3 / 14 / 27166
   Total          6337710       2710927           42.77%            67 / 132 / 637909

The west channel, 11.232 um wide, therefore limits the top twice over: the fence's cells need a legalizer
reach that scatters them, and the register port's and verdicts' wires leave vertically through it. The
next pass must take load out of it, first the core's single reset stage (a copy beside each unit it
resets) and then the register block's placement along the channel.

Detailed routing of top-g2
--------------------------

The detailed route of top-g2 was repeated on 6 threads (``DETAILED_ROUTE_END_ITERATION=1``, no antenna
repair) and stopped after 90 minutes, at 30% of its first iteration with 279,790 violations (10% with
187,269 after 37 minutes, 20% with 277,927 after 46 minutes), the same counts as the 8-thread run of the
third pass. The cores went to the runs above and to the partition's sign-off at the new RTL.

Not run
-------

Detailed routing to the end, GDS, the layout checks, a whole sign-off run and flat timing of the top.
