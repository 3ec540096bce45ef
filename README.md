# Rebun-OCT

Rebun-OCT is the output-site generator of the lidar NPU's sparse-convolution
engine. It takes one brick of sorted 15-bit voxel keys at a time, builds the
brick's occupancy in eight SRAM banks, walks the occupied 8x8x8 windows in
Morton order and sends one 48-bit record for every output site of the selected
convolution (submanifold, stride-2 or dilating) with its 27-bit neighbour
mask. It is a flat ASAP7 block with a 1.066 GHz core clock, a 100 MHz
configuration ring, 16 SRAM macros and 42,195 instances after synthesis
(route_4).

![Routed layout, run route_4](runs/route_4.png)

The specification is in `doc/` (the plan, the interface, the integration
notes, the design review and the flow package). Runs that decided something
are recorded in `runs/`, with the table in `runs/index.rst`.

## State

The block is **not signed off**. Run route_4, the first full run on the
outline sized at the RTL freeze (`make signoff` from a clean checkout of
7c8c4c0, 5,468 s), gives `SIGNOFF OPEN`: all 26 checks of `signoff` pass and
only the throughput goal is open, at 78.69% of the pace on the lowest
segment. Its own clock check read 66.7 ps of skew at SS. Run route_4c reruns
route_4's database from the ECO stage of 3f8444d, which balances the clock
leaves on the routed extraction, and is the best database: `SIGNOFF OPEN`
with the same 26 checks passing and only the goal open, and the own checks
pass except the net capacitance estimate (77.9% against 90%) and the
placement margin (84.7% of the endpoints against 95%). Both runs are in
`runs/route_4.rst`, and each miss stands in `signoff/pending` with its figure
and cause. Release 1.0 is tagged on route_2's state and is not signed off
either.

| target | limit | measured | run |
|---|---|---|---|
| bench, all sixteen runs | pass | pass | route_4c sign-off |
| `bench_rate_pct`, pace S = max(P, W) per segment | at least 95 | 78.69 (stride2 mixed workload); strict bound 67.75 | route_4c sign-off |
| window issue to first record | at most 14 cycles | 10 | route_4c, `make check_latency` |
| port-side latency of a one-beat brick | at most 24 cycles | 19 | route_4c sign-off |
| mutants | 85% all, 70% control | 30 of 30, 20 of 20 (route_4, before the packing test: 29 of 30) | route_4c sign-off |
| coverage | 90% lines and branches | 100% and 100% | route_4c sign-off |
| instances | at most 96,000 | 37,130 after synthesis, 43,183 placed | route_4c |
| setup at SS, extracted | 0 | +32.0 ps (func), +662.7 ps (shift) | route_4c sign-off |
| hold at SS, TT and FF | 0 | +20.0, +8.9, +1.7 ps | route_4c sign-off |
| slew, capacitance | 320 ps, limits | 249.7 ps worst, none over | route_4c sign-off |
| clock slew at TT | 60 ps | 33.9 ps worst | route_4c sign-off |
| clock insertion, skew at SS | 400 ps, 60 ps | 334.5 ps worst, 52.8 ps skew (33.4 ps at FF); route_4 66.7 ps | route_4c, `make check_clock` |
| port skew at SS | 46.9 ps | 15.2 ps | route_4c sign-off |
| SLVT share | at most 28% | 0.56% | route_4c, `make check_targets` |
| start utilization | 52% | 51.91% | route_4c, `make check_targets` |
| die area | 21,940 to 21,955 um² (sized at freeze) | 21,947.0 um² (120.960 x 181.440 um) | route_4c sign-off |
| static IR drop per rail | 3% | 0.64% VDD, 0.68% VSS (estimate) | route_4c sign-off |
| routing, LVS | clean | 0 markers, 0 shorts | route_4c sign-off |
| DRC beyond a stock block | none | 0 | route_4c sign-off |
| scan chains | 16, flushed | 16 (376 to 380 flops, ring 76), 0 mismatches | route_4c, `make scan_sim` |
| four-state reset | no unknown control output | pass, both resets together and each alone | route_4c, `make xcheck_final` |
| pre-route RC table, M2 to M7 | within 5% | R within 0.1%, C within 2.8% (M5) | route_4c, `make rc_check` |
| estimated net capacitance, nets over 20 um | 90% within 10% | 77.9% | route_4c, `make rc_check` |
| slack drift inside each stage's margin | 95% of 1,000 endpoints | synthesis 100%, placement 84.7%, clock tree 95.0%, global route 100% | route_4c, `make drift_check` |
| routed netlist on the flow's lists | only listed cells | 0 unlisted, 0 don't-use | route_4c, `make check_targets` |
| views read back | sign-off slack within 1 ps | within 0.001 ps in every mode and corner | route_4c, `make views_check` |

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
| `make signoff` | everything from a clean checkout to GDS and the views, the full `signoff` run and the own checks (about 90 minutes on route_4) |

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

- Throughput reaches 78.69% of the pace on the lowest segment (stride2,
  mixed workload) and stays under 95% on four more. The banks hold two
  bricks, so the builder runs at most two bricks ahead of the walker, and it
  takes one word a cycle, no more than the key port gives. A brick built
  behind the walk of its slot's previous brick waits for the walk to pass each
  group, and the builder cannot make those cycles up (`runs/slot_sharing.rst`,
  design review rows W1 to W5). Even with every wait for the walk removed the
  mixed stride2 workload reaches only 81.3%.
- Clock skew at SS met 60 ps only through the ECO stage (route_4c, 52.8 ps).
  The clock tree stage still balances on the placement estimate and left
  66.7 ps on route_4. Hold at FF is +1.7 ps on route_4c.
- The net estimate reaches 77.9% against 90%. Coupling set by detailed track
  assignment is the largest error part, and no per-layer table carries it.
- The placement margin holds 84.7% of the endpoints (route_4c) against 95%, mostly
  through the clock tree's balance buffers. Synthesis hands placement
  unbuffered nets, so the synthesis netlist reads more than a period slow,
  its share of the drift check cannot fail, and `make drift_bad_wire` now
  reports that the check passed a spoiled wire table.
- `make bench-lanes4` passes every run at four lanes but fails on the rate
  (83.86%).
- `signoff` runs the DRC deck on 50 of the 247 windows. On route_4 only
  the default draw was run (two more draws passed on route_3b), so not every
  window has been checked.
- The timing model drops the derates and carries only the latest
  clock-to-output arrival, so hold across the stream ports needs flat timing
  at the top (*Rebun-OCT integration notes*).
- The west-edge pin order in `constraints/pin_order.csv` is interim until it
  is transcribed from the map unit's frozen ports.
