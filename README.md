# Rebun-OCT

Rebun-OCT is the output-site generator of the lidar NPU's sparse-convolution
engine. It takes one brick of sorted 15-bit voxel keys at a time, builds the
brick's occupancy in eight SRAM banks, walks the occupied 8x8x8 windows in
Morton order and sends one 48-bit record for every output site of the selected
convolution (submanifold, stride-2 or dilating) with its 27-bit neighbour
mask. It is a flat ASAP7 block with a 1.066 GHz core clock, a 100 MHz
configuration ring, 16 SRAM macros and 42,195 instances after synthesis
(49,799 placed standard cells on route_6).

![Routed layout, run route_6](runs/route_6.png)

The specification is in `doc/` (the plan, the interface, the integration
notes, the design review and the flow package). Runs that decided something
are recorded in `runs/`, with the table in `runs/index.rst`.

## State

The block is **not signed off**. Run route_6 (`make signoff` from a clean
checkout of 358133e with an empty build folder, 6,844 s, `runs/route_6.rst`)
gives `SIGNOFF OPEN`: 26 checks of `signoff` pass, routing, DRC and LVS are
clean, and the only open item is the throughput goal, at 76.34% of the pace
on its lowest segment. Two of the project's own checks miss and are listed
with their figures and causes in `signoff/pending`: the net capacitance
estimate (80.2% against 90%) and the slack drift inside the stage margins
(placement 91.4%, clock tree 88.2%, synthesis 94.5%, against 95%). route_6 is
the database of release 1.1.

| target | limit | measured | run |
|---|---|---|---|
| bench, all twelve runs | pass | pass | route_6 sign-off |
| `bench_rate_pct`, pace S counting the first beats and the last walk | at least 95 | 76.34 (slots_w2_dilating); strict bound 71.93; 75.68 at `LANES` = 4 | route_6 sign-off; `make bench-lanes4` on 358133e's bench |
| window issue to first record | at most 14 cycles | 10 | route_6, `make check_latency` |
| port-side latency of a one-beat brick | at most 24 cycles | 19 | route_6 sign-off |
| mutants | 85% all, 70% control | 29 of 30, 20 of 20 (one equivalent); the survivor proved equivalent on the ingest and builder by `make mutant9_equiv` | route_6 sign-off |
| coverage | 90% lines and branches | 100% and 100% | route_6 sign-off |
| instances | at most 96,000 | 42,195 after synthesis, 49,799 placed standard cells | route_6 |
| setup at SS, extracted | 0 | +19.8 ps (func), +624.5 ps (shift) | route_6 sign-off |
| hold at SS, TT and FF | 0 | +19.4, +12.3, +5.2 ps | route_6 sign-off |
| slew, capacitance | 320 ps, limits | 254.2 ps worst, none over | route_6 sign-off |
| clock slew at TT | 60 ps | 33.1 ps worst | route_6 sign-off |
| clock insertion, skew at SS | 400 ps, 60 ps | 360.1 ps worst, 55.2 ps skew (46.0 ps at FF) | route_6, `make check_clock` |
| port skew at SS | 46.9 ps | 13.5 ps | route_6 sign-off |
| SLVT share | at most 28% | 3.39% | route_6, `make check_targets` |
| start utilization | 52% | 51.85% | route_6, `make check_targets` |
| die area | 23,050 to 23,065 um² | 23,058.0 um² (123.984 x 185.976 um) | route_6 sign-off |
| static IR drop per rail | 3% | 0.59% VDD, 0.54% VSS (estimate) | route_6 sign-off |
| routing, LVS | clean | 0 router markers, 0 shorts, 0 opens | route_6 sign-off |
| DRC beyond a stock block | none | 0 on the 113 of 247 windows checked | route_6 sign-off and seeds 2 to 4 |
| scan chains | 16, flushed | 16 (360 to 363 flops, chain 15 76), 0 mismatches | route_6, `make scan_sim` |
| four-state reset | no unknown control output | pass, both resets together and ring first | route_6, `make xcheck_final` |
| pre-route RC table, M2 to M7 | within 5% | within 1.0% on every layer | route_6, `make rc_check` |
| estimated net capacitance, nets over 20 um | 90% within 10% | 80.2% | route_6, `make rc_check` |
| slack drift inside each stage's margin | 95% of 1,000 endpoints | synthesis 94.5%, placement 91.4%, clock tree 88.2%, global route 98.5% | route_6, `make drift_check` |
| routed netlist on the flow's lists | only listed cells | 0 unlisted, 0 don't-use | route_6, `make check_targets` |
| views read back | sign-off slack within 1 ps | within 0.001 ps in every mode and corner | route_6, `make views_check` |

## Releases

A tag alone does not carry a release, so each is recorded here with the
commit and the run that its figures come from.

| release | tag | figures from | verdict |
|---|---|---|---|
| 1.0 | `v1.0`, on f3b3053 | route_2 (stages of a252582, sign-off at 974fd6b) | `SIGNOFF FAIL`, 20 checks passing; not signed off; `--release` was not run on it |
| 1.1 | `v1.1`, on the commit that closes the release | route_6, a clean checkout of 358133e | `SIGNOFF OPEN`, 26 checks passing, only the throughput goal open; `signoff run --release` on route_6: `SIGNOFF FAIL`, 27 checks passing, failed only on the goal |

Release 1.1 adds nothing to the RTL frozen at 1fbb938. Its commits after
358133e change only the records, the documents, the pending list, the own
checks' make targets and the mutant 9 proof (`formal/`), none of which is an
input of a flow stage, so route_6's databases and views stand for it.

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
| `make signoff` | everything from a clean checkout to GDS and the views, the full `signoff` run and the own checks (about 114 minutes on route_6) |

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
| `make mutant9_equiv` | the surviving mutant 9 equivalent to the RTL on the key ingest and builder, by induction | `make mutant9_equiv_bad` |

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
- The net estimate reaches 80.2% against 90% on route_6, after three
  attempts. Coupling that detailed track assignment sets is the largest part
  of the error.
- The drift check misses on route_6 at placement (91.4%), the clock tree
  (88.2%) and synthesis (94.5%). Margins pooled from route_4c and route_5 with
  a guard grew the placement drift instead of covering it, because the
  extra repair at placement did not carry to sign-off (`runs/route_6.rst`,
  section Drift). A fix at the cause (placement timed with each register's
  expected clock latency, hold repair that keeps setup margin at the clock
  tree stage) has not been tried.
- Mutants: 29 of 30 in the full draw and 20 of 20 in control (route_6). The
  survivor, mutant 9, ties key buffer 1's macro enable pin high. It only
  makes that buffer read while a core reset holds its clock gate open, and
  the builder takes that word only after the next read of the buffer. `make
  mutant9_equiv` proves it equivalent on the key ingest and the builder: the
  original and mutated RTL, every input free, the core reset free in every
  cycle and `scan_en` held low, keep every output and every shared register
  equal in every cycle from an all-zero start (signal correspondence and PDR
  in ABC, about 4 minutes). The buffer's array is replaced by a word that
  both designs share, so the proof holds for any content, and the clock gate
  and macro are cycle models of the proof's own rather than the bench's
  models. That the rest of the core follows is argued, not proved: it is
  identical in both designs and sees only the ingest's and builder's
  outputs. `make mutant9_equiv_bad` shows the proof failing with a trace
  when `we_in` is tied high instead, when `scan_en` is free, and when the
  buffer's read port itself is compared. `signoff`'s own proof of this
  mutant stays undecided, so its draw still counts it as a survivor.
- `signoff` runs the DRC deck on 50 of the die's 247 windows a draw. On
  route_6's final GDS the default draw and seeds 2 to 4 together checked 113
  windows with no marker beyond a stock block. The other 134 were never
  checked, most of them in columns 0 to 2, 4 to 6 and 12 of the 13, which
  the draws seldom reach (`runs/route_6_drc_windows.txt`).
- The bench's twelve runs took 41.9 s of simulation in route_6's sign-off,
  over the 40 s that `signoff` asks for, on a loaded machine (24.2 s on
  route_5b). The check passed, but the margin is thin.
- The timing model drops the derates and carries only the latest
  clock-to-output arrival, so hold across the stream ports needs flat timing
  at the top (*Rebun-OCT integration notes*).
- The west-edge pin order in `constraints/pin_order.csv` is interim until it
  is transcribed from the map unit's frozen ports.
