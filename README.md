# Balaka-SFM

Balaka-SFM is the SYN-flood mitigation engine of an 8x100GbE SmartNIC. For every TCP control record of its
eight ports it forwards the packet, answers it with a SipHash-2-4 SYN cookie, accepts a validated cookie ACK
with its MSS, or drops it, from a count-min sketch of half-open connections per destination with cookie-mode
hysteresis. It is built in ASAP7 for 1.06 GHz (943 ps) as eight copies of the hardened partition `sfm_lane`,
each holding one bank of the sketch in four `fakeregfile_128x64` macros, and the top `balaka_sfm` with the
crossbars, the controllers, the key store and the register port.

![sfm_lane routed](doc/images/sfm_lane_route.png)

`sfm_lane` routed to GDS (run lane-xc1, 106.272 x 132.300 um die, 0 router violations, RTL of 181b94b): the
four macros along the north edge, the bank below and between them, the three SipHash engines, the bank's
arbiter beside the request pins on the east edge with the crossbar input registers, the capture buffer and
the port units along the south pin edge, one colour for each unit. Made by `make picture-sfm_lane DB=...
PNG=doc/images/sfm_lane_route.png`.

![balaka_sfm](doc/images/balaka_sfm_route.png)

`balaka_sfm` after two iterations of detailed routing in run top-xd4 (RTL of 181b94b), on the routed partition's abstract: the eight lanes in the L's slots with the top's M6 (pink) and M7 (blue) wires over them, and the router's 3,447 markers (white), most of them along the west edge and in the north channel. Made by `make route-picture-balaka_sfm VARIANT=xd4` from the flow's final report image.

The design is not signed off. The partition's whole sign-off run ends in SIGNOFF PASS (vt_xc1), but its rule report finds non-leaf clock nets with stretches below their layers. The top routes globally with no overflow, and its detailed route is not clean (top-xd4, 3,447 violations after two iterations; see Status).

## Targets and results

Each figure names the run that made it (records in `runs/`) and the commit of the RTL and scripts. The
present RTL is that of 181b94b. lane-xc1, vt_xc1, top-xd3 and top-xd4 are built from it, and the sign-off
runs at 07ee1ac run it with the present benches.

| target | limit | measured | run, commit |
|---|---|---|---|
| record interval, single-destination flood, worst lane | at most 7.0 cycles | 7.000, with the hot bucket's mode bit changing (every interval of a port that keeps offering is 7 cycles) | top function run (`test=workload`) at 07ee1ac |
| lookup, lane request register to minimum back in the lane | at most 11 cycles | 10 cycles without contention | specification and the lane's bench at d11b728 |
| verdict latency | constant | 41 cycles port to port, every uncontended record | top bench runs `test=banks` and `test=mixed` at be20256 |
| setup, `sfm_lane`, 943 ps, every mode and corner (sign-off) | at least 0 | +7.9 ps (func, output, SS) | vt_xc1, whole sign-off run at 07ee1ac |
| hold, `sfm_lane` (sign-off) | at least 0 | +5.5 ps (FF), +18.6 ps (SS) | vt_xc1, 07ee1ac |
| slew, capacitance, fanout, `sfm_lane` (sign-off) | Liberty's limits | met (worst slew 0.278 ns against 0.32 ns) | vt_xc1, 07ee1ac |
| clock skew in a partition (own script, SS and FF) | at most 80 ps | 41.4 ps, 29.8 ps | vt_xc1, 9104d1e |
| clock insertion, partition (own script, SS and FF) | at most 600 ps | 310.0 ps, 185.2 ps | vt_xc1, 9104d1e |
| port registers off the mean arrival (sign-off) | at most 47.2 ps | 23.3 ps (SS), 820 registers | vt_xc1, 07ee1ac |
| static drop, partition share (sign-off) | at most 0.5% | 0.335% | vt_xc1, 07ee1ac |
| DRC and LVS, partition (sign-off) | clean | 0 judged deck markers on 36 of 154 windows (25,331 in 13 rules that stock blocks break too); every pin on its net | vt_xc1, 07ee1ac |
| manufacturability rules, partition (own rule report; a non-leaf clock net may leave its layers only within 0.3 um of a driver or load pin) | 0 violations of each | padding 0 of 12,057, reserved M6 0 of 12,818, non-leaf clock nets on M5-M6 414 of 435 (780 stretches outside the allowance, 79 of them 2 um or longer), not met | vt_xc1 (wires of lane-xc1), 9104d1e |
| SLVT share | at most 28% of cells | 11.3% (`sfm_lane`, routed, 5,001 of 44,299) | vt_xc1, 9104d1e |
| partition utilization | 54% | floorplan sized for 54%; 59.7% with padding at the final database | vt_xc1, 9104d1e |
| scan shift through every chain (own script) | every bit | partition 4 chains, 7,531 flops; not run at the top at the present RTL | vt_xc1, 9104d1e |
| setup and hold, `balaka_sfm` (flow's timer after the tree and repair) | at least 0 | setup -1,391.3 ps (TNS -635.8 ns) on the register port's scan chain to `scan_out[35]` and -202.2 ps from `scan_en`, which only the flow's SDC leaves outside the modes' case analysis; hold -293.0 ps at SS from `scan_in[35]` into the register port's interrupt synchronizer, with 3,889 hold buffers; not met | top-xd3, 181b94b |
| routing, `balaka_sfm` | no overflow, 0 router violations | global route 0 overflow after 27 extra iterations; detailed route 3,447 violations after two iterations (1,937 along the west edge, 844 in the north channel); the sign-off's routing check reads 3,495 markers in 32 rule items and 377 shorts, VDD to each partition's M5 obstruction among them; not met | top-xd4, 181b94b |
| hand-off master in the top's final database (sign-off `macros`) | the hand-off LEF | 0 differences | top-xd4, 90331fd |
| sign-off timing, clocks, drop, DRC and LVS, top | as the partition's | not judged at the present RTL, whose top route is not clean; the last figures, of top-g16 at 121fc78, stand in `signoff/pending` | |
| manufacturability rules, top (own rule report, same allowance) | 0 violations of each | padding 0 of 4,062, reserved M7 1, non-leaf clock nets on M6-M7 374 of 396 (550 stretches outside the allowance, the longest 145.6 um on M5), not met | top-xd4, 181b94b |
| outline | 2:1 L | 598.752 x 299.160 um, 2.0015:1, packet buffer corner blocked | top-xd3 floorplan at 181b94b |
| top channels | at most 12 um | 11.232 um between columns, 11.028 um between the rows | top-xd3 floorplan at 181b94b |
| coverage (sign-off) | 90% of lines and branches | partition 100% and 100%; top 100% and 99.505% (the saturation of the threshold controller's 32-bit cookie and completion totals is never reached) | vt_xc1's whole run and the top's function run at 07ee1ac |
| mutants caught (sign-off) | the command's bars (85% of all, 70% of control) | partition 29 of 30 and 20 of 20 (27 of 30 by the top's bench alone), survivor 29 in the mode queue's overwrite; top 30 of 30 and 20 of 20 | vt_xc1's whole run and the top's function run at 07ee1ac |
| cells | about 215,000 | about 306,700 in synthesis (8 x 36,919 + 11,352), not met | lane-xc1 and top-xd3 at 181b94b |
| SipHash engines | 3 or 4, nearer 215,000 | 3 | first synthesis |

## Status

Signed off: nothing. The partition passes every check of the sign-off command but misses the project's
clock layer rule, and the top has no clean route.

The RTL of 181b94b mends three faults: a cookie made under a key whose valid bit is clear was accepted
around a key commit, a reset of the register port could turn a held transfer into a write of another
register, and mode requests to the hot bank broke the 7-cycle record rate in a single-destination flood.
A lookup now carries its lane's queued mode operation, and a mode request goes alone only after 8 cycles
(design review R19 and R36). Each mend has a test that fails on the RTL before it (be20256, 95429e3), and
test=lone (877213c) catches the two mutants of the mode queue's age counter that the top's bench had left.
The function runs at 07ee1ac pass: twelve bench runs (43 s of simulation, over the 40 s that the command
advises for gate simulation and mutants), coverage, and every mutant of the top's run caught.

The partition was routed from synthesis with 0 router violations (lane-xc1), and its one hold miss, a scan
input path at FF, was mended by giving two buffers their regular-Vt twins of the same layout (vt_xc1).
A whole run of the sign-off command on vt_xc1 at 07ee1ac ends in SIGNOFF PASS (28 checks, setup +7.9 ps,
hold +5.5 ps, drop 0.335%). The project's clock report, floorplan check and scan shift pass on vt_xc1. The rule report,
which allows a non-leaf clock net below M5 only within 0.3 um of a driver or load pin, finds 414 of its 435
non-leaf clock nets with stretches below M5, most of them balance buffers that the tree step abuts to
their loads and that the router joins on M2 or M3. Three attempts at an earlier RTL did not meet the rule,
so the miss stands in `signoff/pending`.

The top was synthesized, placed and given its tree on lane-xc1's tree views (top-xd3, 11,352 cells of its
own), and its tree database was read again on vt_xc1's routed abstract (top-xd4). The global route has no
overflow after 27 extra iterations. Two iterations of detailed routing on 8 threads leave 3,447 violations
(20,363 after the first), 1,937 of them in the 11 um strip along the west edge that holds the verdict
buffers and the register block and 844 in the north channel, chiefly on M2 to M4. Before fill the routed
database takes the partition's hand-off master back, and the sign-off's `macros` check passes on the final
database with no difference from the hand-off LEF. The rule report on it finds 374 of 396 non-leaf clock
nets below M6, the longest the trunk's branch on M5 and the lanes' clock nets along the channels. After
the tree the flow's timer misses setup by 1,391.3 ps and hold by 293.0 ps, both on the register port's scan
chain, which only the flow's SDC times outside the modes' case analysis. The top's sign-off timing, DRC,
LVS and drop were not judged on this route.

The open items stand in `signoff/pending`, the run records in `runs/` and the runs of the review's faults
R1 to R12 in `runs/design_review_runs.rst`. Known weaknesses of the benches: test=lone exercises two of the
four entries of a mode queue, the partition's run leaves one mutant that neither the top's bench nor the lane's
own bench catches (survivor 29, the overwrite of a queued mode request by a newer one, inverted in the entry's clock gate
enable; the lane bench's case for the overwrite, 444d3fe, fails on the same inversion written into the
source but not on this one), and the hazard cases of
`test=review` were last run with seeds 1 and 3 to 7 (f3c8048). RTL freeze is not declared.

## Use

The tools are those installed on the machine: Verilator, Icarus Verilog, Yosys with `read_slang`, SymbiYosys with z3, OpenROAD
and OpenSTA with OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, Python 3, and the sign-off command
`signoff`, which is the project's sign-off and is not part of this repository. `make model` also needs rumur
(Debian package). Flow targets run on `CPU_LIST` (default cores 0 to 5) with `NUM_CORES` threads, and
`VARIANT=` keeps a run's results apart (`build/flow/BLOCK/results/asap7/BLOCK/VARIANT`).

| command | what it does |
|---|---|
| `make test` | unit benches of the bank, the lane and the top's units, the reference model's self-test, a parse of the documents and the four-state reset check (the test command of CI) |
| `signoff run signoff/balaka_sfm.toml --only lock,design,bench` | the top-level bench at the top (twelve runs, about 50 s of simulation) |
| `make final-sfm_lane` | the partition from synthesis to GDS, in `build/flow/sfm_lane` |
| `make eco-route-sfm_lane` | the ECO stage on the routed partition: slew and hold repair, the clock load at the end of each stretch below M5 moved along it, those clock nets rerouted on lifted guides, incremental routing, final files in the variant `eco_VARIANT` (`ECO_CLOCK_LIFT=0`: hold repair alone); not part of `make signoff`, and its last database (eco_moves_bal4) was made at f9e6d82 |
| `make vt-swap-sfm_lane VARIANT=...` | hold repair on the routed partition by threshold voltage alone: low-Vt buffers and inverters on short paths take their regular-Vt twins of the same layout, final files and a new GDS in the variant `vt_VARIANT` |
| `make lane-abstract DB=...` | the partition's LEF, one Liberty view a corner (each in its own session, clock port undriven) and its GDS, for the top |
| `make final-balaka_sfm` | the top on the partition's views, with the hand-off master of the partition put back into the routed database before fill (`make lane-master-balaka_sfm`) |
| `make grt-probe DB=...` | global routing of a saved top database with the top's router settings, to judge congestion (`LANE_LINES=master` puts the hand-off LEF's M6 lines back into the partition; `DETACH=` and `DETACH_UNITS=` take buses or units out first) |
| `make relef-balaka_sfm SRC=... VARIANT=...` | a saved top database read again with the partition's present flow LEF into a new variant, whose later stages run by `make step-balaka_sfm STEP=...` and `make lane-master-step-balaka_sfm` |
| `make step-BLOCK STEP=...` | flow steps (for example `do-5_1_grt`) on a variant's saved databases, with no rebuild of earlier stages |
| `make route-picture-balaka_sfm VARIANT=...` | the final report's routing image of a top run, scaled down for this README (ImageMagick) |
| `make congestion-bands-balaka_sfm REPORT=...` | the overflow in a global route's congestion report, by band of the top's rows and channels and by column |
| `make handoff` | the top's LEF (reserved M7 tracks open) and one Liberty view a corner, with the netlists, SPEF, SDC and GDS of both levels, in `build/handoff` (run on top-g11r, whose route is not clean) |
| `make signoff` | both levels from a clean checkout to GDS with the partition's Vt swap, the sign-off command at both levels and every check below |
| `make equiv` | proofs that the bank arbiter, the threshold controller and the slot and epoch timers equal their earlier versions (SymbiYosys, z3), then each proof on a planted fault, which must fail (`make equiv-NAME [EQUIV_BAD=1]` runs one) |
| `make reset-x`, `make reset-x-bad` | the four-state reset simulation in Icarus, and its run on a planted fault, which must fail |
| `make scan-shift`, `make scan-shift-bad` | a shift through every scan chain of a routed netlist in Verilator, and its runs on broken netlists |
| `make clock-reports-sfm_lane` | register spread and insertion at SS and FF against 80 ps and 600 ps |
| `make flat-timing CORNER=slow` | flat timing of the top with each lane copy's netlist and SPEF (`fast` for the fast corner) |
| `make rules-sfm_lane DB=...` | the manufacturability rule report on a database (padding, reserved tracks, non-leaf clock nets on their layers with no stretch below them beyond 0.3 um of a driver or load pin); `rules-balaka_sfm` at the top |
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
