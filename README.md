# Rebun-OCT

Rebun-OCT is the output-site generator of the lidar NPU's sparse-convolution
engine. It takes one brick of sorted 15-bit voxel keys at a time, builds the
brick's occupancy in eight SRAM banks, walks the occupied 8x8x8 windows in
Morton order and sends one 48-bit record for every output site of the selected
convolution (submanifold, stride-2 or dilating) with its 27-bit neighbour
mask. It is a flat ASAP7 block with a 1.066 GHz core clock, a 100 MHz
configuration ring, 16 SRAM macros and 42,195 instances after synthesis
(route_5).

![Routed layout, run route_5](runs/route_5.png)

The specification is in `doc/` (the plan, the interface, the integration
notes, the design review and the flow package). Runs that decided something
are recorded in `runs/`, with the table in `runs/index.rst`.

## State

The block is **not signed off**. Run route_5, the first full run of the RTL
frozen at 1fbb938 on the outline sized from its netlist (`make signoff` from a
clean checkout of f15ec9e, 5,143 s), gives `SIGNOFF FAIL`: 24 checks of
`signoff` pass, the throughput goal is open at 76.34% of the pace on its
lowest segment, and routing (15 markers) and DRC (4) fail on wires that the
ECO stage routed beside unchanged ones. Run route_5b reruns route_5's
database from the ECO stage of 25235af and is the best database: DRC is
clean and 2 router markers are left, so it also gives `SIGNOFF FAIL`, with
25 checks passing. Setup is +23.5 ps at SS and hold +5.3 ps at FF, and the
routed clock tree met 60 ps of skew before the ECO (52.5 ps at SS). Both
runs are in `runs/route_5.rst`, and each miss stands in `signoff/pending`
with its figure and cause. Release 1.0 is tagged on route_2's state and is
not signed off either.

| target | limit | measured | run |
|---|---|---|---|
| bench, all sixteen runs | pass | pass | route_5 sign-off |
| `bench_rate_pct`, pace S counting the first beats and the last walk | at least 95 | 76.34 (slots_w2_dilating); strict bound 71.93; 75.68 at `LANES` = 4 | route_5 sign-off, `make bench-lanes4` |
| window issue to first record | at most 14 cycles | 10 | route_5, `make check_latency` |
| port-side latency of a one-beat brick | at most 24 cycles | 19 | route_5 sign-off |
| mutants | 85% all, 70% control | 27 of 30, 19 of 20 (one equivalent) | route_5 sign-off |
| coverage | 90% lines and branches | 100% and 100% | route_5 sign-off |
| instances | at most 96,000 | 42,195 after synthesis, 49,327 placed standard cells | route_5 |
| setup at SS, extracted | 0 | +23.5 ps (func), +647.6 ps (shift) | route_5b sign-off |
| hold at SS, TT and FF | 0 | +18.6, +13.6, +5.3 ps | route_5b sign-off |
| slew, capacitance | 320 ps, limits | 252.8 ps worst, none over | route_5 sign-off |
| clock slew at TT | 60 ps | 30.9 ps worst | route_5 sign-off |
| clock insertion, skew at SS | 400 ps, 60 ps | 354.1 ps worst, 52.5 ps skew (34.5 ps at FF), no ECO balance buffer | route_5, `make check_clock` |
| port skew at SS | 46.9 ps | 14.7 ps | route_5 sign-off |
| SLVT share | at most 28% | 1.52% | route_5, `make check_targets` |
| start utilization | 52% | 51.85% | route_5, `make check_targets` |
| die area | 23,050 to 23,065 um² (sized at freeze) | 23,058.0 um² (123.984 x 185.976 um) | route_5 sign-off |
| static IR drop per rail | 3% | 0.59% VDD, 0.60% VSS (estimate) | route_5 sign-off |
| routing, LVS | clean | 2 router markers (route_5: 15), 0 shorts | route_5b sign-off |
| DRC beyond a stock block | none | 0 (route_5: 4 M4.S.2) | route_5b sign-off |
| scan chains | 16, flushed | 16 (553 to 555 bits, chain 15 839 bits), 0 mismatches | route_5, `make scan_sim` |
| four-state reset | no unknown control output | pass, both resets together and each alone | route_5, `make xcheck_final` |
| pre-route RC table, M2 to M7 | within 5% | M2 C -6.1%, M6 C +5.0%, others within 5% | route_5, `make rc_check` |
| estimated net capacitance, nets over 20 um | 90% within 10% | 79.0% | route_5, `make rc_check` |
| slack drift inside each stage's margin | 95% of 1,000 endpoints | synthesis 93.9%, placement 94.9%, clock tree 95.6%, global route 100% | route_5, `make drift_check` |
| routed netlist on the flow's lists | only listed cells | 0 unlisted, 0 don't-use | route_5, `make check_targets` |
| views read back | sign-off slack within 1 ps | pass in every mode and corner | route_5, `make views_check` |

**RTL freeze.** The RTL is frozen again at commit 1fbb938. The change since
the previous freeze (21bf4f8) lets the builder take two key words a cycle once
a brick is in the buffers, write the keys outside the walked brick's reach at
once, and queue two built bricks, because the route_4c bench under the pace
that counts the last walk gave 61.87% on its lowest segment and the brick
pipeline model traced the misses to these causes (commit 5ccde9e,
`runs/brick_pipeline.rst`, review rows Y1 to Y6 in `doc/design_review.rst`).
The frozen netlist has 42,195 instances and 5,417.0 um² of cells, and the
outline is sized from it for 52% (`doc/plan.rst`, Floorplan). Coverage and
mutants run in CI and in sign-off, and an RTL change needs a
reason from a report, a review or a failing test, written in its commit.

## Build and test

The test command, which CI runs through `.ci/run`:

```
make ci
```

It runs the bench with mutants and coverage under `signoff` beside
synthesis, the floorplan-to-placement stages and scan stitching, the flow
guard (unmatched SDC names, unconstrained endpoints, illegal macros,
unconnected supplies) and its spoiled-copy failure, the floorplan and scan
check (with the chains) and its spoiled-copy failure, and `signoff run
--early` on the placed database. Other targets:

| target | result |
|---|---|
| `make setup` | technology set-up and cell lists from the installed kit, with the fitted RC table in force, in `build/setup/` |
| `make synth` | ORFS synthesis at SS without buffering, `build/synth/rebun_oct.v` |
| `make synth-timing` | longest paths of the netlist at SS with ideal clocks and wire loads by fanout |
| `make floorplan`, `make place` | stage databases in `build/place/` |
| `make bench` | `signoff run --only lock,design,bench` |
| `make bench-lanes4` | six bench runs on a copy of the bench at `LANES` = 4, after `make bench` |
| `make place_early` | `signoff run --early` on the placed database |
| `make chains`, `make cts` | scan stitching and clock tree, in `build/place/` |
| `make groute`, `make droute`, `make eco`, `make finish` | routing stages in `build/route/`, final database, DEF, netlist, SDC and SPEF in `build/final/` |
| `make gds`, `make views` | GDS, and the hand-off views (LEF abstract, Liberty per corner, netlist, SPEF per corner, SDC per mode and corner) in `build/final/views/` |
| `make views_check`, `make views_bad` | the views read back by OpenROAD and OpenSTA against sign-off's slack, and their spoiled-input failures |
| `make checks`, `make checks_bad` | the own checks beside `signoff` and their spoiled-input failures |
| `make rc_check`, `make drift_check` | pre-route RC table and net estimate, and slack drift, against the final database (`make rc_bad`, `make drift_bad` fail on spoiled inputs) |
| `make density_map` | cell density and global-route guide use in 5 um tiles over the builder, crossbar and walker regions, as a report and a picture (`DENSITY_DB`, global route by default) |
| `make drc_windows` | which of the die's windows the DRC deck of `signoff` ran on, over the default draw and the folders of any further seeds given in `DRC_RUNS` |
| `make signoff` | everything from a clean checkout to GDS and the views, the full `signoff` run and the own checks (about 86 minutes on route_5) |

Stage thread counts are fixed in the makefiles (four, eight for detailed
routing), and every stage reruns when the content of its inputs
changes. `build/` may be a link to a cache folder.

## Required tools

- `signoff`, the project's sign-off command. Only its SIGNOFF PASS signs the
  block off.
- OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), OpenROAD, OpenSTA,
  Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and the Python
  that has the `klayout` module (`PYTHON_EXE`).

## Own checks

Beside `signoff`, short checks of the project cover what the command does not
measure. Each has a target that shows it failing on a spoiled copy.

| target | checks | fails on a spoiled copy |
|---|---|---|
| `make scan_sim` | traces all 16 chains in the routed netlist against the stitching report, then flushes a pattern through each in Icarus in shift mode | `make scan_sim_bad` |
| `make xcheck`, `make xcheck_final` | four-state Icarus run from an unknown start: no control output unknown after both resets together and each alone at their minimum lengths, and a core reset with the queue full under back-pressure | `make xcheck_bad` |
| `make check_targets` | SLVT share, start and placed utilization, cells on the flow's lists | `make check_targets_bad` |
| `make check_clock` | clock insertion delay and skew at SS and FF on the final database's SPEF, macros reported apart | `make check_clock_bad` |
| `make check_latency` | the bench's port latency against 24 cycles, and a probed bench's largest window-issue-to-first-record count against 14 | `make check_latency_bad` |
| `make views_check` | abstract and timing models read back, the views' slack against sign-off's within 1 ps, model port arcs against the block | `make views_bad` |
| `make rc_check`, `make drift_check` | RC table per layer within 5%, nine in ten nets over 20 um within 10%, 95% of the 1,000 worst endpoints inside each stage's margin | `make rc_bad`, `make drift_bad` |

## Known gaps

- Throughput reaches 76.34% of the pace on its lowest segment (a 2,048-key
  brick and two one-key bricks, repeated, dilating) and stays under 95% on
  four more (stride2 92.09, alternating_submanifold 94.15). The two bank
  slots bind: the next large brick takes a slot only behind the second
  one-key brick, whose last word waits for the whole large walk, and none of
  the sixteen memories gives a third place for a small brick. The brick
  pipeline model found no studied change that reaches 95 there
  (`runs/brick_pipeline.rst`, design review rows W1 and W2). `make
  bench-lanes4` passes every run and fails on the rate (75.68%).
- route_5b has 2 router markers (Corner_Spacing on M4 and M5) after the ECO's
  incremental route, not yet traced.
- The net estimate reaches 79.0% against 90%, and the RC table, fitted on
  route_2, now misses M2 and M6 capacitance by 6.1% and 5.0%.
- The drift check misses by under a point at synthesis (93.9%) and
  placement (94.9%) with margins measured on route_4c.
- Mutants: 27 of 30 in the full draw (route_5 sign-off, and again after
  a5aa4e5), control 20 of 20 after a5aa4e5 (19 of 20 on route_5). Survivors:
  the release clear's box select for one group (two mutants, not yet hit by
  a test) and key buffer 1's clock gate held on at the macro's enable pin,
  which acts only while the core is held in reset (no test, not proved
  equivalent).
- `signoff` runs the DRC deck on 50 of the 247 windows. On route_5 only
  the default draw was run, so not every window has been checked.
- The timing model drops the derates and carries only the latest
  clock-to-output arrival, so hold across the stream ports needs flat timing
  at the top (*Rebun-OCT integration notes*).
- The west-edge pin order in `constraints/pin_order.csv` is interim until it
  is transcribed from the map unit's frozen ports.
