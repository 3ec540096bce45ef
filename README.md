# Rebun-OCT

Rebun-OCT is the output-site generator of the lidar NPU's sparse-convolution
engine. It takes one brick of sorted 15-bit voxel keys at a time, builds the
brick's occupancy in eight SRAM banks, walks the occupied 8x8x8 windows in
Morton order and sends one 48-bit record for every output site of the selected
convolution (submanifold, stride-2 or dilating) with its 27-bit neighbour
mask. It is a flat ASAP7 block with a 1.066 GHz core clock, a 100 MHz
configuration ring, 16 SRAM macros and 44,460 instances after synthesis
(53,164 placed standard cells on route_9).

![Routed layout, run route_9](runs/route_9.png)

The specification is in `doc/` (the plan, the interface, the integration
notes, the design review, the store and key ring note and the flow package).
Runs that decided something are recorded in `runs/`, with the table in
`runs/index.rst`.

## State

The block is **not signed off**. Run route_9 (a clean checkout of 249ab81
with an empty build folder, `make signoff THREADS=8
SIGNOFF_FLAGS=--record`, `runs/route_9.rst`) closes timing, routing and LVS
on the RTL frozen at 1eaa1f3, which adds the small-brick store and the key
ring, and reaches the throughput goal: 99.60% of the pace on the lowest
segment at eight lanes and 99.77% at four. One item of `signoff` is open
and listed in `signoff/pending`: one DRC marker (V1.S.2, between two clock
tree delay nets, a rule that the detailed router's rules do not hold). The
locked die-area goal now gives the outline of the RTL frozen at 1eaa1f3,
which route_9 has.
Three of the project's own checks miss and are listed: the net capacitance
estimate (77.8%), the RC table on M6 (-5.6%) and the slack drift at
synthesis (91.4% inside its margin). `signoff lock` passes.

| target | limit | measured | run |
|---|---|---|---|
| bench, all twelve runs | pass | pass, in 33.3 s of simulation (`signoff` asks for 40 s) | route_9 sign-off |
| `bench_rate_pct`, pace S counting the first beats and the last walk | at least 95 | 99.60 (sparse_submanifold); strict bound 75.68; 99.77 at `LANES` = 4 | route_9 sign-off; `make bench-lanes4` at 1eaa1f3 |
| window issue to first record | at most 14 cycles | 10 | route_9, `make check_latency` |
| port-side latency of a one-beat brick | at most 24 cycles | 19 | route_9 sign-off |
| unit benches, store and key ring bench | pass | 6 of 6; 24 of 24 runs at both lane counts | `make unit`, `make bench-store` at 1eaa1f3 |
| mutants | 85% all, 70% control | 26 of 30, 18 of 20 (one equivalent); five of the six survivors fail the unit benches | route_9 sign-off |
| coverage | 90% lines and branches | 99.37% and 98.57% | route_9 sign-off |
| instances | at most 96,000 | 44,444 after synthesis, 53,164 placed standard cells | route_9 |
| setup at SS, extracted | 0 | +8.4 ps (func), +639.6 ps (shift) | route_9 sign-off |
| hold at SS, TT and FF | 0 | +28.8, +17.0, +5.1 ps | route_9 sign-off |
| slew, capacitance | 320 ps, limits | 252.9 ps worst, none over | route_9 sign-off |
| clock slew at TT | 60 ps | 35.3 ps worst | route_9 sign-off |
| clock insertion, skew at SS | 400 ps, 60 ps | 338.9 ps worst, 37.5 ps skew (35.2 ps at FF), macros apart | route_9, `make check_clock` |
| port skew at SS | 46.9 ps | 16.8 ps | route_9 sign-off |
| SLVT share | at most 28% | 3.07% | route_9, `make check_targets` |
| start utilization | 52% | 51.91% | route_9, `make check_targets` |
| die area | 23,698 to 23,712 um² | 23,705.3 um² (125.712 x 188.568 um) | route_9 outline |
| static IR drop per rail | 3% | 0.60% VDD, 0.57% VSS (estimate) | route_9 sign-off |
| routing, LVS | clean | 0 router markers, 0 shorts, 0 opens | route_9 sign-off |
| DRC beyond a stock block | none | 1 (V1.S.2) on the 50 of 247 windows of the default draw, listed | route_9 sign-off |
| scan chains | 16, flushed | 16, 0 mismatches | route_9, `make scan_sim` |
| four-state reset | no unknown control output | pass, both resets together and ring first | route_9, `make xcheck`, `make xcheck_final` |
| pre-route RC table, M2 to M7 | within 5% | M6 capacitance -5.6%, every other layer within 2.6%, listed | route_9, `make rc_check` |
| estimated net capacitance, nets over 20 um | 90% within 10% | 77.8%, listed | route_9, `make rc_check` |
| slack drift inside each stage's margin | 95% of 1,000 endpoints | synthesis 91.4%, listed; placement 99.9%, clock tree 100.0%, global route 100.0% | route_9, `make drift_check` |
| views read back | sign-off slack within 1 ps | within 0.000 ps in every mode and corner | route_9, `make views_check` |

## Releases

A tag alone does not carry a release, so each is recorded here with the
commit and the run that its figures come from.

| release | tag | figures from | verdict |
|---|---|---|---|
| 1.0 | `v1.0`, on f3b3053 | route_2 (stages of a252582, sign-off at 974fd6b) | `SIGNOFF FAIL`, 20 checks passing; not signed off; `--release` was not run on it |
| 1.1 | `v1.1`, on 9c85f67 | route_6, a clean checkout of 358133e | `SIGNOFF OPEN`, 26 checks passing, only the throughput goal open; `signoff run --release` on route_6: `SIGNOFF FAIL`, 27 checks passing, failed only on the goal |
| 1.2 | `v1.2`, on 5df4b69 | route_7, a clean checkout of 8459679 | `SIGNOFF OPEN`, 26 checks passing, only the throughput goal open; `signoff run --release` on route_7: `SIGNOFF FAIL`, 27 checks passing, failed only on the goal |
| 1.3 | `v1.3`, on 82755d1 | route_9, a clean checkout of 249ab81 | `SIGNOFF FAIL` with 249ab81's pending list (drc, goals; 25 passing), `SIGNOFF OPEN` with the list of 8af651a (26 passing, drc and goals open); `signoff run --release` on route_9: `SIGNOFF FAIL`, 26 checks passing, failed only on drc and goals |

Releases 1.1 and 1.2 add nothing to the RTL frozen at 1fbb938. The commits
of 1.1 after 358133e, and those of 1.2 after 8459679, change only the
records, the documents, the pending list and scripts that no flow stage
reads, so route_6's and route_7's databases and views stand for them. The
same holds for release 1.3 after 249ab81 and route_9.

A released state is rebuilt from its commit alone: check it out into a clean
folder with an empty `build/`, and run `make signoff` (add `THREADS=8` to
match the runs above). Stage thread counts are fixed in the makefiles, so the
stages repeat exactly, and `THREADS` sets only the sign-off run and the own
checks.

**RTL freeze.** The RTL is frozen again at commit 1eaa1f3. The change since
the previous freeze (1fbb938) adds the small-brick store and uses the four
key buffers as one ring with a write queue, because the throughput goal was
the only open item of `signoff` (76.34% of the pace on slots_w2_dilating on
route_7), and the brick pipeline model's fourth attempt put every segment at
99.43% or more with both (`runs/brick_pipeline.rst`, Fourth attempt; plan
`doc/store_ring.rst`; design review rows Z1 to Z13, Z1 and Z2 fixed in the
plan before the RTL). The frozen netlist has 44,460 instances, 5,950 flops
and 5,769.3 um² of cells, and the outline is sized from it for 52%
(`doc/plan.rst`, Floorplan). The bench as it stands at release 1.3's commit
(82755d1) and its cases are locked, and `signoff lock` passes. Coverage and mutants run in CI and in sign-off,
and an RTL change needs a reason from a report, a review or a failing test,
written in its commit.

## Build and test

The test command, which CI runs through `.ci/run`:

```
make ci
```

It runs the bench with mutants and coverage under `signoff` beside the
plain bench, the unit benches, the store and key ring bench at both lane
counts, synthesis, the floorplan-to-placement stages and scan stitching, the flow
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
| `make signoff` | everything from a clean checkout to GDS and the views, the full `signoff` run and the own checks (route_9 at `THREADS=8`: 6,162 s; route_7 at `THREADS=8`: 4,811 s; a clean clone of 9c85f67 at the default `THREADS=4` took 9,947 s) |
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

- The slack drift of synthesis keeps 91.4% of route_9's worst endpoints
  inside its margin, and the RC table's M6 capacitance is 5.6% under
  route_9's extraction. Both tables of the flow package (the expected clock
  latency with the margins, and the RC table) still come from earlier runs,
  and refitting them from route_9 needs a run from a clean checkout that did
  not fit in release 1.3.
- The net estimate reaches 77.8% against 90% on route_9 (78.5% on route_7).
  On route_7 its misses were spread over every unit, on the upper layers and
  over the macro columns, rather than gathered on the crossbar
  (`runs/route_7_net_classes.txt`). Coupling that detailed track assignment
  sets is the largest part of the error.
- The key buffers' read paths into the builder's pass check are the longest
  of the design. They close only with the clock tree stage's useful skew at
  the four key buffer macros (`flow/stages/macro_skew.tcl`), and two netlists
  of the same logic placed 65 ps apart on them before that (route_8).
- Mutants: the released bench alone leaves six survivors of the frozen RTL's
  draw (26 of 30, 18 of 20 control, pass). Five fail the unit benches, which
  `signoff` does not run. Mutant 104 sits in the write queue's second entry,
  which design review row Z3 shows is never used, and no proof of its
  equivalence was made. The proof of release 1.2's mutant 9 is retired with
  the ingest that it covered.
- A beat past a brick's 512th still needs a free ring word at acceptance, so
  behind a full ring it waits (design review row Z4, stated in the interface,
  not changed in the RTL).
- The store's 129 flops are placed by the placer without a region. On route_8
  they spread from the key buffer outputs that load them to the walker in the
  central channel.
- `signoff` runs the DRC deck on 50 of the die's 247 windows a draw, and
  release 1.3 was checked with the default draw only (`runs/route_9.rst`).
- The expected clock latency file names pins, so the store and ring registers
  and the registers whose names changed (507 clock pins on route_8) keep the
  clock's mean latency until `make clock_latency` is run on a routed run of
  this netlist. Placement reports the counts.
- The timing model drops the derates and carries only the latest
  clock-to-output arrival, so hold across the stream ports needs flat timing
  at the top (*Rebun-OCT integration notes*).
- The west-edge pin order in `constraints/pin_order.csv` is interim until it
  is transcribed from the map unit's frozen ports.
