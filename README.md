# Balaka-SFM

Balaka-SFM is the SYN-flood mitigation engine of an 8x100GbE SmartNIC. For every TCP control record of its
eight ports it forwards the packet, answers it with a SipHash-2-4 SYN cookie, accepts a validated cookie ACK
with its MSS, or drops it, from a count-min sketch of half-open connections per destination with cookie-mode
hysteresis. It is built in ASAP7 for 1.06 GHz (943 ps) as eight copies of the hardened partition `sfm_lane`,
each holding one bank of the sketch in four `fakeregfile_128x64` macros, and the top `balaka_sfm` with the
crossbars, the controllers, the key store and the register port.

![sfm_lane routed](doc/images/sfm_lane_route.png)

`sfm_lane` routed to GDS (run lane-xb7, 106.704 x 132.300 um die, 0 router violations, RTL of 9f69a89): the four macros
along the north edge, the bank (pink) below and between them, the three SipHash engines (orange, green,
red), the bank's arbiter (brown) beside the request pins on the east edge with the crossbar input
registers (purple), the capture buffer (grey) and the port units along the south pin edge, one colour for
each unit. Made by `make picture-sfm_lane DB=... PNG=doc/images/sfm_lane_route.png`.

![balaka_sfm routed](doc/images/balaka_sfm_route.png)

`balaka_sfm` after the first iteration of detailed routing in run top-g16 (RTL of 121fc78, before the
arbiters and capture buffers moved into the lanes), on the partition's abstract: the eight lanes in the L's slots with the top's M6 (pink)
and M7 (blue) wires over them, and the router's markers (white) over the west lanes and the channels. The
route has 1,276,480 violations. Made by `make route-picture-balaka_sfm VARIANT=g16` from the flow's final
report image.

The design is not signed off. The partition is routed with its own balanced clock tree and its whole
sign-off run at the present RTL ends in SIGNOFF PASS (lane-xb7), but the project's rule report still finds
non-leaf clock nets with short stretches on lower layers. The top does not route: at the present RTL its
global route after the tree still overflows (top-x10), and its only routed database, GDS and sign-off run
come from a detailed route of an earlier RTL with over a million violations (top-g16; see Status).

## Targets and results

Each figure names the run that made it (records in `runs/`) and the commit of the RTL and scripts. The
present RTL is that of 9f69a89 (requests and verdicts in two beats), with the top's synthesis file list of
e74f078: lane-xb7 and top-x5 are built from it, and the function runs at a87d4c1 run it. Rows that name
top-g16 come from the RTL of 121fc78, before the arbiters and capture buffers moved into the partitions,
and rows that name top-g11r or top-g11 from that of 622e2f6.

| target | limit | measured | run, commit |
|---|---|---|---|
| record interval, single-destination flood, worst lane | at most 7.0 cycles | 7.000 | sign-off function runs (`test=workload`) of the top at a87d4c1 and of the partition in lane-xb7's whole run |
| lookup, lane request register to minimum back in the lane | at most 11 cycles | 10 cycles without contention (9 with one-beat requests at 3e5efac) | specification and the lane's bench at d11b728 |
| verdict latency | constant | 41 cycles port to port, every uncontended record (39 with one-beat verdicts at 3e5efac) | top bench runs `test=banks` and `test=mixed` at d11b728, function run at a87d4c1 |
| setup, `sfm_lane`, 943 ps, every mode and corner (sign-off) | at least 0 | +7.2 ps (func, SS) | lane-xb7, whole sign-off run with the files of a87d4c1 |
| hold, `sfm_lane` (sign-off) | at least 0 | +5.2 ps (FF) | lane-xb7, a87d4c1 |
| slew, capacitance, fanout, `sfm_lane` (sign-off) | Liberty's limits | met | lane-xb7, a87d4c1 |
| clock skew in a partition (own script, SS and FF) | at most 80 ps | 40.4 ps, 29.4 ps | lane-xb7, a87d4c1 |
| clock insertion, partition (own script, SS and FF) | at most 600 ps | 311.9 ps, 185.9 ps | lane-xb7, a87d4c1 |
| port registers off the mean arrival (sign-off) | at most 47.2 ps | 21.5 ps (SS) | lane-xb7, a87d4c1 |
| static drop, partition share (sign-off) | at most 0.5% | 0.335% | lane-xb7, a87d4c1 |
| DRC and LVS, partition (sign-off) | clean | 0 judged deck markers on 36 of 154 windows (26,062 in 14 rules that stock blocks break too); every pin on its net | lane-xb7, a87d4c1 |
| manufacturability rules, partition (own rule report) | 0 violations of each | padding 0, reserved M6 0, non-leaf clock layers 24 of 406 nets (up to 4.3 um on M3 or M4; 16 on lane-xb5, 3 on eco_moves_bal4 at an earlier RTL), not met | lane-xb7, a87d4c1 |
| SLVT share | at most 28% of cells | 12.4% (`sfm_lane`, routed) | lane-xb7, a87d4c1 |
| partition utilization | 54% | 53.8% placed with padding; 59.4% routed with padding | lane-xb7, 9f69a89 |
| setup, `balaka_sfm` (sign-off, on a route with 1,276,480 violations) | at least 0 | -629.3 ps in func at SS in bank 4's arbiter loop (1,326 endpoints), shift mode met; flat timing -629.3 ps, TNS -281.3 ns; top-g11r at the old RTL -491.6 ps in the window comparison and -931.4 ps in shift, not met | top-g16 at 121fc78, SDC of bd6bb78; top-g11r, 622e2f6 |
| hold, `balaka_sfm` (sign-off, same route) | at least 0 | -7.8 ps at SS, -27.1 ps at FF (243 endpoints, `rec5_data` into lane 5); flat timing -45.1 ps at FF (503 endpoints), not met | top-g16, 121fc78 |
| setup, `balaka_sfm` (flow's timer, after the tree and repair) | at least 0 | at the present RTL -516.2 ps on the key bus to lane 7 (`u_lane7/key_word[6]`), TNS -142.3 ns on 1,183 endpoints, on the partition's tree views, and on its routed views (project's timing report, placement parasitics) -478.4 ps on a scan input that the flow times with `scan_en` free, -175.7 ps from the register block's reset stage to the threshold controller, TNS -31.6 ns; -238.0 ps on `u_reg_core/read_data[8]`, TNS -7.4 ns on 1,639 endpoints (-303.9 ps and -47.6 ns on top-g2; -469.4 ps and -249.0 ns on top-g10 with the arbiters fenced; -283.4 ps and -25.3 ns on top-g11; -418.1 ps and -108.2 ns on top-g16, whose arbiters the placer stretched further), not met | top-x5, e74f078; top-g8, RTL d6fa7e3, scripts f10a31d; top-g10 and top-g11, 622e2f6; top-g16, 121fc78 |
| hold, `balaka_sfm` (flow's timer, after hold repair) | at least 0 | +15.0 ps at the 15 ps margin with 3,681 hold cells at the present RTL (top-x5); with 4,361 hold cells on top-g8 (11,031 buffers and -28.2 ps on top-g2; 3,702 cells on top-g10, 4,361 on top-g11) | top-x5, e74f078; top-g8, RTL d6fa7e3, scripts f10a31d; top-g10, top-g11 |
| routing, `balaka_sfm` | no overflow, 0 router violations | at the present RTL the global route after the tree overflows by 273 on 242 gcells after ten extra iterations and by 2 after 50 (36 after 55) on the partition's real M6 (top-x10, top-x7's tree database; 48 after 30 from synthesis on top-x9; 11,881 after 25 on top-x7; 346,636 with no extra iterations and 18,140 after ten on top-x5; 621,942 and 20,144 on top-x3 with one-beat links); 1,276,480 router violations after the first iteration of detailed routing on top-g16 at the present RTL (510,802 of global-route overflow, sign-off fails 45 of 49 routing rule items) and 1,150,962 on top-g11r, whose sign-off fails 44 of 48 routing rule items; 467,422 of global-route overflow after the tree, horizontal on M2, M4 and M6, with the arbiters in the vertical channels, and 1,146,221 router violations after the first iteration of detailed routing (558,797 on top-g2 with the flow's model of the lanes' reserved M6 and free M7; 1,003,191 on top-t6 before it; 637,909 on top-g8, vertical in the west channel; 1,611,292 on top-g10 with the arbiters fenced under their lanes; with the crossbar pins on the partition's north edge 453,087 to 606,125 and with the north row mirrored about the y axis 461,838 at placement, against 409,126 for top-g11's placement; with responses timed from the credit pulses and packed verdicts 467,120 against 464,106 for the same placement settings, top-g15 and top-g11s), not met | top-x10, ce02d64; top-x7, 51127e4; top-x5, e74f078; top-x3, 4253aaf; top-g16, 121fc78; top-g11r and top-g11, 622e2f6, scripts 9c5f8e9; top-g15, ec44e50; top-g2, ee2cbe7; top-g8, d6fa7e3; top-g10, 622e2f6; top-g12 to top-g14, a2cacdb to 006b1f6 |
| DRC and LVS, top (sign-off) | clean | 73,088 judged deck markers in 30 rules on 331 of 1,653 windows; 911 shorts between nets in the trace of the GDS (top-g11r: 66,514 and 949), not met | top-g16, 121fc78 |
| clock insertion and skew across the hierarchy (own script, flat) | 600 ps, 100 ps | insertion 700.7 ps and skew 185.1 ps at SS, skew 179.6 ps at FF (top-g11r 689.5, 195.9 and 155.3 ps), not met | top-g16, 121fc78 |
| port registers off the mean arrival, top (sign-off) | at most 47.15 ps | 48.6 ps at TT and 50.6 ps at FF, 16 of 606 (top-g11r 59.2 ps at SS, 299 of 603); clock slew 100.7 ps at TT against 60 ps, not met | top-g16, 121fc78 |
| static drop, top share (sign-off) | at most 1.5% | VDD 2.081%, VSS 3.850% (top-g11r 2.743% and 4.961%; early analysis VDD 3.50%, VSS 3.87%), not met | top-g16, 121fc78; top-place-1, 7f888d7 |
| manufacturability rules, top (own rule report) | 0 violations of each | padding 0, reserved M7 1, non-leaf clock layers 37 (arbiters' slot clocks on M3; 29 on top-g11r), not met | top-g16, 121fc78 |
| outline | 2:1 L | 602.640 x 299.160 um, 2.0144:1, packet buffer corner blocked | top-x5 floorplan at e74f078 |
| top channels | at most 12 um | 11.060 to 11.968 um as built | top-x5 floorplan at e74f078 |
| coverage (sign-off) | 90% of lines and branches | partition 100% and 100%; top 100% and 99.494% (the saturation of the threshold controller's 32-bit cookie and completion totals is never reached) | lane-xb7's whole run and the top's function run at a87d4c1 |
| mutants caught (sign-off) | the command's bars (85% of all, 70% of control) | partition 30 of 30 and 20 of 20 (93.3% of all by the top's bench alone); top 30 of 30 and 20 of 20 | lane-xb7's whole run and the top's function run at a87d4c1 |
| scan shift through every chain (own script) | every bit | partition 4 chains, 7,513 flops (lane-xb7); top and lanes 36 chains, 58,192 flops (final netlist of the top) | lane-xb7; top-g16, 121fc78 |
| cells | about 215,000 | about 308,800 (8 x 37,190 + 11,308), not met | lane-xb7 and top-x5 (synthesis) at 9f69a89 |
| SipHash engines | 3 or 4, nearer 215,000 | 3 | first synthesis |

## Status

Signed off: nothing. The thirteenth pass (`runs/balaka_sfm_thirteenth_pass.rst`) took the top's global
route after the tree from 18,140 after ten extra iterations (top-x5) to 273 (top-x10), and to 2 on 2 gcells
after 50 (36 after 55). Each verdict port
now has a span of its own on the west edge, which took the west channel's vertical overflow away, and the
north and west fences spread their units evenly (51127e4, top-x7: 11,881 after 25 iterations, no longer
falling). What remained lay over the partitions on M6, where the top saw a quarter of the tracks: the
partition's abstract blocked every track but the reserved ones, and the global router halved M6 again above
the partition's M5 obstruction. The abstract now blocks M6 only on the partition's own wires (750 lines,
3,150 um), and the top's flow closes M5 over the partition by a capacity adjustment and lays the partition's
M5 and M6 down as blockages for the detailed router (ce02d64, design review R34 and R35). top-x10 is top-x7's
tree database read again with that model (`make relef-balaka_sfm`); a run of the same model from synthesis
(top-x9) first stopped after the tree, where the tree builder had read two clock gates of a two-sink tap
at one point and kept one; such small nets now get no tree (0f8f756), and top-x9 passes the tree. On the routed partition's views the project's timing report on top-x5's
tree database reads -175.7 ps from the register block's reset stage to the threshold controller (TNS
-31.6 ns), and the key bus to lane 7 meets. The ECO stage on lane-xb7, which would lift its 24 clock
stretches, stopped in detailed routing (DRT-0218).

In the twelfth pass (`runs/balaka_sfm_twelfth_pass.rst`) requests and verdicts cross
between the lanes and the top in two beats (9f69a89, design review R29 to R33): 21 request wires a
requester and 36 verdict wires a lane, so a partition has 198 request pins against 381, the lookup takes
10 cycles of its 11 and the verdict 41. The benches were brought to the two-beat links and each was seen to
fail on a bad input (d11b728), and the top's function run at a87d4c1 passes its ten bench runs with
coverage of 100% of lines and 99.494% of branches and every mutant caught. The partition at this RTL,
lane-xb7 (37,190 cells), routed with 0 violations, and a whole run of the sign-off command on it ends in
SIGNOFF PASS (setup +7.2 ps, hold +5.2 ps, drop 0.335%); the project's clock report, floorplan check and
scan shift pass on it, and its rule report finds 24 non-leaf clock nets with stretches below M5. The top on
its views (top-x5, 11,308 cells of its own) halves the first global route (346,636 against 621,942 on
top-x3), but after ten extra iterations 18,140 remains (20,144 on top-x3), in the north channel where the
threshold controller and the timers stand together, in the west channel beside the verdict buffers, and
on the reserved M6 tracks over the partitions; after the tree its setup misses by 516.2 ps on the key bus
to lane 7.

In the eleventh pass (`runs/balaka_sfm_eleventh_pass.rst`) each bank's arbiter moved
into the partition that holds the bank and each lane's capture buffer into the lane, with a register on
every crossbar input of the partition (design review R20 to R28). The top's own logic fell from 36,198 to
10,660 cells, the lookup takes 9 cycles of its 11 and the verdict 39, and both levels' function checks
pass at 3e5efac. The new partition, lane-xb5 (36,931 cells, 381 request pins on M4 on the east edge),
routed with 0 violations and met setup in the flow. Global routing of the top on it (top-x3, 0 extra
iterations) still overflows by 621,942, chiefly on M4 where every request bus reaches every partition's
request pins; with those pins taken out the probe reads 232,817, and with every partition pin on the south
edge (top-x4) it reads 631,772, chiefly on M6. The request crossbar therefore limits the top wherever its
pins stand, and routing it within the 12 um channels needs narrower request buses, a change of the plan
that needs its own review. A whole sign-off run on lane-xb5's routed database at 3274ca7 passes 27 checks (setup +7.2 ps, hold +3.5 ps,
coverage, mutants, DRC, LVS, IR, clocks) and fails only the record, whose figures the change moved (36,927
cells against 32,557); the record was renewed with `--record` on the checks that make those figures, and
the whole run was not repeated after that. The project's clock report on it reads skew 56.8 ps and
insertion 327.9 ps at SS (37.6 and 194.0 ps at FF), the scan shift passes through its four chains of 1,873
flops, and the rule report finds 16 non-leaf clock nets with 2 to 3.2 um on M3 or M4; its ECO, which moves
their loads, ended with 395 router violations and was not kept. The other partition rows of the table below
come from lane-bal4 and its ECO at the RTL before the move, and the top's rows from top-g16.

The partition `sfm_lane` was routed to GDS in run lane-bal4 with both corners in the
flow and its clock tree balanced leaf by leaf after the tree is built. Its ECO stage mends slew and hold,
moves the clock buffer at the end of each stretch that a non-leaf clock net has below M5, and reroutes
those nets on guides lifted to M5 and M6. A whole run of the sign-off command on the ECO's database
eco_moves_bal4 at f9e6d82 ends in SIGNOFF PASS (28 checks, setup +6.2 ps, hold +6.0 ps,
`runs/sfm_lane_clock_layers.rst`), and the project's scripts pass on it (clock skew and insertion,
floorplan, scan shift), but the rule report still finds 3 non-leaf clock nets with 2.04 to 2.83 um on M4
(6 before the moves), which the reroute on lifted guides lays, so the partition is not signed off. Two
later ECO attempts, a second round of moves and the clock cells moved clear of the M5 straps, ended with 82
and 244 router violations and were not kept.

The top `balaka_sfm` has its scan chains, regrouped by clock leaf after the tree, the channel-tap clock tree
with a trunk along the middle channel, and the west fence of R10. The global router sees the reserved
quarter of M6 and the free M7 over the lanes, and the partition's M6 lines become blockages for the
detailed router (`runs/balaka_sfm_third_pass.rst`). On the routed partition's views (run top-g2) global
routing still overflows (558,797 with no extra iterations), horizontally on M2, M4 and M6 in the west leg
while M7 is 18.7% used, and its detailed route, repeated at this pass, was stopped at 30% of its first
iteration. The corner fence of R9 does not legalize.

The fourth pass (`runs/balaka_sfm_fourth_pass.rst`) read the worst paths of the top and fixed their causes.
The west fence now moves the buffer trees of its own nets, which timing-driven placement had left where the
fenced units first stood (`vrd7_valid` ran to lane 7 and back). Hold repair may use the kit's delay cells.
Four RTL structures changed, each proved or tested: every copy of the reset pipeline is a module of its own,
since synthesis had merged them into one flop for the whole die; the arbiter registers the picked index; the
threshold controller registers the cookie weight; and a debug request takes a register beside each arbiter.
`make equiv-arbiter` and `make equiv-threshold` prove the arbiter and the threshold controller against their
earlier versions. After the tree and repair, run top-g8 at the RTL of d6fa7e3 misses setup by 238.0 ps (TNS
-7.4 ns, against -303.9 ps and -47.6 ns on top-g2), and hold repair closes with 4,361 hold cells in place of
11,031 buffers. At placement its worst path is the core's reset stage at the west edge, which alone resets the
verdict buffers, the key store, the timers and the threshold controller (-371.6 ps), and the west fence, at
39% of its rows with the moved buffer trees, needs a legalizer reach of 2,000 sites. Its global route
overflows by 637,909 (558,797 on top-g2): less horizontally, but far more vertically in the west channel
beside the register port.

The fifth pass (`runs/balaka_sfm_fifth_pass.rst`) counted the nets that the global route of top-g8 carries
across a cut at x = 170 um (`make route-cut-balaka_sfm`): 1,443 in the south half of the die, where the
specification's channels and the reserved quarter of M6 over the south row give 1,255 horizontal tracks
(941 at the router's adjustment). The statistics of the lanes now reach the register block through a
registered chain beside the lanes (622e2f6, 783 cells fewer, `STAT_DATA` one to five cycles late), the
register block and the controllers get reset stages of their own, and the top's units stand in fences
beside the wires they serve (37f7b52): the capture buffer of lanes 0 to 5 in the channel that their lane
faces, the key store, threshold controller and timers in the north channel along the leg, and at first
the arbiters with the capture buffers.
In run top-g10 at that RTL the fenced arbiters lay their own wires along their channels: at the cut, lane
2's arbiter alone puts 1,042 nets across the south channel, which has 768 tracks, and global routing
overflows by 1,611,292 (637,909 on top-g8, with the arbiters unfenced). Setup after the tree misses by
469.4 ps in the arbiters' own loop (238.0 ps on top-g8). With the arbiters left out of the fences (the
default since 9c5f8e9), in the vertical channels between the columns (run top-g11, picture above), global
routing overflows by 467,422, the least of any run, and no longer vertically in the west channel; setup after the tree misses by 283.4 ps.
Six different attempts had then left the top unroutable; what limits it is the horizontal capacity of the
south half of the die (1,356 nets across x = 170 um against 1,255 tracks on top-g11), chiefly the request
crossbar, in which every lane's request reaches all eight arbiters, and the verdicts that run to the west
edge. In the sixth pass (`runs/balaka_sfm_sixth_pass.rst`) the first iteration of detailed routing on
top-g11 took 3 h 40 min on 8 threads and ended with 1,146,221 violations, most of them shorts, and was
stopped in its second iteration before it wrote a database. Over the whole height of that cut the die has
3,189 tracks for the 2,091 nets, but the north row and the north channel carry only 171 nets on 1,234
tracks, because every lane's pins stand on its south edge, so that the crossbar's ends lie in the south
and middle channels.

The seventh pass (`runs/balaka_sfm_seventh_pass.rst`) moved the partition's crossbar pins to its north
edge (run lane-mid, routed with 0 violations) and placed the top in three floorplans that use it: the north
row mirrored so that every crossbar edge faces the middle channel (top-g12, and top-g12b without the
arbiters' corner fence), and every lane unflipped with the north row's crossbar in the north channel
(top-g13). Global routing of their placements overflows by 606,125, 495,171 and 453,087, against 409,126
for the placement of top-g11, because moving the crossbar's ends moves its broadcast buses from one pair
of channels to another and adds hops between them. The specification's pin plan therefore stays (44e660f).
The same pass found that 192 of the 628 nets that cross x = 170 um in top-g11's south channel are port 3's
records, which run 47 um west from their die pins to lane 3's record pins, because the two lanes of a
column have their record pins at the same place. A north row mirrored about the y axis, with the record
pins in the west half of the partition's edge (top-g14), overflows by 461,838 at placement, since the
mirrored lanes bring their crossbar pins to the west part of each column, so fewer wires across the die
is what is left to try.

Known weaknesses of the bench: the run `test=review` stopped in its hazard cases with seeds 3 and 4
(`model: no free bucket in bank 7`) until f3c8048, which draws a hazard's first destination again until the
bench's model has room for a sibling. Seeds 1 (the sign-off command's), 3, 4, 5, 6 and 7 now pass; other
seeds were not run.

The eighth pass (`runs/balaka_sfm_eighth_pass.rst`) made the change that the seventh had left to try. The
capture buffer beside each lane took a response's tag from its lane's own request and its cycle from the
lane's credit pulse, so the response buses lost 192 mask and tag wires, and verdicts crossed packed in 56
wires (run top-g15 at ec44e50). The global route of its placement was 4.6% shorter, but it overflowed by
467,120 against 464,106 for the same placement of the old RTL (top-g11s), and the larger capture buffers
added 3,006 cells in the channels beside the lanes, so the change was taken out again (4f207b6). Nine
different attempts have now left the top unroutable, and the routing row of `signoff/pending` keeps the
best figures. The same pass ran top-g11's detailed route to the end of its first iteration (run top-g11r,
2 h 01 min on 8 threads, 1,150,962 violations) and took that database through fill, the final report (with the hook of acb96c5) and
the GDS. The sign-off command's first runs on the top's layout (every check but the function checks, gate
simulation and the proof against the RTL, which were not run on it) pass placement, grid,
equivalence, parasitics, corners, power, constraints, exceptions, structure, crossings and levels, and
find the misses of the targets table: setup and hold, clock arrival at the port registers and clock slew,
slew at 910 pins, static drop and the routing rules, and DRC (66,514 judged markers on a fifth of the
die) and the trace of the GDS (949 shorts between nets). On the same database the project's flat timing, clock
report and rule report fail with the figures above, the scan shift through all 36 chains passes, and the
hand-off views were written. What the figures point to next is each bank's arbiter inside the partition
that holds the bank, since the overflowing gcells are those of the channels and the arbiters are 20,416 of
the top's 36,399 cells there. That changes the partition's interface and needs its own review.

The ninth pass (`runs/balaka_sfm_ninth_pass.rst`) ran gate-level simulation and the proof against the RTL
on top-g11r, and both pass at the RTL of c5d4a81. Its failing endpoints put 249 of 1,114 in the threshold
controller's window comparison and 591 behind the pins of lanes 6 and 7, the lanes past the L's corner. At
121fc78 the epoch and slot timers and the threshold window count the cycles left and flag the last one a
cycle ahead, and `make equiv` proves each equal to its earlier version where a period is written only
while it is 0. A written period or window now starts at once, and the first window no longer counts the
events from before its write. The test-mode reset and the register port's crossings are bounded by the
mode's own period, so shift setup on top-g11r's layout is met (-931.4 ps before). The top placed again at
121fc78 (run top-g16) has no window or slot paths among its failing endpoints, but its arbiters landed
further apart than in top-g11, so it misses setup by more (-418.1 ps after the tree against -283.4 ps)
and overflows by 510,802. The threshold controller's 45-bit balance sum (-261.4 ps at the tree, +245.1 ps
without wires) is the next path of the top's own logic, which its narrow fence stretches, and repeater
stages for lanes 6 and 7 need the partition's IPv6 delay to move with them. top-g16 was then taken through
the first iteration of detailed routing (1,276,480 violations), fill and the GDS, and a whole run of the
sign-off command on it ends in SIGNOFF FAIL: gate-level simulation, the proof against the RTL, the
bench, coverage, mutants, equivalence, structure, crossings, grid, power and the constraint checks pass
at the present RTL, while slack, clocks, electrical, drop, routing, DRC and the trace of the GDS fail
with the figures of the table above. Its levels check failed because the partition's last whole run
predates 121fc78, which changed three files that the partition's run reads (its bench runs the partition
inside the top). The partition's whole run was made again at ea98b65, whose RTL is that of 121fc78, and
ends in SIGNOFF PASS (28 checks, setup +6.2 ps, hold +6.0 ps, 26 minutes on 12 cores), and `--only levels` on
top-g16 then passes.

Not run at the top: a clean detailed route. The open items stand in `signoff/pending`, and the runs of the
review's faults R1 to R12 in `runs/design_review_runs.rst`.

Surviving mutants: at a87d4c1 the top's function run catches 30 of 30 and 20 of 20, and the partition's
bench catches every mutant of lane-xb7's run (the top's bench alone 28 of 30). At 3e5efac the top's function run (30 of 30 and 19 of 20 caught) leaves the reset term
of a context queue entry's record gate in lane 5, whose flops take no reset and are always written before
they are read, so that no port can show it. Before the arbiters moved into the lanes, the top's survivor was
the reset of the arbiters' response mask pipeline, which no legal reset can show, because `rst_n` must
stay low for at least 16 cycles and the four-stage pipeline shifts in zeros within four. At 07c7c17 bit 9 of the threshold controller's cookie weight stuck at 0 survived too, and the
review run now has a window that five cookies in one cycle decide, which catches it. At 121fc78 the epoch
timer's reload flag stuck at 1 survived, and the review run now checks that a 1,500-cycle epoch halves
once in 2,200 cycles, which catches it. The partition's two survivors of the top's bench (the verdict data gate's reset term and bit
33 of a mode request's index) are caught by the lane's own bench, which the sign-off command runs as an
extra bench. An extra bench does not count at a release, where the top's bench alone catches 28 of 30.

The tenth pass (`runs/balaka_sfm_tenth_pass.rst`) took buses and units out of top-g16's tree database
before global routing (`make grt-probe DETACH=... DETACH_UNITS=...`, 41d5a26) to size each one's share of
the 510,959 of overflow. Both crossbars carry about 323,000 of it, and the top's own cells alone, with no
partition pin connected, leave 60,149, chiefly in the north controllers' strip and the vertical channels of the
arbiters. With the arbiters and capture buffers inside the partitions, requests and verdicts sent over two
cycles and the odd ports' records taken out, 147,009 remain. No change within the present plan therefore
routes the top, and the next step is a change of the plan with its own review.

RTL freeze is not declared. The reset stages that the fourth pass called for are in (622e2f6) and the
timers' comparisons that the ninth pass found (121fc78), and the changes of the plan that the tenth pass
called for (arbiters and capture buffers in the partitions, 4253aaf; two-beat links, 9f69a89), but the top
still does not route at the present RTL. The die outline in `doc/specification.rst` is derived
from the partition as built and stands as the limit.

## Use

The tools are those installed on the machine: Verilator, Icarus Verilog, Yosys with `read_slang`, SymbiYosys with z3, OpenROAD
and OpenSTA with OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, Python 3, and the sign-off command
`signoff`, which is the project's sign-off and is not part of this repository. `make model` also needs rumur
(Debian package). Flow targets run on `CPU_LIST` (default cores 0 to 5) with `NUM_CORES` threads, and
`VARIANT=` keeps a run's results apart (`build/flow/BLOCK/results/asap7/BLOCK/VARIANT`).

| command | what it does |
|---|---|
| `make test` | unit benches of the bank, the lane and the top's units, the reference model's self-test, a parse of the documents and the four-state reset check (the test command of CI) |
| `signoff run signoff/balaka_sfm.toml --only lock,design,bench` | the top-level bench at the top (ten runs, about 26 s of simulation) |
| `make final-sfm_lane` | the partition from synthesis to GDS, in `build/flow/sfm_lane` |
| `make eco-route-sfm_lane` | the ECO stage on the routed partition: slew and hold repair, the clock load at the end of each stretch below M5 moved along it, those clock nets rerouted on lifted guides, incremental routing, final files in the variant `eco_VARIANT` |
| `make lane-abstract DB=...` | the partition's LEF, one Liberty view a corner (each in its own session, clock port undriven) and its GDS, for the top |
| `make final-balaka_sfm` | the top on the partition's views |
| `make grt-probe DB=...` | global routing of a saved top database with the top's router settings, to judge congestion (`LANE_LINES=master` puts the hand-off LEF's M6 lines back into the partition; `DETACH=` and `DETACH_UNITS=` take buses or units out first) |
| `make relef-balaka_sfm SRC=... VARIANT=...` | a saved top database read again with the partition's present flow LEF into a new variant, for a global route (`do-5_1_grt`) of that variant |
| `make route-picture-balaka_sfm VARIANT=...` | the final report's routing image of a top run, scaled down for this README (ImageMagick) |
| `make congestion-bands-balaka_sfm REPORT=...` | the overflow in a global route's congestion report, by band of the top's rows and channels and by column |
| `make handoff` | the top's LEF (reserved M7 tracks open) and one Liberty view a corner, with the netlists, SPEF, SDC and GDS of both levels, in `build/handoff` (run on top-g11r, whose route is not clean) |
| `make signoff` | both levels from a clean checkout to GDS with the ECO, the sign-off command at both levels and every check below |
| `make equiv` | proofs that the bank arbiter, the threshold controller and the slot and epoch timers equal their earlier versions (SymbiYosys, z3), then each proof on a planted fault, which must fail (`make equiv-NAME [EQUIV_BAD=1]` runs one) |
| `make reset-x`, `make reset-x-bad` | the four-state reset simulation in Icarus, and its run on a planted fault, which must fail |
| `make scan-shift`, `make scan-shift-bad` | a shift through every scan chain of a routed netlist in Verilator, and its runs on broken netlists |
| `make clock-reports-sfm_lane` | register spread and insertion at SS and FF against 80 ps and 600 ps |
| `make flat-timing CORNER=slow` | flat timing of the top with each lane copy's netlist and SPEF (`fast` for the fast corner) |
| `make rules-sfm_lane DB=...` | the manufacturability rule report on a database |
| `make check-floorplan-sfm_lane DB=...` | the floorplan and scan targets on a database |
| `make ci-flow` | the partition through global placement with its constraint, macro and supply checks, the floorplan check and the rule report |
| `make model` | the Murphi models of the sketch messages and of the bank pipeline (outside CI) |

`.ci/run` runs `make test`, the function checks of both levels (lock, design, bench, coverage and mutants),
`make ci-flow` and the early sign-off runs. Where the sign-off command cannot serve an item, the row in
`signoff/pending` starts with `tool:` and the project's smallest own check stands in; there is no such item
now.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the macro's simulation model |
| `tb/` | the top-level testbench |
| `tests/unit/` | unit benches; `tests/cases/` generated test inputs; `tests/reset_x/` and `tests/scan_shift/` the reset and scan simulations |
| `model/` | Python reference model, generators, Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | the Tcl flow library, each block's setup, floorplan, grid, clock and ECO scripts, the rule report and checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface manual, design review |
| `runs/` | run table and run records |
