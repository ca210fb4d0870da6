# Balaka-SFM

Balaka-SFM is the SYN-flood mitigation engine of an 8x100GbE SmartNIC. For every TCP control record of its
eight ports it forwards the packet, answers it with a SipHash-2-4 SYN cookie, accepts a validated cookie ACK
with its MSS, or drops it, from a count-min sketch of half-open connections per destination with cookie-mode
hysteresis. It is built in ASAP7 for 1.06 GHz (943 ps) as eight copies of the hardened partition `sfm_lane`,
each holding one bank of the sketch in four `fakeregfile_128x64` macros, and the top `balaka_sfm` with the
crossbars, the controllers, the key store and the register port.

![sfm_lane placed](doc/images/sfm_lane_place.png)

`sfm_lane` after detailed placement (98 x 123 um core): the four macros along the north edge, the bank
(brown) below and between them, the three SipHash engines (orange, green, red) in the middle, the context
queue (pink) and the port units along the south pin edge. Made by `make picture-sfm_lane`.

![balaka_sfm placed](doc/images/balaka_sfm_place.png)

`balaka_sfm` after detailed placement on the partition's abstract: the eight lanes in the L's slots and the
top's logic in the channels. Made by `make picture-balaka_sfm`.

The design is not signed off. The partition has been taken to GDS once with the stock clock tree; the top
is at placement; the layout checks and a whole sign-off run are still open (see Status).

## Targets and results

Each figure names the run that made it (records in `runs/`) and the commit of the RTL and scripts.

| target | limit | measured | run, commit |
|---|---|---|---|
| record interval, single-destination flood, worst lane | at most 7.0 cycles | 7.000 | bench run `test=workload`, f940d6e |
| lookup, lane request register to minimum back in the lane | at most 11 cycles | 7 cycles without contention | bench and top unit bench, 129473d |
| verdict latency | constant | 37 cycles port to port, every uncontended record | bench run `test=mixed`, 129473d |
| setup at SS, `sfm_lane`, 943 ps, 30 ps, 5% OCV | WNS at least 0 | +15.6 ps placed; +2.4 ps routed (flow's timer) | lane-place-2, lane-route-1, d9cb1c3 |
| hold, `sfm_lane` (flow's timer, SS) | at least 0 | -46.8 ps routed, not met | lane-route-1, d9cb1c3 |
| setup at SS, `balaka_sfm` (on the partition's abstract, estimate) | WNS at least 0 | -204.7 ps placed (TNS -3,993 ps), not met | top-place-1, 7f888d7 |
| static drop, top share | at most 1.5% | VDD 3.50%, VSS 3.87% (early analysis, assumed bumps), not met | top-place-1, 7f888d7 |
| outline | 2:1 L | 568.5 x 284.0 um, 2.0015:1, packet buffer corner blocked | top-place-1, 7f888d7 |
| SLVT share | at most 28% of cells | 13.5% (`sfm_lane`, placed) | lane-place-1 |
| partition utilization | 54% | 54.2% with padding (51.8% without) | lane-place-1 |
| top channels | at most 12 um | 10.94 to 11.97 um as built | top-place-1, 7f888d7 |
| clock skew in a partition | at most 80 ps | 227 ps routed (stock tree, not met) | lane-route-1, d9cb1c3 |
| clock insertion | at most 600 ps | 322 ps (`sfm_lane`, stock tree) | lane-route-1, d9cb1c3 |
| static drop, partition share | at most 0.5% | 0.336% (early analysis, TT) | lane-place-2, d9cb1c3 |
| cells | about 215,000 | 303,129 (8 x 32,561 + 42,641), not met | lane-place-2, top-place-1 |
| SipHash engines | 3 or 4, nearer 215,000 | 3 | first synthesis |

## Status

Signed off: nothing. `signoff run` passes lock, design and bench at both levels, and the early checks (sdc,
constrained, exceptions, taps) of `sfm_lane` on its placed database. The mutation check at the top misses its
bars by one mutant each (25 of 30, 13 of 20). `sfm_lane` has been routed to GDS once with the flow's stock
clock tree (no router violations, setup met, hold -46.8 ps, skew 227 ps), which is not yet the project's own
tree. The open items stand in `signoff/pending` and in `runs/runs.rst`. Not run yet: the project's clock trees,
routing of the top, DRC and LVS through the sign-off command, the rule report on routed databases, gate-level
simulation, equivalence, crossings, coverage, the scan shift simulation, flat timing and the hand-off views.

## Use

The tools are those installed on the machine: Verilator, Yosys with `read_slang`, OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, Python 3, and the sign-off command `signoff`, which is the
project's sign-off and is not part of this repository. `make model` also needs rumur (Debian package).

| command | what it does |
|---|---|
| `make test` | unit benches of the bank, the lane and the top's units, the reference model's self-test, a parse of the documents (the test command of CI) |
| `signoff run signoff/balaka_sfm.toml --only lock,design,bench` | the top-level bench at the top (eight runs, about 13 s of simulation) |
| `make place-sfm_lane` | the partition from synthesis through detailed placement, in `build/flow/sfm_lane` |
| `make ci-flow` | the partition through global placement with its constraint, macro and supply checks, the floorplan check and the rule report |
| `make place-balaka_sfm` | the top through placement on the partition's abstract |
| `make model` | the Murphi models of the sketch messages and of the bank pipeline (outside CI) |

`.ci/run` runs `make test`, the function checks of both levels, `make ci-flow` and the early sign-off runs.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the macro's simulation model |
| `tb/` | the top-level testbench |
| `tests/unit/` | unit benches; `tests/cases/` generated test inputs |
| `model/` | Python reference model, generators, Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | the Tcl flow library, each block's setup, floorplan, grid, clock and ECO scripts, the rule report and checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface manual, design review |
| `runs/` | run table and run records |
