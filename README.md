# Rebun-OCT

Rebun-OCT is the output-site generator of the lidar NPU's sparse-convolution
engine. It takes one brick of sorted 15-bit voxel keys at a time, builds the
brick's occupancy in eight SRAM banks, walks the occupied 8x8x8 windows in
Morton order and sends one 48-bit record for every output site of the selected
convolution (submanifold, stride-2 or dilating) with its 27-bit neighbour
mask. It is a flat ASAP7 block with a 1.066 GHz core clock, a 100 MHz
configuration ring, 16 SRAM macros and 44,429 instances after synthesis
(52,941 placed standard cells on route_14).

![Routed layout, run route_14](runs/route_14.png)

The specification is in `doc/` (the plan, the interface, the integration
notes, the design review, the store and key ring note, the flow package and
the functional ECO). Runs that decided something are recorded in `runs/`,
with the table in `runs/index.rst`.

## State

The hand-off is **release 1.10**, one layout made from the patched copy of
the RTL (`make eco1-src`): the released RTL with the `key_ready` change of
design review row Z4, kept as a patch because `oct_ingest.sv` stays as locked
(*Rebun-OCT functional ECO 1*), and with the mended configuration and status
crossing in `rtl/oct_config_cdc.sv` (*Rebun-OCT plan*, Crossing). Release
1.10 keeps release 1.9's RTL, bench and synthesis. Its repair stage routes
the nets that it changes, and the nets whose wires cross the changed cells,
along their kept guides, so the wires that are signed off follow the global
route stage's guides, from which the net estimate is made; the net estimate
takes the adjacent-layer density for each layer and the guides' vias. Run
route_14 (a clean checkout of 81dc1af with an empty build folder, `make
signoff THREADS=8 SIGNOFF_FLAGS=--record`, continued on 05fadd9 from the
detailed route stage; `runs/route_14.rst`) gives **SIGNOFF PASS** with 28
checks passing, and `signoff run --release` gives `SIGNOFF PASS` with 29
(the record included). One of the project's own checks, the net capacitance
estimate (80.7% against 90%), still misses after five attempts and stays
listed in `signoff/pending`, so the block is signed off by `signoff` but not
by every own script. `signoff lock` passes.

Releases 1.5 to 1.7 handed off release 1.4's routed database with
functional ECO 1 applied on it (route_11, `SIGNOFF PASS` on both
configurations). That ECO stage, its checks and `signoff/rebun_oct_eco1.toml`
stay in the tree and run as committed at 94579cd; `make signoff` and CI no
longer run them.

Release 1.7 added a 1.2 GHz speed grade, `rebun_oct_1200`: release 1.5's
function laid out afresh at 0.833 ns on release 1.5's outline and pins
(`signoff/rebun_oct_1200.toml`, `make g1200-*`). It is **open at its
trials** and not signed off.
Its placement met the gate of 5% of the period (-33.5 ps, run g1200_t2), but
the clock tree stage on the same netlist does not confirm it: -46.8 ps at
best (run g1200_t3), because the key buffers' reads into the builder's pass
check are 19 levels of SLVT logic behind the macro's 240 ps clock-to-output
and the tree cannot build the clock advance that placement planned. The grade
was therefore not routed, and an RTL revision of that loop is to be decided
from the trial record (`runs/g1200_trials.rst`). Its trials ran on release
1.7's RTL. Its placement and `signoff run --early` run in CI, now on release
1.9's netlist, and its reset tests at the grade's clocks pass on it.

| grade target | limit | measured | run |
|---|---|---|---|
| synthesis of the patched copy at 0.833 ns | the base's size | release 1.9: the base's netlist byte for byte but its source paths, 44,429 instances, 5,742.1 um² (release 1.7's RTL: 44,523 instances, 5,777.3 um²) | `make g1200-synth` in CI on 8ee10ee |
| start utilization on release 1.5's outline | as the base's, below | 51.79% in CI on 8ee10ee; 51.95% on g1200_t2 | `make g1200-place` |
| placed WNS at SS, planned clock latency | at least -42 ps | -33.5 ps, TNS -1,229.6 ps, 76 endpoints | g1200_t2 |
| clock tree WNS at SS, same netlist | at least -42 ps | -46.8 ps, TNS -1,399.2 ps, 85 endpoints (g1200_t2's tree: -59.8 ps) | g1200_t3 |
| hold at FF after the clock tree | 0 | +14.2 ps | g1200_t3 |
| SLVT share | at most 28% | 19.9% placed | g1200_t2 |
| overflow at a trial global route | none | none | g1200_t2 |
| resets at 0.833 and 10 ns, random ring phase | pass, and fail on spoiled copies | 24 of 24 runs pass; four spoiled copies fail, one only at the grade's ratio | `make g1200-resets`, `make g1200-resets-bad` |
| sign-off bench at the grade's period | pass | 16 of 16 items | `make g1200-bench` |
| `signoff run --early` on the placed database | pass | SIGNOFF PARTIAL, every early check passing | `make g1200-early` (CI) |

Figures of the next table are route_14's unless the row says otherwise.

| target | limit | measured | run |
|---|---|---|---|
| bench, all twelve runs | pass | pass on the patched copy, in 30.2 s of simulation (`signoff` asks for 40 s) | route_14 sign-off |
| `bench_rate_pct`, pace S counting the first beats and the last walk | at least 95 | 99.60 (sparse_submanifold); strict bound 75.68 | route_14 sign-off |
| beats past an over-long brick's 512th | taken at the full rate | 88 of 88 beats in 88 cycles behind a full ring, in all five runs of the Z4 test and at the top with the store full and `rec_ready` low; the released RTL takes none in 1,000 cycles | `make eco1-ring`, `make eco1-unit-base`, `make eco1-z4-top`, `make eco1-z4-top-base` |
| crossing at a reset of one domain or both | *Rebun-OCT interface*, Configuration ring and Resets | `make cdc-config` and `make cdc-status` pass (16 runs at 0.938 and 0.833 ns, 8,572 delayed-word resets without a tear, oldest snapshot 5.97 ring periods, slowest configuration change 3.29 ring periods); each fails on release 1.7's crossing with the line of its fault | `make cdc-config`, `make cdc-status`, `make cdc-config-released`, `make cdc-status-released` |
| status inside a core reset, both resets | *Rebun-OCT interface*, Resets and Configuration ring | the resets runs read 0 and 0 at power-up with the core reset 40 ring periods past the ring's, and in each of 53 resets after traffic where the core reset began over 8 ring periods before the update; both runs fail on a copy with the ring side's both-reset synchronizer held inactive | route_14 sign-off (mutant 15 caught) |
| window issue to first record | at most 14 cycles | 10, over the twelve bench runs | route_14, `make check_latency` |
| port-side latency of a one-beat brick | *Rebun-OCT interface*, Latency | 19 cycles on the bench's bricks, whose first window has a record | route_14 sign-off |
| unit benches, store and key ring bench | pass | 6 of 6; store and key ring bench 0 failed at both lane counts, on the patched copy | `make eco1-unit`, `make eco1-bench-store` |
| mutants | 85% all, 70% control | 26 of 30 (86.7%), 16 of 20 (one equivalent); every survivor but the write queue's mutant 105 fails a named bench, and that queue entry is proved never to hold a beat | route_14 sign-off; `make mutant-survivors`, `make eco1-formal-queue` |
| coverage | 90% lines and branches | 99.37% and 98.57% | route_14 sign-off |
| equivalence to the synthesized netlist and to the RTL | proved | equiv and rtl pass | route_14 sign-off |
| instances | at most 96,000 | 44,429 after synthesis, 52,941 placed standard cells | route_14 |
| setup at SS, extracted | 0 | +29.1 ps (func), +682.4 ps (shift) | route_14 sign-off |
| hold at SS, TT and FF | 0 | +25.1, +15.8, +6.7 ps | route_14 sign-off |
| slew, capacitance | 320 ps, limits | none over | route_14 sign-off |
| clock slew at TT | 60 ps | 28.5 ps worst | route_14 sign-off |
| clock insertion, skew at SS | 400 ps, 60 ps | 331.9 ps worst, 53.9 ps skew (32.1 ps at FF), macros apart | route_14, `make check_clock` |
| port skew at SS | 46.9 ps | 30.1 ps | route_14 sign-off |
| SLVT share | at most 28% | 3.50% | route_14, `make check_targets` |
| start utilization | 52%, held to 51.5 to 52.0% | 51.79% (5,742.1 um² of cells) | route_14, `make check_targets`; `make check_floorplan` in CI |
| die area | 23,698 to 23,712 um² | 23,705.3 um² (125.712 x 188.568 um) | route_14 sign-off |
| static IR drop per rail | 3% | 0.60% VDD, 0.57% VSS (estimate) | route_14 sign-off |
| routing, LVS | clean | 0 router markers, 0 shorts, 0 opens | route_14 sign-off |
| DRC beyond a stock block | none | 0 in the default draw of 50 windows and in one further draw (seed 2) | route_14 sign-off |
| scan chains | 16, flushed | 16, 5,939 flops, 0 mismatches | route_14, `make scan_sim` |
| four-state reset | no unknown control output | pass, both resets together (with a status read at the first counted edge) and ring first | route_14, `make xcheck`, `make xcheck_final` |
| pre-route RC table, M2 to M7 | within 5% | within 4.5% on every layer (C: M2 +4.5%, M6 -2.4%, M7 -2.6%; R within 0.0%; table fitted on route_9) | route_14, `make rc_check` |
| estimated net capacitance, nets over 20 um | 90% within 10% | 80.7% of 6,843 nets, listed (model fitted on route_12; 78.5% with release 1.9's model) | route_14, `make rc_check` |
| slack drift inside each stage's margin | 95% of 1,000 endpoints | synthesis 98.8%, placement 99.9%, clock tree 99.6%, global route 100.0% | route_14, `make drift_check` |
| views read back | sign-off slack within 1 ps | within 0.001 ps in every mode and corner; 1,566 port arcs of the model within 0.5 ps (setup, hold) and 20 ps (clock to output) | route_14, `make views_check` |

## Releases

A tag alone does not carry a release, so each is recorded here with the
commit and the run that its figures come from.

| release | tag | figures from | verdict |
|---|---|---|---|
| 1.0 | `v1.0`, on f3b3053 | route_2 (stages of a252582, sign-off at 974fd6b) | `SIGNOFF FAIL`, 20 checks passing; not signed off; `--release` was not run on it |
| 1.1 | `v1.1`, on 9c85f67 | route_6, a clean checkout of 358133e | `SIGNOFF OPEN`, 26 checks passing, only the throughput goal open; `signoff run --release` on route_6: `SIGNOFF FAIL`, 27 checks passing, failed only on the goal |
| 1.2 | `v1.2`, on 5df4b69 | route_7, a clean checkout of 8459679 | `SIGNOFF OPEN`, 26 checks passing, only the throughput goal open; `signoff run --release` on route_7: `SIGNOFF FAIL`, 27 checks passing, failed only on the goal |
| 1.3 | `v1.3`, on 82755d1 | route_9, a clean checkout of 249ab81 | `SIGNOFF FAIL` with 249ab81's pending list (drc, goals; 25 passing), `SIGNOFF OPEN` with the list of 8af651a (26 passing, drc and goals open); `signoff run --release` on route_9: `SIGNOFF FAIL`, 26 checks passing, failed only on drc and goals |
| 1.4 | `v1.4`, on 0d18e8b | route_10, a clean checkout of 5ae9acf | `SIGNOFF PASS`, 27 checks passing; `signoff run --release` on route_10: `SIGNOFF PASS`, 28 checks passing (record 66 of 66) |
| 1.5 | `v1.5`, on the commit that closes the release | route_11, a clean checkout of fa9a6af | `rebun_oct` (the base, equal to route_10): `SIGNOFF PASS`, 27 checks passing; `rebun_oct_eco1` (the hand-off): `SIGNOFF PASS`, 28 checks passing; `signoff run --release` on the ECO: `SIGNOFF PASS`, 29 checks passing (record 66 of 66) |
| 1.6 | `v1.6`, on the commit that closes the release | route_11 for the hand-off, which is unchanged from 1.5; neighbours_11 for the net estimate; `runs/release_16.rst` for the tests | as 1.5: `SIGNOFF PASS` on both configurations; the net estimate stays listed after a fourth attempt |
| 1.7 | `v1.7`, on the commit that closes the release | route_11 for the 1.066 GHz hand-off, unchanged; g1200_t1 to g1200_t3 for the 1.2 GHz grade (`runs/g1200_trials.rst`) | as 1.5 for `rebun_oct` and `rebun_oct_eco1`; `rebun_oct_1200` open at its trials (clock tree -46.8 ps against the gate of -42 ps), not routed and not signed off |
| 1.8 | `v1.8`, on the commit that closes the release | route_12, a clean checkout of 946f555 continued from the clock tree stage on 59f8c92 (`runs/route_12.rst`) | `rebun_oct`, now the one layout of the patched copy with the mended crossing: `SIGNOFF OPEN` with the pending list of 349997f, 26 checks passing and mutants listed (83.3% against 85%); `signoff run --release`: `SIGNOFF FAIL`, 27 checks passing, failed only on mutants (the release bars take no pending row) |
| 1.9 | `v1.9`, on the commit that closes the release | route_13, a clean checkout of 82ed927 continued on 8ee10ee, e4721e8 and 9178cbf (`runs/route_13.rst`) | `rebun_oct`, release 1.8's RTL with constant registers removed in synthesis and the bench's joint-reset test: `SIGNOFF PASS`, 28 checks passing; `signoff run --release`: `SIGNOFF PASS`, 29 checks passing (record 66 of 66) |
| 1.10 | `v1.10`, on the commit that closes the release | route_14, a clean checkout of 81dc1af continued on 05fadd9 from the detailed route stage (`runs/route_14.rst`) | `rebun_oct`, release 1.9's RTL with the repair stage's wires on the kept guides: `SIGNOFF PASS`, 28 checks passing; `signoff run --release`: `SIGNOFF PASS`, 29 checks passing (record 66 of 66) |

Releases 1.1 and 1.2 add nothing to the RTL frozen at 1fbb938. The commits
of 1.1 after 358133e, and those of 1.2 after 8459679, change only the
records, the documents, the pending list and scripts that no flow stage
reads, so route_6's and route_7's databases and views stand for them. The
same holds for release 1.3 after 249ab81 and route_9, and for release 1.4
after 5ae9acf and route_10 (after it: records, documents, the pending list,
and the net estimate's model, which only the RC checks read).

Release 1.10 lays the block out again, so every database and figure of the
hand-off comes from route_14; its databases up to the detailed route equal
route_13's byte for byte. Its commits after 05fadd9 change no input of a
flow stage: the net classes and neighbourhood scripts, records, documents,
the pending list and the README. The net estimate's model, which only the RC
checks read, was committed before 05fadd9 and is the one that route_14's
`make signoff` ran.

Release 1.9 laid the block out again, so every database and figure of its
hand-off came from route_13.

Release 1.8 lays the block out again from the patched copy with the
mended crossing, so every database and figure of the hand-off comes from
route_12. Its commits after 59f8c92 change no input of a flow stage: records,
documents, the pending list, the floorplan check's list of reset
synchronizers, and make targets that run benches.

Release 1.7 changed stage scripts that the base shares (the constraints take
the core period from `CORE_PERIOD`, and the placement, clock tree, hold and
global route scripts gain steps that only the grade's variables switch on),
so the base must still build route_11's databases. On clean clones the
base's synthesis netlist (apart from its source-path attributes), placed
database and clock tree database came out byte for byte route_11's (placed
database in CI on 571fa64, clock tree on the same clone); `make signoff` was
not run again in full for 1.7.

CI takes about 18 minutes (1,075 s for 31 steps on a clean clone of 58f354e
with an empty `HOME`; 1,112 s on c1e2f6f; 1,288 s on 18a8b12 and 1,302 s on 8ee10ee while a
layout ran beside it; 1,938 s on abd9198 for release 1.8).

Release 1.6 changes no input of a flow stage or of the ECO stage since
fa9a6af (`git diff fa9a6af` touches benches, their make targets, CI, the net
estimate's measurement and documents), so `make signoff` on its commit
builds route_11's databases again. It was not run again for 1.6.

Release 1.5 keeps release 1.4's RTL, bench and flow, so `make route` (the
first half of `make signoff`) still builds release 1.4's database in
`build/final/`, byte for byte route_10's on route_11, and `make eco1` then
applies functional ECO 1 on it in `build/eco1/final/`. Its commits after
fa9a6af change no input of a stage or of the ECO: records, documents, and
make targets that run benches on the patched copy.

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
(82755d1) and its cases are locked, the RTL of 0d18e8b is locked beside
them from release 1.5 on except `oct_config_cdc.sv`, which release 1.8
changes, and `signoff lock` passes. Coverage and mutants run in CI and in sign-off,
and an RTL change needs a reason from a report, a review or a failing test,
written in its commit.

## Build and test

The test command, which CI runs through `.ci/run`:

```
make ci
```

It makes the flow set-up and the patched copy, then runs four lanes of four
threads side by side. The first runs the bench
with mutants and coverage under `signoff`. The second runs the plain bench,
the unit benches and the store and key ring bench at both lane counts, each
with its spoiled copies, the benches with release 1.5's patches and their
failures on the released RTL and on spoiled patched copies, row Z4 at the
top, the surviving mutants, the write queue proof, and the crossing benches
with their failures on release 1.7's crossing. The third runs
synthesis, the floorplan-to-placement stages and scan stitching, the flow
guard (unmatched SDC names, unconstrained endpoints, illegal macros,
unconnected supplies) and its spoiled-copy failure, the floorplan and scan
check (with the chains) and its spoiled-copy failure, and `signoff run
--early` on the placed database. The fourth runs the 1.2 GHz grade's
synthesis and stages to placement and its `signoff run --early`; the second
also runs the grade's sign-off bench and its reset tests with their spoiled
copies. Other targets:

| target | result |
|---|---|
| `make setup` | technology set-up and cell lists from the installed kit, with the fitted RC table in force, in `build/setup/` |
| `make synth` | ORFS synthesis of the patched copy at SS without buffering, `build/synth/rebun_oct.v` |
| `make synth-timing` | longest paths of the netlist at SS with ideal clocks and wire loads by fanout |
| `make floorplan`, `make place` | stage databases in `build/place/` |
| `make bench` | `signoff run --only lock,design,bench` |
| `make bench-lanes4` | the bench's twelve runs on a copy of the bench at `LANES` = 4, after `make bench` |
| `make bench-store`, `make bench-store-bad` | the store and key ring bench (`tb/store_ring_tb.sv`, thirteen runs) at `LANES` = 8 and 4, after `make bench`; and its run of empty bricks failing on a walker that holds each token |
| `make synth-lanes4` | the project's synthesis of the RTL at `LANES` = 8 and 4, with their instance, flop and area counts side by side |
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
| `make eco1-src`, `make eco1-synth` | the copy of `rtl/` and `tb/unit/` with the patches of `eco/` applied (`build/eco1/src`), which `make synth` lays out, and the same synthesis in `build/eco1/synth` |
| `make cdc-config`, `make cdc-status` | unit benches of the configuration and status crossing around single and joint resets (`tb/unit/cdc_config_tb.sv`, `tb/unit/cdc_status_tb.sv`), at 0.938 and 0.833 ns, with four-state runs and a copy that delays each bit of the held status word |
| `make cdc-config-released`, `make cdc-status-released` | both benches failing on release 1.7's crossing (`tb/released/oct_config_cdc.sv`) with the line of each fault |
| `make eco1`, `make eco1-gds`, `make eco1-views` | releases 1.5 to 1.7: functional ECO 1 on the base's final database, then filled, extracted and written to `build/eco1/final/`, its GDS and its views; runs as committed at 94579cd |
| `make eco1-timing`, `make eco1-picture` | the touched paths before and after at SS and FF, one corner a session; the ECO's layout picture |
| `make eco1-views-check`, `make eco1-checks` | the ECO's views read back, and the own checks on the ECO database |
| `make eco1-ring`, `make eco1-unit`, `make eco1-unit-base`, `make eco1-unit-bad` | the patched ring bench, all unit benches on the patched copy, the Z4 test failing on the released RTL and on the patch's surviving mutant, and the Z17 tests failing on patched copies whose reset branch takes the past terms or whose `key_ready` has lost them |
| `make eco1-bench-lanes4`, `make eco1-bench-store` | the bench at four lanes and the store and key ring bench on the patched copy |
| `make eco1-z4-top`, `make eco1-z4-top-base` | row Z4 at the top (`tb/z4_top_tb.sv`) on the patched copy, and its failure on the released RTL |
| `make mutant-survivors` | every survivor of both mutant draws made again on a copy, each failing its named bench; the write queue's mutant is the one listed miss |
| `make formal-queue`, `make eco1-formal-queue`, `make formal-queue-bad` | sby proof that the write queue never ends a cycle with three beats and never fills its second entry, on both copies, and its failure with one write a cycle |
| `make g1200-synth`, `make g1200-place`, `make g1200-early` | the 1.2 GHz grade's synthesis of the patched copy, its stages to placement in `build/g1200/place/` (SLVT on the paths inside the margin and the planned key buffer advance, `flow/stages/grade_speed.tcl`), and `signoff run --early` on it |
| `make g1200-congestion`, `make g1200-cts` | the grade's trial global route for overflow, and its scan chains and clock tree |
| `make g1200-bench`, `make g1200-resets`, `make g1200-resets-bad` | the grade's sign-off bench, its reset tests at 0.833 and 10 ns with the ring phase drawn per run, and their failures on spoiled copies |
| `make signoff` | everything from a clean checkout to GDS and the views, the full `signoff` run and the own checks (route_14 at `THREADS=8`: 4,388 s from the detailed route stage on, the stages before it in an earlier launch; route_13 at `THREADS=8`: in five launches after stops, with the stage times in `runs/route_13.rst`; route_12 at `THREADS=8`: 8,921 s from the clock tree stage on, the stages before it in an earlier launch; until release 1.7 it went on to the ECO: route_11 at `THREADS=8`: 10,571 s; route_10 at `THREADS=8`: 6,285 s; route_9 at `THREADS=8`: 6,162 s; route_7 at `THREADS=8`: 4,811 s; a clean clone of 9c85f67 at the default `THREADS=4` took 9,947 s) |
| `make clock_latency`, `make margins` | the expected clock latency of each register group and the stage margins, from a routed run (`DRIFT_RUN`, `DRIFT_POOL`, `DRIFT_GUARD`; *Rebun-OCT flow package*) |
| `make net_classes` | the net estimate's misses by unit, layer, length and macro crossing |
| `make net_neighbours`, `make net_neighbours_bad` | routed length beside another wire per layer, and the net check's bound if an estimate knew that neighbourhood or a spacing rule fixed it (`NEIGHBOUR_LAYERS`); and its stop on files of two databases |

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

- The net estimate reaches 80.7% of 6,843 nets against 90% on route_14,
  with the table fitted on route_9 and the model (occupancy, adjacent-layer
  density for each layer, the guides' vias) fitted on route_12. Release 1.9's
  model (occupancy alone, fitted on route_9) reads 78.5% on route_14 and
  route_12, 79.0% on route_10 and route_11's base, 77.8% on route_9, and
  76.1% on route_13, whose repair stage routed every net again on new
  guides. The misses are spread over every unit, on the upper layers (M5 to
  M7 hold 78.5% of them on route_14) and over the macro columns, rather than
  gathered on the crossbar (`runs/route_14_net_classes.txt`). Coupling that detailed track
  assignment sets is the largest part of the error. A fourth attempt
  measured it on route_11's base (`runs/neighbours_11.rst`): a spacing rule
  on M5 to M7 is bounded at 86.1% out of sample, so no rule was routed.
- The router holds the deck's corner spacing of V1 and V2 cuts as a plain
  23 nm spacing, which covers V1.S.2 and V2.S.2 (both cuts with an end cap).
  The 27 and 30 nm rules for cuts without an end cap (VN.S.3, VN.S.4) have
  no form the router reads; holding 30 nm everywhere did not route (run
  v1_spacing). None has been seen in any checked window.
- `signoff` runs the DRC deck on 50 of the die's 247 windows a draw. On
  route_14's GDS the default draw and one further draw (seed 2) found no
  marker beyond a stock block; no more draws were run. On route_11's ECO GDS the default draw and 56
  further draws had covered 185 windows (`runs/route_11_drc_windows.txt`).
- The start utilization of 51.79% sits 0.21 points under the top of the
  checks' band on the locked outline, and ABC's result moves
  by some tens of um² with any change of its input: four syntheses of nearly
  the same RTL gave 5,777.3 to 5,827.9 um² (`runs/route_13.rst`), where 0.1
  point is 23 um². Of route_13's 51.9 um² below route_12, 3.5 um² are the
  removed flops and the rest is the mapper's, so a later RTL change can move
  the figure back toward the band's top.
- In a four-state simulation from an unknown start, the status handshake of
  the crossing becomes known only when the two resets overlap, as at
  power-up with both resets; reset one after the other, its toggles and
  snapshot stay unknown, though any real start state runs. No control output
  depends on it, and the four-state check reads the status only after both
  resets together. The joint core reset that the interface specifies keeps
  three edges of margin: four edges short, `key_ready` goes unknown.
- The repair stage routes the nets that it changes and the nets that cross
  the changed cells without their old wires, which cured route_13's stop on
  a pin without an access point (DRT-1231) on the same database. Should the
  incremental route still stop or leave markers, the stage routes every net
  again from the kept guides in a session of its own. Run on route_13's
  detailed route (route_14a), that fallback's final database reads C on M2
  5.2% over the RC table fitted on route_9, past the layer check's 5%; the
  incremental route of route_14 reads +4.5%. A table fitted on a later run
  would change the input of every stage from placement on, and was not made
  (`runs/route_14.rst`).
- The outline and pins of route_14 equal route_13's and route_12's byte for
  byte (the final DEF's die area, rows and PINS section); none was compared
  against route_11's files, which this machine no longer holds.
- The key buffers' read paths into the builder's pass check are the longest
  of the design. They close only with the clock tree stage's useful skew at
  the four key buffer macros (`flow/stages/macro_skew.tcl`).
- The 1.2 GHz grade is open: its clock tree misses the placement gate by
  4.8 ps at best (g1200_t3), and for two key buffers no clock move can close
  both sides. It needs an RTL revision of the builder's read loop
  (`runs/g1200_trials.rst`, RTL change). Not run on the grade: routing, the
  full `signoff` run, power and drop (row G4), the own checks, DRC and the
  views. Review rows H2, H4, H7, H8, H10 and H11 are open (the reset's path
  through its synchronizer's clear is timed only with OpenSTA's preset and
  clear arcs enabled; the SLVT swap also takes delay cells, a synchronizer
  flop and clock-list inverters on data paths).
- Two changes answer faults of the tools on the grade's tree:
  `remove_buffers` removed every buffer of the design when given a list, and
  the timer crashed after buffers were deleted inside the clock tree
  stage's session, so the hold step sizes delay cells down rather than
  removing them and the key buffers' unloaded delay buffers wait for global
  route, in the base too since route_13a met the same crash.
- Mutants: on route_14, as on route_13, the sign-off bench leaves 4 of 30 survivors of all
  (86.7%, at least 85) and 4 of 20 of control (80%): route_11's 2, 10, 25,
  28, 93, 95 and 105, and the crossing's pending flag dropped (104). The
  crossing's synchronizer for both resets held inactive (15), route_12's
  survivor, is now caught by the resets runs. Each survivor fails a named
  unit bench, the Z4 top bench or a crossing bench (`make
  mutant-survivors`), which `signoff` does not run, except the write queue
  mutant (104 on the released RTL, 105 on the patched copy) in its second
  entry. The sby proof
  shows that entry never holds a beat, but it assumes the builder's read
  rules and runs on a copy with the clock gates modelled as enables, and
  that the mutant then changes no output rests on the entry being read only
  under its valid bit, which is not proved. The proof of release 1.2's
  mutant 9 is retired with the ingest that it covered.
- The Z4 top bench meets the full ring only because the builder reads one
  word ahead; it reports a changed read-ahead through its ring-full check
  rather than passing. Of its checks only the `key_ready` check has been
  seen to fail. The core resets inside an over-long brick at the top use
  mode 0 and a reset of the minimum length only.
- Beats past the 512th now pass without the write queue's term, so the tail
  of an over-long brick relies on the bound of two queued beats (review rows
  Z3 and Z14; the RTL asserts it), and after an over-long brick the next
  brick can wait one cycle with one word free (row Z15, stated in the
  interface).
- At `LANES` = 4 the bench's port latency of a one-beat brick is 23 cycles
  against 24, and the four-lane netlist (44,876 instances) is larger than the
  eight-lane one and has not been timed (`make synth-lanes4`).
- The retired ECO stage (`flow/stages/eco1_patch.tcl`) repeats the repair
  stage's shielding of unchanged wires.
- The expected clock latency file names pins, so a register whose name a
  new netlist changes keeps the clock's mean latency until `make
  clock_latency` is run on a routed run of that netlist. Placement reports
  the counts (route_13: 5,841 of 5,882 pins from the file, 41 at the mean,
  47 names of the file not in the netlist).
- The synthesis margin (279 ps) is the 95th percentile of route_9's own
  drift, so it held on route_10 (99.6%) but was set on one run of this RTL.
- The timing model drops the derates and carries only the latest
  clock-to-output arrival, so hold across the stream ports needs flat timing
  at the top (*Rebun-OCT integration notes*).
- The west-edge pin order in `constraints/pin_order.csv` is interim until it
  is transcribed from the map unit's frozen ports.
