# Rebun-OCT

Rebun-OCT is the output-site generator of the lidar NPU's sparse-convolution
engine. It takes one brick of sorted 15-bit voxel keys at a time, builds the
brick's occupancy in eight SRAM banks, walks the occupied 8x8x8 windows in
Morton order and sends one 48-bit record for every output site of the selected
convolution (submanifold, stride-2 or dilating) with its 27-bit neighbour
mask. It is a flat ASAP7 block with a 1.066 GHz core clock, a 100 MHz
configuration ring, 16 SRAM macros and 42,179 instances after synthesis
(50,368 placed standard cells on route_7).

![Routed layout, run route_7](runs/route_7.png)

The specification is in `doc/` (the plan, the interface, the integration
notes, the design review and the flow package). Runs that decided something
are recorded in `runs/`, with the table in `runs/index.rst`.

## State

The block is **not signed off**. Run route_7 (a clean checkout of 8459679
with an empty build folder, `make groute THREADS=8` and then `make signoff
THREADS=8 SIGNOFF_FLAGS=--record` in the same clone, 4,811 s in all,
`runs/route_7.rst`) gives `SIGNOFF OPEN`: 26 checks of `signoff` pass,
routing, DRC and LVS are clean, and the only open item is the throughput
goal, at 76.34% of the pace on its lowest segment. One of the project's own
checks misses and is listed with its figure and cause in `signoff/pending`:
the net capacitance estimate (78.5% against 90%). The slack drift now keeps
every stage inside its margin. route_7 is the database of release 1.2. The
bench and its cases are locked with the limits, and `signoff lock` passes.

| target | limit | measured | run |
|---|---|---|---|
| bench, all twelve runs | pass | pass, in 27.1 s of simulation (`signoff` asks for 40 s) | route_7 sign-off |
| `bench_rate_pct`, pace S counting the first beats and the last walk | at least 95 | 76.34 (slots_w2_dilating); strict bound 71.93; 75.68 at `LANES` = 4 | route_7 sign-off; `make bench-lanes4` on 358133e's bench |
| window issue to first record | at most 14 cycles | 10 | route_7, `make check_latency` |
| port-side latency of a one-beat brick | at most 24 cycles | 19 | route_7 sign-off |
| mutants | 85% all, 70% control | 29 of 30, 20 of 20 (one equivalent); the survivor proved equivalent on the ingest and builder by `make mutant9_equiv` | route_7 sign-off |
| coverage | 90% lines and branches | 100% and 100% | route_7 sign-off |
| instances | at most 96,000 | 42,179 after synthesis, 50,368 placed standard cells | route_7 |
| setup at SS, extracted | 0 | +27.5 ps (func), +647.2 ps (shift) | route_7 sign-off |
| hold at SS, TT and FF | 0 | +25.9, +15.5, +5.4 ps | route_7 sign-off |
| slew, capacitance | 320 ps, limits | 251.4 ps worst, none over | route_7 sign-off |
| clock slew at TT | 60 ps | 44.2 ps worst | route_7 sign-off |
| clock insertion, skew at SS | 400 ps, 60 ps | 350.0 ps worst, 46.9 ps skew (31.4 ps at FF) | route_7, `make check_clock` |
| port skew at SS | 46.9 ps | 15.5 ps | route_7 sign-off |
| SLVT share | at most 28% | 2.48% | route_7, `make check_targets` |
| start utilization | 52% | 51.85% | route_7, `make check_targets` |
| die area | 23,050 to 23,065 um² | 23,058.0 um² (123.984 x 185.976 um) | route_7 sign-off |
| static IR drop per rail | 3% | 0.59% VDD, 0.54% VSS (estimate) | route_7 sign-off |
| routing, LVS | clean | 0 router markers, 0 shorts, 0 opens | route_7 sign-off |
| DRC beyond a stock block | none | 0 on the 181 of 247 windows checked | route_7 sign-off and seeds 2 to 35 |
| scan chains | 16, flushed | 16 (360 to 363 flops, chain 15 76), 0 mismatches | route_7, `make scan_sim` |
| four-state reset | no unknown control output | pass, both resets together and ring first | route_7, `make xcheck_final` |
| pre-route RC table, M2 to M7 | within 5% | within 1.1% on every layer | route_7, `make rc_check` |
| estimated net capacitance, nets over 20 um | 90% within 10% | 78.5% | route_7, `make rc_check` |
| slack drift inside each stage's margin | 95% of 1,000 endpoints | synthesis 99.9%, placement 98.8%, clock tree 99.8%, global route 99.8% | route_7, `make drift_check` |
| routed netlist on the flow's lists | only listed cells | 0 unlisted, 0 don't-use | route_7, `make check_targets` |
| views read back | sign-off slack within 1 ps | within 0.001 ps in every mode and corner | route_7, `make views_check` |

## Releases

A tag alone does not carry a release, so each is recorded here with the
commit and the run that its figures come from.

| release | tag | figures from | verdict |
|---|---|---|---|
| 1.0 | `v1.0`, on f3b3053 | route_2 (stages of a252582, sign-off at 974fd6b) | `SIGNOFF FAIL`, 20 checks passing; not signed off; `--release` was not run on it |
| 1.1 | `v1.1`, on 9c85f67 | route_6, a clean checkout of 358133e | `SIGNOFF OPEN`, 26 checks passing, only the throughput goal open; `signoff run --release` on route_6: `SIGNOFF FAIL`, 27 checks passing, failed only on the goal |
| 1.2 | `v1.2`, on the commit that closes the release | route_7, a clean checkout of 8459679 | `SIGNOFF OPEN`, 26 checks passing, only the throughput goal open; `signoff run --release` on route_7: `SIGNOFF FAIL`, 27 checks passing, failed only on the goal |

Releases 1.1 and 1.2 add nothing to the RTL frozen at 1fbb938. The commits
of 1.1 after 358133e, and those of 1.2 after 8459679, change only the
records, the documents, the pending list and scripts that no flow stage
reads, so route_6's and route_7's databases and views stand for them.

A released state is rebuilt from its commit alone: check it out into a clean
folder with an empty `build/`, and run `make signoff` (add `THREADS=8` to
match the runs above). Stage thread counts are fixed in the makefiles, so the
stages repeat exactly, and `THREADS` sets only the sign-off run and the own
checks.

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
| `make bench-store` | the store and key ring bench (`tb/store_ring_tb.sv`, twelve runs) at `LANES` = 8 and 4, after `make bench` |
| `make unit`, `make unit_bad` | unit benches of the window stage at both lane counts, the small-brick store, the key ring at the ingest, and the store decision and the resets at the top (`tb/unit/`), and each bench failing on a spoiled RTL copy |
| `make place_early` | `signoff run --early` on the placed database |
| `make chains`, `make cts` | scan stitching and clock tree, in `build/place/` |
| `make groute`, `make droute`, `make eco`, `make finish` | routing stages in `build/route/`, final database, DEF, netlist, SDC and SPEF in `build/final/` |
| `make gds`, `make views` | GDS, and the hand-off views (LEF abstract, Liberty per corner, netlist, SPEF per corner, SDC per mode and corner) in `build/final/views/` |
| `make views_check`, `make views_bad` | the views read back by OpenROAD and OpenSTA against sign-off's slack, and their spoiled-input failures |
| `make checks`, `make checks_bad` | the own checks beside `signoff` and their spoiled-input failures |
| `make rc_check`, `make drift_check` | pre-route RC table and net estimate, and slack drift, against the final database (`make rc_bad`, `make drift_bad` fail on spoiled inputs) |
| `make density_map` | cell density and global-route guide use in 5 um tiles over the builder, crossbar and walker regions, as a report and a picture (`DENSITY_DB`, global route by default) |
| `make drc_windows` | which of the die's windows the DRC deck of `signoff` ran on, over the default draw and the folders of any further seeds given in `DRC_RUNS` |
| `make signoff` | everything from a clean checkout to GDS and the views, the full `signoff` run and the own checks (route_7 at `THREADS=8`: 4,811 s; a clean clone of 9c85f67 at the default `THREADS=4` took 9,947 s) |
| `make clock_latency`, `make margins` | the expected clock latency of each register group and the stage margins, from a routed run (`DRIFT_RUN`, `DRIFT_POOL`, `DRIFT_GUARD`; *Rebun-OCT flow package*) |
| `make net_classes` | the net estimate's misses by unit, layer, length and macro crossing |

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
  one-key brick, whose last word waits for the whole large walk. `make
  bench-lanes4` passes every run and fails on the rate (75.68%). The fourth
  attempt, in the brick pipeline model, is a store in flops for a one-beat
  brick with the key buffers as one ring and a write queue: it puts every
  segment at 99.43% or more at eight lanes and 99.78% at four
  (`runs/brick_pipeline.rst`, section Fourth attempt). Its plan
  (`doc/store_ring.rst`) and review (design review rows Z1 to Z13, two
  faults fixed in the plan) are done, and its RTL is not built in this
  release. Two checks of the locked bench would fail by design on it
  (row Z6), and the outline would grow with its 462 flops.
- The net estimate reaches 78.5% against 90% on route_7 (80.2% on route_6).
  Its misses are spread over every unit, on the upper layers and over the
  macro columns, rather than gathered on the crossbar
  (`runs/route_7_net_classes.txt`). Coupling that detailed track assignment
  sets is the largest part of the error.
- Mutants: 29 of 30 in the full draw and 20 of 20 in control (route_7). The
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
  route_7's final GDS the default draw and seeds 2 to 35 together checked 181
  windows with no marker beyond a stock block. Seeds 31 to 35 added
  1, 0, 2, 0 and 1 windows, so three seeds in a row without a new window
  were not reached. The other 66 were never checked,
  63 of them in columns 0 to 6 and 12 of the 13, which the draws seldom
  reach (`runs/route_7_drc_windows.txt`).
- The bench's twelve runs took 27.1 s of simulation in route_7's sign-off
  and 41.9 s in route_6's, with the same bench and RTL, so the figure follows
  the machine's load, and the margin under the 40 s that `signoff` asks for
  is not certain.
- Placement reads the expected clock latency by pin name, so a register
  renamed in a later netlist keeps only the clock's mean latency, with a
  warning and no stop. Regenerate the file (`make clock_latency`) after a
  netlist change.
- The timing model drops the derates and carries only the latest
  clock-to-output arrival, so hold across the stream ports needs flat timing
  at the top (*Rebun-OCT integration notes*).
- The west-edge pin order in `constraints/pin_order.csv` is interim until it
  is transcribed from the map unit's frozen ports.
