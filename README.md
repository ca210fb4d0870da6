# Balaka-SFM

Balaka-SFM is the SYN-flood mitigation engine of an 8x100GbE SmartNIC. For every TCP control record of its
eight ports it forwards the packet, answers it with a SipHash-2-4 SYN cookie, accepts a validated cookie ACK
with its MSS, or drops it, from a count-min sketch of half-open connections per destination with cookie-mode
hysteresis. It is built in ASAP7 for 1.06 GHz (943 ps) as eight copies of the hardened partition `sfm_lane`,
each holding one bank of the sketch in four `fakeregfile_128x64` macros, and the top `balaka_sfm` with the
crossbars, the controllers, the key store and the register port.

![sfm_lane routed](doc/images/sfm_lane_route.png)

`sfm_lane` routed to GDS (run lane-bal4, 100 x 125 um die): the four macros along the north edge, the bank
(brown) below and between them, the three SipHash engines (orange, green, red), the context queue (pink) and
the port units along the south pin edge, one colour for each unit. Made by
`make picture-sfm_lane DB=... PNG=doc/images/sfm_lane_route.png`.

![balaka_sfm placed](doc/images/balaka_sfm_place.png)

`balaka_sfm` after detailed placement on the partition's abstract: the eight lanes in the L's slots and the
top's logic in the channels. Made by `make picture-balaka_sfm`.

The design is not signed off. The partition is routed with its own balanced clock tree and its sign-off run
ends in SIGNOFF PASS, but the project's rule report finds 13 non-leaf clock nets on lower layers; the top stops
in global routing (see Status).

## Targets and results

Each figure names the run that made it (records in `runs/`) and the commit of the RTL and scripts. The RTL is
that of 129473d in every run.

| target | limit | measured | run, commit |
|---|---|---|---|
| record interval, single-destination flood, worst lane | at most 7.0 cycles | 7.000 | sign-off bench, run `test=workload`, lane-bal4 at 5e76c0a |
| lookup, lane request register to minimum back in the lane | at most 11 cycles | 7 cycles without contention | bench and top unit bench, 129473d |
| verdict latency | constant | 37 cycles port to port, every uncontended record | bench run `test=mixed`, 129473d |
| setup, `sfm_lane`, 943 ps, every mode and corner (sign-off) | at least 0 | +5.4 ps (func, SS) | lane-bal4 with its ECO (eco2_bal4), e73f883 |
| hold, `sfm_lane` (sign-off) | at least 0 | +6.0 ps (FF) | eco2_bal4, e73f883 |
| slew, capacitance, fanout, `sfm_lane` (sign-off) | Liberty's limits | met (326.5 ps at 9 pins before the ECO) | eco2_bal4, e73f883 |
| clock skew in a partition (own script, SS and FF) | at most 80 ps | 48.8 ps, 31.5 ps | lane-bal4, 5e76c0a |
| clock insertion, partition (own script, SS and FF) | at most 600 ps | 324.1 ps, 189.4 ps | lane-bal4, 5e76c0a |
| port registers off the mean arrival (sign-off) | at most 47.2 ps | 19.0 ps (SS) | eco2_bal4, e73f883 |
| static drop, partition share (sign-off) | at most 0.5% | 0.334% | lane-bal4, 5e76c0a |
| DRC and LVS, partition (sign-off) | clean | 0 deck violations on the sampled windows; every pin on its net | eco2_bal4, e73f883 |
| manufacturability rules, partition (own rule report) | 0 violations of each | padding 0, reserved M6 0, non-leaf clock layers 13, not met | lane-bal4, 5e76c0a |
| SLVT share | at most 28% of cells | 12.0% (`sfm_lane`, routed) | lane-bal4, 5e76c0a |
| partition utilization | 54% | 54.2% placed with padding; 58.6% routed | lane-place-1, lane-bal4 |
| setup, `balaka_sfm` (flow's timer, after the tree) | at least 0 | -746 ps, not met | top-scan5, bbdc1c8 |
| clock insertion and skew across the hierarchy | 600 ps, 100 ps | top registers at about 590 to 930 ps (stock tree), not met | top-scan5, bbdc1c8 |
| static drop, top share | at most 1.5% | VDD 3.50%, VSS 3.87% (early analysis, assumed bumps), not met | top-place-1, 7f888d7 |
| outline | 2:1 L | 568.512 x 284.04 um, 2.0015:1, packet buffer corner blocked | top-place-1, 7f888d7 |
| top channels | at most 12 um | 10.94 to 11.97 um as built | top-place-1, 7f888d7 |
| coverage (sign-off) | 90% of lines and branches | partition 100% and 100%; top 100% and 99.5% | lane-bal4; coverage run at 879bc57 |
| cells | about 215,000 | 303,129 (8 x 32,561 + 42,641), not met | lane-place-2, top-place-1 |
| SipHash engines | 3 or 4, nearer 215,000 | 3 | first synthesis |

## Status

Signed off: nothing. The partition `sfm_lane` was routed to GDS in run lane-bal4 with both corners in the
flow and its clock tree balanced leaf by leaf after the tree is built, and its ECO stage (variant eco2_bal4)
mended the one net over its slew limit. A whole run of the sign-off command on the ECO's database ends in
SIGNOFF PASS (27 checks passed, `runs/sfm_lane_signoff.rst`). The project's own rule report still finds 13
non-leaf clock nets with short stretches on M3 or M4, so the partition is not signed off. The top
`balaka_sfm` has its scan chains and a stock clock tree, misses setup by up to 746 ps after the tree, and was
stopped in global routing with overflow: the corner fences of R9, the verdict buffers at the west edge (R10)
and the project's own top tree are still open (`runs/balaka_sfm_first_pass.rst`). Not run yet at the top:
routing, GDS, the layout checks, a whole sign-off run, flat timing and its scan shift simulation. The open
items stand in `signoff/pending`.

RTL freeze is not declared. The top's timing, once its fences and tree are in, may still call for RTL
changes in the arbiters and the statistics read path.

## Use

The tools are those installed on the machine: Verilator, Icarus Verilog, Yosys with `read_slang`, OpenROAD
and OpenSTA with OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, Python 3, and the sign-off command
`signoff`, which is the project's sign-off and is not part of this repository. `make model` also needs rumur
(Debian package). Flow targets run on `CPU_LIST` (default cores 0 to 5) with `NUM_CORES` threads, and
`VARIANT=` keeps a run's results apart (`build/flow/BLOCK/results/asap7/BLOCK/VARIANT`).

| command | what it does |
|---|---|
| `make test` | unit benches of the bank, the lane and the top's units, the reference model's self-test, a parse of the documents and the four-state reset check (the test command of CI) |
| `signoff run signoff/balaka_sfm.toml --only lock,design,bench` | the top-level bench at the top (ten runs, about 26 s of simulation) |
| `make final-sfm_lane` | the partition from synthesis to GDS, in `build/flow/sfm_lane` |
| `make eco-route-sfm_lane` | the ECO stage on the routed partition: slew and hold repair, incremental routing, final files in the variant `eco_VARIANT` |
| `make lane-abstract DB=...` | the partition's LEF, one Liberty view a corner (each in its own session, clock port undriven) and its GDS, for the top |
| `make final-balaka_sfm` | the top on the partition's views |
| `make signoff` | both levels from a clean checkout to GDS with the ECO, the sign-off command at both levels and every check below |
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
