Runs
====

One row for each run that decided something. Times are wall clock on 6 threads pinned to cores 0 to 5
unless the record says otherwise. WNS and TNS are setup at the slow corner (SS, 5% derates, 30 ps
uncertainty) in the functional mode, hold is the worst hold slack. Figures at placement use ideal clocks and
estimated wires. Every figure of the partition rests on the typical-only macro view derated by 10%, so it is
an estimate in that respect.

.. list-table::
   :header-rows: 1

   * - run
     - block
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
     - record
   * - lane-place-1
     - ``sfm_lane``
     - detailed placement
     - +15.6
     - 0
     - +1.8
     - not routed
     - not routed
     - core 98.06 x 122.58 um, 51.8% (54.2% with padding)
     - sfm_lane_place.rst
   * - lane-cts-1
     - ``sfm_lane``
     - clock tree and repair
     - -50.5
     -
     - -39
     - not routed
     - not routed
     - as above
     - sfm_lane_place.rst
   * - lane-grt-1
     - ``sfm_lane``
     - global route
     - -1.8
     - -4.9
     - -45.3
     - 0
     - not routed
     - as above
     - sfm_lane_place.rst
   * - lane-place-2
     - ``sfm_lane``
     - detailed placement, RTL of 129473d, scripts of d9cb1c3
     - +15.6
     - 0
     - not timed
     - not routed
     - not routed
     - 32,561 cells synthesized, 51.8% (54.2% with padding); early drop 0.336%
     - sfm_lane_place.rst
   * - lane-route-1
     - ``sfm_lane``
     - GDS (stock clock tree), from lane-place-2
     - +2.4
     - 0
     - -46.8
     - 0
     - 0 router violations
     - 6,634 um2 of cells, 55%; wire 210,091 um, 380,198 vias
     - sfm_lane_route.rst
   * - top-place-1
     - ``balaka_sfm``
     - detailed placement on the abstract of lane-cts (estimate)
     - -204.7
     - -3,993
     - -94.7 (no hold repair)
     - not routed
     - not routed
     - 568.5 x 284.0 um; 42,641 cells of own logic, 28.0% of the channel rows
     - the record in flow/balaka_sfm/README.rst
   * - lane-ctree
     - ``sfm_lane``
     - clock tree and repair (stopped in detailed routing), RTL of 129473d
     - -59.9
     -
     - -39.4
     - not routed
     - not routed
     - both corners; 1,137 hold buffers
     - sfm_lane_clock.rst
   * - lane-bal, lane-bal2, lane-bal3
     - ``sfm_lane``
     - clock tree and repair, each stopped after it
     - -49.7, -46.2, -47.1
     -
     - -39.2, -37.9, +9.0
     - not routed
     - not routed
     - tree balanced by gate, by leaf (BUFx4), by leaf (BUFx2)
     - sfm_lane_clock.rst
   * - lane-bal4
     - ``sfm_lane``
     - GDS, own balanced tree, both corners, inputs held 50 ps
     - +6.3 (sign-off, every corner)
     - 0
     - +5.8 (sign-off, FF)
     - 0
     - 0 router violations, 0 deck violations on 36 windows
     - 5,567 um2 of cells, 58.6% with padding; wire 206,274 um
     - sfm_lane_signoff.rst
   * - top-scan5
     - ``balaka_sfm``
     - global routing (not finished), scan chains, stock tree, hold repair to the resizer's limit
     - -746 (after the tree, before repair)
     -
     - not met (RSZ-0060 after 13,931 buffers)
     - overflow after 18 of 30 extra iterations
     - not routed
     - 109,022 um2 with the lanes, 68% after the tree
     - balaka_sfm_first_pass.rst
   * - top-m6
     - ``balaka_sfm``
     - clock tree and repair, then global routing on its placement outside the flow (10 extra iterations)
     - -347.4 (placed)
     - -72,298 (placed)
     - not met (RSZ-0060)
     - 692,950
     - not routed
     - partition LEF with the reserved M6 tracks open, no fences
     - balaka_sfm_second_pass.rst
   * - top-t2
     - ``balaka_sfm``
     - clock tree and repair (global routing stopped)
     - -326.0 (after the tree and repair)
     - -215,542
     - -46.6 (RSZ-0060 after 14,147 buffers)
     - not finished
     - not routed
     - west fence, channel-tap tree; the corner fence failed (DPL-0034, 391 cells)
     - balaka_sfm_second_pass.rst
   * - top-t4
     - ``balaka_sfm``
     - detailed routing, stopped in its first iteration
     - -326.0 (after the tree and repair)
     - -200,641
     - +15.0 (flow's margin, 10,761 buffers)
     - 1,141,862 (no extra iterations)
     - detailed routing stopped at 10% of its first iteration, 366,657 violations
     - as top-t2, scan chains grouped by clock leaf after the tree
     - balaka_sfm_second_pass.rst
   * - eco3_bal4, eco4_bal4
     - ``sfm_lane``
     - ECO on eco2_bal4 (then on eco3_bal4): clock nets with stretches below M5 rerouted on lifted guides
     - +6.1 (sign-off, eco3_bal4)
     - 0
     - +5.8 (sign-off, FF, eco3_bal4)
     - 0
     - 0 router violations; clock-layer rule 16 to 3 (eco3), 3 to 6 (eco4)
     - as lane-bal4
     - sfm_lane_clock_layers.rst
   * - top-t6
     - ``balaka_sfm``
     - clock tree and repair, global routing; arbiters compare each slot with the picked index
     - -403.0 (after the tree and repair)
     - -134,531
     - -40.7 (RSZ-0060 after 11,408 buffers)
     - 1,003,191 (no extra iterations)
     - not routed
     - top's own logic 30,486 cells in synthesis (42,817 in top-t2)
     - balaka_sfm_second_pass.rst
   * - lane-bal4 again, eco_bal4
     - ``sfm_lane``
     - lane-bal4 repeated from synthesis on 6 threads, then one ECO round with lifted clock guides
     - +5.9 (flow, SS, after the ECO)
     - 0
     - +6.0 (flow, FF, after the ECO)
     - 0
     - 0 router violations in both; clock-layer rule 6 after the ECO
     - as lane-bal4 (the ECO's "before" figures repeat those of the first session's run exactly)
     - balaka_sfm_third_pass.rst
   * - top-g1
     - ``balaka_sfm``
     - placement on the placed partition's views, then global routing of the placement alone (``make grt-probe``)
     -
     -
     -
     - 507,455 with the flow's M6 model, 876,185 with the M6 lines in the partition's master (no extra iterations)
     - not routed
     - the flow's timing repair after the tree was stopped: the placed partition's views have no clock tree
     - balaka_sfm_third_pass.rst
   * - top-g2
     - ``balaka_sfm``
     - clock tree and repair, global routing, on the views of the routed partition (lane-bal4 of this pass)
     - -303.9 (after the tree and repair)
     - -47,642
     - -28.2 (RSZ-0060 after 11,031 buffers)
     - 558,797 (no extra iterations)
     - not routed
     - partition M6 lines as routing blockages, the reserved quarter of M6 as a capacity adjustment
     - balaka_sfm_third_pass.rst
   * - top-g2 (detailed route repeated)
     - ``balaka_sfm``
     - detailed routing of top-g2 on 6 threads, stopped after 90 minutes at 30% of the first iteration
     -
     -
     -
     -
     - 279,790 at 30%
     - same counts as the 8-thread run of the third pass
     - balaka_sfm_fourth_pass.rst
   * - top-g3
     - ``balaka_sfm``
     - placement of the netlist of top-g2 with the placer's buffers virtual, stopped
     - -1,679.0
     - -3,882,871
     - -94.4
     - not routed
     - not routed
     - ``scan_en`` buffered as one chain of 38 BUFx24
     - balaka_sfm_fourth_pass.rst
   * - top-g4
     - ``balaka_sfm``
     - placement of the netlist of top-g2 with the fence's own buffer trees moved, then the tree (stopped in setup repair)
     - -252.3 (-319.8 in setup repair after the tree)
     - -74,652
     - -68.3
     - not routed
     - not routed
     - 1,051 buffers moved with the west fence
     - balaka_sfm_fourth_pass.rst
   * - top-g5
     - ``balaka_sfm``
     - synthesis and placement at db5829f (reset stages, registered picked index), stopped
     - -322.6
     - -150,173
     - -76.1
     - not routed
     - not routed
     - top's own logic 37,423 cells in synthesis
     - balaka_sfm_fourth_pass.rst
   * - top-g6
     - ``balaka_sfm``
     - synthesis and placement at 342d2ce, stopped
     - -305.2
     - -111,635
     - -69.4
     - not routed
     - not routed
     -
     - balaka_sfm_fourth_pass.rst
   * - top-g7
     - ``balaka_sfm``
     - synthesis, placement and the tree at d91505c; the tree stage stopped in its last legalization (DPL-0036)
     - -567.1 (-373.5 after the tree and setup repair)
     - -142,538
     - -65.3 after hold repair with 521 cells
     - not routed
     - not routed
     - legalized at a reach of 2,000 sites and 400 rows
     - balaka_sfm_fourth_pass.rst
   * - top-g8
     - ``balaka_sfm``
     - synthesis to global routing at d6fa7e3 (scripts of f10a31d; the tree stage run again after DPL-0036)
     - -371.6 at placement, -238.0 after the tree and repair
     - -179,181 at placement, -7,392 after the tree and repair
     - +15.0 with 4,361 hold cells
     - 637,909 (no extra iterations; M3 120,310 in the west channel)
     - not routed
     - top's own logic 37,182 cells in synthesis
     - balaka_sfm_fourth_pass.rst
   * - top-g9
     - ``balaka_sfm``
     - placement of the netlist of top-g8 with a fence for every unit (37f7b52); the tree stage stopped in its own legalization (DPL-0036, 171 cells), and its second try was cut off with the machine
     - -530.5 at placement
     - -343,452 at placement
     - -77.9 (no hold repair)
     - not routed
     - not routed
     - 5,170 buffers of placement repair (2,410 in top-g8); west fence 57% of its rows
     - balaka_sfm_fifth_pass.rst
   * - top-g10
     - ``balaka_sfm``
     - synthesis to global routing at 622e2f6 (scripts of 37f7b52) on the views of lane-bal4's tree database; run again after the machine stopped during its tree stage
     - -729.6 at placement, -469.4 after the tree and repair
     - -197,386 at placement, -249,026 after the tree and repair
     - +15.0 with 3,702 hold cells
     - 1,611,292 (no extra iterations; M2 687,291, M4 493,131, M6 338,844)
     - not routed
     - top's own logic 36,399 cells in synthesis; 4,863 buffers of placement repair; fences 15% to 56% of their rows
     - balaka_sfm_fifth_pass.rst
   * - top-g11
     - ``balaka_sfm``
     - placement, the tree and global routing from the synthesis and floorplan of top-g10, with the arbiters out of the lanes' fences (``FENCE_ARBITERS = 0``)
     - -349.1 at placement (``scan_en``; -295.3 in an arbiter's loop), -283.4 after the tree and repair
     - -84,235 at placement, -25,349 after the tree and repair
     - +15.0 with 4,361 hold cells
     - 467,422 (no extra iterations; M2 139,363, M4 169,295, M6 138,861), the least of any run
     - not routed
     - arbiters in the vertical channels
     - balaka_sfm_fifth_pass.rst
   * - eco_moves_bal4
     - ``sfm_lane``
     - the ECO stage on lane-bal4 with the clock load at the end of each low stretch moved along it (f9e6d82)
     - +6.2 (sign-off, SS)
     - 0
     - +6.0 (sign-off, FF)
     - 0
     - 0 router violations; clock-layer rule 3 (6 on eco_bal4); SIGNOFF PASS, 28 checks
     - as lane-bal4
     - sfm_lane_clock_layers.rst
   * - eco_moves2_bal4
     - ``sfm_lane``
     - a second round of moves on eco_moves_bal4, loads found across a stretch's end within 3 um
     - +6.3 (flow, SS)
     - 0
     - +5.9 (flow, FF)
     - 0
     - 82 router violations from the fourth iteration to the 64th; not kept
     - as lane-bal4
     - sfm_lane_clock_layers.rst
   * - top-g11 detailed route
     - ``balaka_sfm``
     - the first iteration of detailed routing from top-g11's global route, 8 threads, 3 h 40 min; stopped in the second
     - as top-g11
     - as top-g11
     - as top-g11
     - 467,422 (global route)
     - 1,146,221 after the first iteration
     - 1,700,889 um of wire, 1,221,032 vias
     - balaka_sfm_sixth_pass.rst
   * - lane-mid
     - ``sfm_lane``
     - the partition to GDS with rec, reset and vrd on the south edge and every other pin on the north edge (a2cacdb)
     - -17.5 at placement, -0.5 after the tree and repair, +1.75 at the end of the flow
     - 0 at the end of the flow
     - +9.1 after the tree
     - 0
     - 0 router violations
     - as lane-bal4
     - balaka_sfm_seventh_pass.rst
   * - top-g12
     - ``balaka_sfm``
     - placement and the tree on lane-mid's tree views, north row mirrored, crossbar edges at the middle channel, corner fences (a2cacdb)
     - -451.8 at placement
     - -177,562 at placement
     -
     - 606,125 at placement, 941,832 after the tree (no extra iterations)
     - not routed
     -
     - balaka_sfm_seventh_pass.rst
   * - top-g12b
     - ``balaka_sfm``
     - placement as top-g12 with the arbiters of banks 6 and 7 unfenced (c713df9)
     - -429.6 at placement
     - -163,556 at placement
     -
     - 495,171 at placement
     - not routed
     -
     - balaka_sfm_seventh_pass.rst
   * - top-g13
     - ``balaka_sfm``
     - placement and the tree with every lane unflipped, the north row's crossbar in the north channel (d8324d0)
     - -391.2 at placement
     - -323,884 at placement
     - 3,901 hold buffers in the tree stage
     - 453,087 at placement (top-g11's placement 409,126), 574,691 after the tree (top-g11 467,422)
     - not routed
     -
     - balaka_sfm_seventh_pass.rst
   * - eco_straps_bal4
     - ``sfm_lane``
     - the ECO stage on lane-bal4 with the cells of non-leaf clock nets moved clear of the M5 straps (371b35c)
     - +5.9 (flow, SS)
     - 0
     - +5.2 (flow, FF)
     - 0
     - 244 router violations to the last iteration, no database written; not kept
     - as lane-bal4
     - sfm_lane_clock_layers.rst
   * - lane-recw
     - ``sfm_lane``
     - placement and the tree with the record pins in the west half of the south edge (006b1f6), 8 threads
     - +1.5 after the tree and repair
     -
     - +9.6 after the tree
     - not routed
     - not routed
     - as lane-bal4
     - balaka_sfm_seventh_pass.rst
   * - top-g14
     - ``balaka_sfm``
     - placement on lane-recw's tree views with the north row mirrored about the y axis (006b1f6)
     - -521.9 at placement
     - -190,014 at placement
     -
     - 461,838 at placement (top-g11's placement 409,126)
     - not routed
     -
     - balaka_sfm_seventh_pass.rst
   * - top-g15
     - ``balaka_sfm``
     - placement with responses timed from the credit pulses and verdicts packed (ec44e50), global
       placement stopped at an overflow of 0.27, since it diverged otherwise (GPL-0305), 4 threads
     - -524.6 at placement
     - -269,114 at placement
     -
     - 467,120 at placement (top-g11s 464,106)
     - not routed
     - 39,405 cells of the top's own logic
     - balaka_sfm_eighth_pass.rst
   * - top-g11s
     - ``balaka_sfm``
     - placement of top-g11's floorplan on the partition's present views, global placement stopped at an
       overflow of 0.27, 3 threads
     - -724.1 at placement
     - -372,690 at placement
     -
     - 464,106 at placement
     - not routed
     - 36,399 cells of the top's own logic
     - balaka_sfm_eighth_pass.rst
   * - top-g11r
     - ``balaka_sfm``
     - top-g11 through the first iteration of detailed routing, fill, final report and GDS (622e2f6),
       8 threads
     - -491.6 (sign-off, func, SS)
     - -209,940 (flat timing, SS)
     - -32.3 (sign-off, FF)
     - 467,422 after the tree (top-g11)
     - 1,150,962 router violations after the first iteration
     - 8,588 um2 of the top's cells (sign-off)
     - balaka_sfm_eighth_pass.rst
   * - top-g16
     - ``balaka_sfm``
     - synthesis at 121fc78 (timers and threshold window counting down) on the partition's present views,
       with top-g11's settings, through the first iteration of detailed routing (2 h 15 min), fill, the
       final report and the GDS, 8 threads
     - -540.9 at placement, -418.1 after the tree and repair, -460.0 at global route, -629.3 (sign-off,
       func, SS)
     - -326,153 at placement, -108,181 after the tree and repair, -464,520 at global route, -281,274 (flat
       timing, SS)
     - +15.0 with 4,427 hold cells; -27.1 (sign-off, FF)
     - 510,802 (no extra iterations; M2 165,998, M4 187,478, M6 144,511)
     - 1,276,480 router violations after the first iteration; 73,088 judged DRC markers on 331 of 1,653 windows
     - top's own logic 36,198 cells in synthesis
     - balaka_sfm_ninth_pass.rst
   * - top-g16 probes
     - ``balaka_sfm``
     - global routes of top-g16's tree database with buses or units taken out (``make grt-probe``,
       41d5a26), no extra iterations, 3 threads each
     - not timed
     - not timed
     - not timed
     - 510,959 with nothing taken out, 187,776 without both crossbars, 60,149 without any partition pin,
       147,009 with the largest change probed
     - not routed
     - not changed
     - balaka_sfm_tenth_pass.rst
   * - lane-xb2
     - ``sfm_lane``
     - synthesis at 1d9912d (arbiter and capture buffer inside, request pins on the east edge) through the
       tree and its repair, 8 threads
     - -116.2 at placement, -119.3 after the tree and repair (``bank_req_valid[7]`` through the arbiter's
       pick)
     - -4,273 at placement
     - not read
     - not routed
     - not routed
     - 35,757 cells in synthesis, core 102.38 x 127.44 um at 53.9% with padding
     - balaka_sfm_eleventh_pass.rst
   * - lane-xb3
     - ``sfm_lane``
     - synthesis at da164e0 (gated request register) through the tree, 8 threads
     - -163.3 after the tree and repair (the request register's gate enable), -66.1 at a capture entry's
       gate enable
     - not read
     - not read
     - not routed
     - not routed
     - not read
     - balaka_sfm_eleventh_pass.rst
   * - lane-xb5
     - ``sfm_lane``
     - synthesis at 4253aaf (ungated request and response bus registers) to GDS, 8 threads
     - +0.3 after the tree and repair; 0 at the final report (no negative slack)
     - 0
     - met at the 10 ps margin after the tree
     - routed
     - 0 router violations
     - 36,931 cells in synthesis, core 104.11 x 129.6 um at 54.0% with padding
     - balaka_sfm_eleventh_pass.rst
   * - lane-xb7
     - ``sfm_lane``
     - synthesis at 9f69a89 (requests and verdicts in two beats) to GDS, 8 threads
     - +0.8 after the tree and repair; +7.7 at the final report
     - 0
     - met at the 10 ps margin after the tree
     - routed
     - 0 router violations; whole sign-off run SIGNOFF PASS (setup +7.2 ps, hold +5.2 ps); rule report 24
       non-leaf clock nets below M5
     - 37,190 cells in synthesis, core 104.54 x 130.14 um at 53.8% with padding
     - balaka_sfm_twelfth_pass.rst
   * - top-x1
     - ``balaka_sfm``
     - synthesis at 1d9912d (10,660 cells of its own) on lane-xb1's placement views, stopped in global
       placement (GPL-0305 after 5,833 timing-driven buffers), 7 threads
     - not reached
     - not reached
     - not reached
     - not reached
     - not routed
     - 10,668 cells in synthesis with the eight lanes
     - balaka_sfm_eleventh_pass.rst
   * - top-x2
     - ``balaka_sfm``
     - the same without timing-driven global placement, through the tree; the flow's global route stopped
       at its seventh extra iteration
     - -607.0 after the tree (``vrd4_ready``, with the flow's free ``scan_en``)
     - not read
     - not read
     - 610,092 (probe, no extra iterations; M4 389,468)
     - not routed
     - 3,596 buffers in 1,172 nets after placement
     - balaka_sfm_eleventh_pass.rst
   * - top-x3
     - ``balaka_sfm``
     - synthesis at 4253aaf on lane-xb5's tree views, through the tree; the flow's global route stopped at
       its eleventh extra iteration, 3 threads
     - -488.2 after the tree and repair (``u_lane7/key_word[17]``, 1,719 endpoints)
     - -131,538 after the tree and repair
     - +15.0 with 3,243 hold cells
     - 621,942 (probe, no extra iterations; M4 329,523), 232,817 without the request pins
     - not routed
     - 3,903 buffers in 1,264 nets after placement
     - balaka_sfm_eleventh_pass.rst
   * - top-x4
     - ``balaka_sfm``
     - top-x3 with every partition pin on the south edge (lane-xb6 floorplan, ``LANE_PIN_PLAN = south``),
       through the tree, 3 threads
     - -635.5 after the tree and repair (``u_lane7/key_word[12]``, 952 endpoints)
     - -84,989 after the tree and repair
     - +15.0 with 2,939 hold cells
     - 631,772 (probe, no extra iterations; M6 354,078)
     - not routed
     - 3,700 buffers in 1,238 nets after placement
     - balaka_sfm_eleventh_pass.rst
   * - top-x5
     - ``balaka_sfm``
     - synthesis at e74f078 on lane-xb7's tree views, the south row's verdict pins spread up the west edge,
       through the tree, 4 threads; the flow's global route stopped at its eleventh extra iteration
     - -516.2 after the tree and repair (``u_lane7/key_word[6]``, 1,183 endpoints)
     - -142,295 after the tree and repair
     - +15.0 with 3,681 hold cells
     - 346,636 (probe, no extra iterations; M4 180,618), 270,529 with the M6 adjustment over the partitions
       taken off; 18,140 in the flow's report after ten extra iterations
     - not routed
     - 3,367 buffers in 1,124 nets after placement
     - balaka_sfm_twelfth_pass.rst
   * - top-x7
     - ``balaka_sfm``
     - synthesis at 51127e4 (verdict ports on spans of their own, north and west fences spread) on lane-xb7's
       routed views, through the tree, 4 threads; the flow's global route stopped after 25 extra iterations
     - not read
     - not read
     - not read
     - 13,648 after 5 extra iterations, 11,423 after 15, 11,881 after 25
     - not routed
     - vertical overflow 328 after 15 iterations against 4,445 on top-x5
     - balaka_sfm_thirteenth_pass.rst
   * - top-x10
     - ``balaka_sfm``
     - top-x7's tree database read again with the partition's flow LEF without M5 and M6 obstructions
       (``make relef-balaka_sfm``), global route with M5 closed and M6 free over the partitions (ce02d64)
     - not read
     - not read
     - not read
     - 483 after 5 extra iterations, 273 after 10, 2 after 50, 36 after 55
     - not routed
     - top-x7's placement and tree
     - balaka_sfm_thirteenth_pass.rst
   * - top-x9
     - ``balaka_sfm``
     - synthesis at 0f8f756 on the partition abstract with its own M6 wires (lane-xb7), through the tree, 4
       threads, global route with up to 60 extra iterations
     - not read
     - not read
     - +15.0 with 3,436 hold cells (flow)
     - 541 after 5 extra iterations, 126 after 20, 48 after 30
     - not routed
     - 52 balancing buffers in the tree
     - balaka_sfm_thirteenth_pass.rst
   * - lane-xc1
     - ``sfm_lane``
     - synthesis at 181b94b (three RTL mends) to GDS, 7 threads
     - -373.1 after the tree (flow, ``scan_en`` free); +6.14 at the final report; +7.9 (sign-off, output
       setup, SS)
     - 0 at the final report
     - -0.544 (sign-off, FF, ``scan_in[2]``, 1 endpoint)
     - routed
     - 0 router violations; sign-off of the physical checks passes 20 and fails slack; rule report 414 of
       435 non-leaf clock nets below M5 outside the 0.3 um pin access allowance
     - 36,919 cells in synthesis, die 106.272 x 132.300 um
     - balaka_sfm_fourteenth_pass.rst
   * - eco_xc1
     - ``sfm_lane``
     - the ECO stage on lane-xc1 as hold repair alone (``ECO_CLOCK_LIFT=0``), 4 threads
     - not read
     - not read
     - one hold buffer (flow estimate)
     - routed
     - detailed route stopped three times on pins without access points (DRT-1231), about 900 violations
       at the third attempt, no database; not kept
     - as lane-xc1
     - balaka_sfm_fourteenth_pass.rst
   * - vt_xc1
     - ``sfm_lane``
     - lane-xc1 built again at 20e4b51 (78 min to GDS, 7 threads, same figures), then the Vt swap stage
       (9104d1e): two low-Vt buffers of ``scan_in[2]`` swapped to regular Vt
     - +7.9 (sign-off, output setup, SS)
     - 0
     - +5.5 (sign-off, FF)
     - routed
     - 0 router violations; sign-off passes DRC and LVS; rule report 414 of 435 non-leaf clock nets below M5
     - as lane-xc1, 11.3% SLVT
     - balaka_sfm_fourteenth_pass.rst
   * - top-xd1
     - ``balaka_sfm``
     - synthesis at 181b94b on lane-xc1's tree views, through the tree, 6 threads
     - -1,389.9 after the tree and repair (flow, ``scan_en`` free)
     - -634,703 after the tree and repair
     - +15.0 with 3,890 hold cells (flow)
     - not routed
     - not routed
     - 11,352 cells of the top's own logic in synthesis, die 598.752 x 299.160 um
     - balaka_sfm_fourteenth_pass.rst
   * - top-xd2
     - ``balaka_sfm``
     - top-xd1's tree database read again on lane-xc1's routed abstract, global route with up to 30 extra
       iterations on 4 threads, then detailed routing on 8 threads, cut off in its second iteration with no
       database
     - not read
     - not read
     - not read
     - 269 gcells after 5 extra iterations, 35 after 10, 7 after 15, 0 after 28
     - 19,710 router violations after the first iteration
     - as top-xd1
     - balaka_sfm_fourteenth_pass.rst
   * - top-xd3
     - ``balaka_sfm``
     - synthesis at 181b94b on lane-xc1's tree views (built again), through the tree and a global route, 5
       threads
     - -1,391.3 after the tree and repair (flow, the register port's scan chain)
     - -635,834 after the tree and repair
     - -293.0 at SS with 3,889 hold cells (flow, ``scan_in[35]``)
     - 201 gcells after 5 extra iterations, 40 after 10, 17 after 15, 4 after 20, 0 at the end
     - not routed
     - 11,352 cells of the top's own logic in synthesis, die 598.752 x 299.160 um
     - balaka_sfm_fourteenth_pass.rst
   * - top-xd4
     - ``balaka_sfm``
     - top-xd3's tree database read again on vt_xc1's routed abstract, global route, two iterations of
       detailed routing on 8 threads, hand-off master, fill and GDS
     - not read
     - not read
     - not read
     - 201 gcells after 5 extra iterations, 31 after 10, 3 after 25, 0 after 27
     - 3,447 router violations (20,363 after the first iteration); sign-off ``macros`` passes
     - as top-xd3
     - balaka_sfm_fourteenth_pass.rst
