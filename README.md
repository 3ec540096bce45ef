# Rebun-OCT

Rebun-OCT is the output-site generator of the lidar NPU's sparse-convolution
engine. It takes one brick of sorted 15-bit voxel keys at a time, builds the
brick's occupancy in eight SRAM banks, walks the occupied 8x8x8 windows in
Morton order and sends one 48-bit record for every output site of the selected
convolution (submanifold, stride-2 or dilating) with its 27-bit neighbour
mask. It is a flat ASAP7 block with a 1.066 GHz core clock, a 100 MHz
configuration ring, 16 SRAM macros and about 46,000 instances after
synthesis.

![Routed layout, run route_1](runs/route_1.png)

The specification is in `doc/` (the plan, the interface, the integration
notes and the design review). Runs that decided something are recorded in
`runs/`, with the table in `runs/index.rst`.

## State

The block is **not signed off**. The whole flow runs from RTL to GDS, and the
first full sign-off run (route_1, commit 7c960bf with its detailed route
stopped after three iterations) passes 23 checks and fails five: routing, drc
and lvs (from the unfinished detailed route), hold at FF on one scan-in
endpoint (-4.0 ps) and slew on 154 pins. Each miss stands in `signoff/pending`
with its figure. The figures below name their run.

| target | limit | measured | run |
|---|---|---|---|
| bench, all twelve runs | pass | pass | route_1 sign-off |
| `bench_rate_pct` | at least 95 | 99.69 (segments 99.69 to 103.50) | route_1 sign-off |
| latency, window issue to first record | at most 14 cycles | 10 by schedule; the RTL assertion never fired | route_1 sign-off |
| port-side latency of a one-beat brick | at most 24 cycles | 19 | route_1 sign-off, `make check_latency` |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | route_1 sign-off |
| coverage | 90% lines and branches | 100% and 100% | signoff `--only coverage`, 5d5c888 |
| cells | at most 96,000 | 45,730 after synthesis, 47,569 placed | route_1 sign-off |
| setup at SS, extracted | 0 | +29.1 ps | route_1 sign-off |
| hold at SS, TT and FF | 0 | +10.9, +0.2, -4.0 ps | route_1 sign-off |
| slew | 320 ps | 375.5 ps on 154 pins | route_1 sign-off |
| clock skew, insertion at SS | 60 ps, 400 ps | 50.5 ps, 310.6 ps worst | route_1, `make check_clock` |
| SLVT share | at most 28% | 1.24% | route_1, `make check_targets` |
| start utilization | 52% | 51.92% (56.0% routed) | route_1 |
| static IR drop per rail | 3% | 0.59% VDD, 0.55% VSS | route_1 sign-off |
| routing, DRC, LVS | clean | 28,290 router markers, 3,148 deck markers, 215 shorts | route_1 sign-off |
| scan chains | 16, flushed | 16, 0 mismatches | route_1, `make scan_sim` |
| four-state reset | no unknown control output | fails with both resets together | route_1, `make xcheck_final` |
| pre-route RC table, M2 to M7 | within 5% | kit table off by up to 55% (M2 R); fitted table not yet in force | route_1, `make rc_check_kit` |
| estimated net capacitance, nets over 20 um | 90% within 10% | 65.8% (70.7% with the fitted table) | route_1, `make rc_check_kit` |
| slack drift inside each stage's margin | 95% of 1,000 endpoints | synthesis 0%, placement 66.8%, clock tree 97.5%, global route 99.2% | route_1, `make drift_check` |

**RTL freeze.** The RTL is frozen at commit cc3aa9e, the last one that
changed `rtl/`. The bench of 5d5c888 covers 100% of its lines and branches,
and coverage runs in CI. From
here on an RTL change needs a reason from a report, a review or a failing
test, written in its commit.

## Build and test

The test command, which CI runs through `.ci/run`:

```
make ci
```

It runs the bench with mutants and coverage under `signoff`, synthesis, the
floorplan-to-placement stages and scan stitching, the flow guard (unmatched SDC
names, unconstrained endpoints, illegal macros, unconnected supplies) and its
spoiled-copy failure, the floorplan and scan check (with the chains) and its
spoiled-copy failure, and `signoff run --early` on the placed database.
Other targets:

| target | result |
|---|---|
| `make setup` | technology set-up and cell lists from the installed kit, in `build/setup/` |
| `make synth` | ORFS synthesis at SS, `build/synth/rebun_oct.v` (`LANES=4` builds the other lane count apart) |
| `make synth-timing` | longest paths of the netlist at SS with ideal clocks |
| `make floorplan`, `make place` | stage databases in `build/place/` |
| `make bench` | `signoff run --only lock,design,bench` |
| `make place_early` | `signoff run --early` on the placed database |
| `make place_reports` | global-route congestion estimate and the layout picture (30 minutes or more) |
| `make chains`, `make cts` | scan stitching and clock tree, in `build/place/` |
| `make groute`, `make droute`, `make eco`, `make finish` | routing stages in `build/route/`, final database, DEF, netlist, SDC and SPEF in `build/final/` |
| `make gds`, `make views` | GDS, and the hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC per mode) in `build/final/views/` |
| `make checks`, `make checks_bad` | the own checks beside `signoff` and their spoiled-input failures |
| `make rc_check`, `make drift_check` | pre-route RC table and slack drift against the final database (`make rc_bad`, `make drift_bad` fail on spoiled inputs) |
| `make signoff` | everything from a clean checkout to GDS, the full `signoff` run and the own checks (hours) |

Every stage reruns when the content of its inputs changes. `build/` may be a
link to a cache folder.

## Required tools

- `signoff`, the project's sign-off command. Only its SIGNOFF PASS signs the
  block off.
- OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), OpenROAD, OpenSTA,
  Yosys with `read_slang`, Verilator, KLayout and the Python that has the
  `klayout` module (`PYTHON_EXE`).

## Own checks

Beside `signoff`, short checks of the project cover what the command does not
measure. Each has a target that shows it failing on a spoiled copy made under
`build/checks/`.

| target | checks | fails on a spoiled copy |
|---|---|---|
| `make scan_sim` | traces all 16 chains in the routed netlist against the stitching report, then flushes a pattern through each in Icarus in shift mode | `make scan_sim_bad` |
| `make xcheck`, `make xcheck_final` | four-state Icarus run from an unknown start: no control output unknown after the resets, and a core reset with the queue full under back-pressure | `make xcheck_bad` |
| `make check_targets` | SLVT share, start and placed utilization, cells on the flow's lists | `make check_targets_bad` |
| `make check_clock` | clock insertion delay and skew at SS and FF, macros reported apart | `make check_clock_bad` |
| `make check_latency` | latency figures of a sign-off bench run against 14 and 24 cycles | `make check_latency_bad` |

## Known gaps

- The detailed route of route_1 was stopped early. A full route of the same
  database still had 2,950 markers after twelve iterations, clustered in the
  north of the central channel where the crossbar sits at a placement density
  of 0.75. The crossbar must be spread before the next run.
- The ECO stage (repair on extracted parasitics, then incremental routing) is
  written but was not run on route_1, so the one hold miss and the slew misses
  are still open.
- The four-state reset simulation leaves `key_ready` unknown when both resets
  are asserted together, because the core's request synchronizer is not
  cleared by the core reset. Hardware settles either way, but the check fails.
- The RC table fitted to route_1 (`flow/setup/rc_fit.tcl`) and the measured
  stage margins (266, 51, 7 and 12 ps) are not yet in force. The margins in
  force (0, 20 and 40 ps) come from a development run.
- Eleven M5.AUX.3 markers come from the grid's via stacks where core M5 straps
  end beside macro-grid straps under an M8 strap.
- A stream of empty, dropped or one-key bricks runs at about one brick per
  3.5 cycles, which the rate bound does not allow for. Realistic workloads
  meet the goal.
- The west-edge pin order in `constraints/pin_order.csv` is an interim order
  until it is transcribed from the map unit's frozen ports.
- Repair drives scan enable through a chain of buffers, legal at the shift
  mode's 10 ns.
