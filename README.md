# Rebun-OCT

Rebun-OCT is the output-site generator of the lidar NPU's sparse-convolution
engine. It takes one brick of sorted 15-bit voxel keys at a time, builds the
brick's occupancy in eight SRAM banks, walks the occupied 8x8x8 windows in
Morton order and sends one 48-bit record for every output site of the selected
convolution (submanifold, stride-2 or dilating) with its 27-bit neighbour
mask. It is a flat ASAP7 block with a 1.066 GHz core clock, a 100 MHz
configuration ring, 16 SRAM macros and about 46,000 instances after
synthesis.

![Placed layout, run place_5](runs/place_5.png)

The specification is in `doc/` (the plan, the interface, the integration
notes and the design review). Runs that decided something are recorded in
`runs/`, with the table in `runs/index.rst`.

## State

The block is **not signed off**. The RTL, the bench, the constraints and the
flow through placement are in place. Clock tree, routing, GDS and the full
sign-off run have not been run yet, so every layout, timing and power check of
`signoff` is still open. The figures below name their run and commit.

| target | limit | measured | run |
|---|---|---|---|
| bench, all twelve runs | pass | pass | signoff `--only lock,design,bench`, cc3aa9e |
| `bench_rate_pct` | at least 95 | 99.71 (segments 99.71 to 102.04) | same |
| latency, window issue to first record | at most 14 cycles | 10 by schedule; the RTL assertion never fired | same |
| port-side latency of a one-beat brick | at most 24 cycles | 19 | same |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | signoff `--only mutants`, cc3aa9e |
| coverage | 90% lines and branches | pass | signoff `--only coverage`, cc3aa9e |
| cells | at most 96,000 | 45,746 after synthesis | `make synth`, cc3aa9e |
| setup at SS after placement | within 5% of 938 ps (-47 ps) | +0.2 ps, TNS 0 | place_5 |
| SLVT share | at most 28% | 13 cells after placement | place_5 |
| start utilization | 52% | 51.9% (54.7% placed) | place_5 |
| static IR drop per rail | 3% | not run | |
| signoff timing, layout, decks | pass | not run | |

## Build and test

The test command, which CI runs through `.ci/run`:

```
make ci
```

It runs the bench with mutants and coverage under `signoff`, synthesis, the
floorplan-to-placement stages, the flow guard (unmatched SDC names,
unconstrained endpoints, illegal macros, unconnected supplies) and its
spoiled-copy failure, the floorplan and scan check and its spoiled-copy
failure, and `signoff run --early` on the placed database. Other targets:

| target | result |
|---|---|
| `make setup` | technology set-up and cell lists from the installed kit, in `build/setup/` |
| `make synth` | ORFS synthesis at SS, `build/synth/rebun_oct.v` (`LANES=4` builds the other lane count apart) |
| `make synth-timing` | longest paths of the netlist at SS with ideal clocks |
| `make floorplan`, `make place` | stage databases in `build/place/` |
| `make bench` | `signoff run --only lock,design,bench` |
| `make place_early` | `signoff run --early` on the placed database |
| `make place_reports` | global-route congestion estimate and the layout picture (30 minutes or more) |

Every stage reruns when the content of its inputs changes. `build/` may be a
link to a cache folder.

## Required tools

- `signoff`, the project's sign-off command. Only its SIGNOFF PASS signs the
  block off.
- OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), OpenROAD, OpenSTA,
  Yosys with `read_slang`, Verilator, KLayout and the Python that has the
  `klayout` module (`PYTHON_EXE`).

## Known gaps

- A stream of empty, dropped or one-key bricks runs at about one brick per
  3.5 cycles, which the rate bound does not allow for. Realistic workloads
  meet the goal.
- The west-edge pin order in `constraints/pin_order.csv` is an interim order
  until it is transcribed from the map unit's frozen ports.
- The global-route congestion estimate of run place_5 overflows on 867 edges
  (680 on M6), because logic spreads west across the macro columns. It must be
  cleared before detailed routing.
- The review cases C1 (a named seven-key brick) and C2 (a planar-brick
  segment in the workload) are not yet in the bench. C2's 96.4% comes from a
  scratch measurement of the whole block.
- Repair drives scan enable through a chain of up to 22 buffers, legal at the
  shift mode's 10 ns; the clock-tree stage should give it a tree.
