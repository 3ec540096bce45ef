Runs
====

One row for each run that decided something. Slacks are at the SS corner
(WC Liberty) with the ``func`` constraints. Before the clock tree they use
ideal clocks and placement parasitics, so hold figures there only show the
pin registers. Overflow is the global-route estimate, where it was run.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
     - record
   * - synth_1
     - 0507f12
     - synthesis, both lane counts
     - not timed
     -
     -
     -
     -
     - 40,254 instances (LANES 8)
     - synth_lanes
   * - synth_2
     - eeb5ae2
     - synthesis, both lane counts
     - +88.7 (no wires)
     - 0
     - -20.3 (no wires)
     -
     -
     - 45,600 instances (LANES 8)
     - synth_lanes
   * - place_1
     - 1c3a227 (RTL before the output skid stage)
     - placement
     - -1.9
     - -7.0
     - +3.0
     - 6,025 (M6 4,944)
     - not run
     - die 125.064 x 187.596 um
     - place
   * - place_2
     - eeb5ae2
     - placement
     - -1.1
     - -1.8
     - +1.3
     - not run
     - not run
     - die 125.712 x 188.568 um, 50,676 instances
     - place
   * - place_4
     - 451420f
     - placement
     - +0.2
     - 0
     - -1.9
     - not run
     - not run
     - die 125.928 x 188.892 um
     - place
   * - place_5
     - e2fae4a
     - placement, all CI checks, congestion estimate
     - +0.2
     - 0
     - -1.9
     - 867 (M6 680)
     - not run
     - die 125.928 x 188.892 um, 50,254 instances, placed utilization 54.7%
     - place
   * - place_C
     - 4ccf16e with density 0.75, no padding
     - placement
     - +20.2
     - 0
     - -2.1
     - not run (1,648 nets over the western bank column)
     - not run
     - 54% utilization
     - place
   * - place_F
     - e1579dd (record registers held)
     - placement
     - +0.4
     - 0
     - +1.2
     - not run (417 nets over the western bank column)
     - not run
     - 54% utilization
     - place
   * - route_1
     - 7c960bf, detailed route stopped after iteration 2
     - sign-off
     - +40.1 at global route
     - 0 at global route
     - +6.7 at global route (BC)
     - 0
     - see route
     - 12,941 um² of cells at global route, 56% utilization
     - route
   * - trial_G
     - 7c960bf netlist, record registers along the column, crossbar padding
     - three detailed-route iterations
     - +39.9 at global route
     - 0
     - +6.2 at global route (BC)
     - 0
     - 40,168 router markers after iteration 0, stopped
     - 21.4 pins per um² over the crossbar
     - closure
   * - trial_H
     - trial_G with density 0.68
     - three detailed-route iterations
     - +40.2 at global route
     - 0
     - +6.1 at global route (BC)
     - 0
     - 18,836 router markers after iteration 2
     - 19.5 pins per um² over the crossbar
     - closure
   * - trial_R
     - trial_H with global-route derating over the crossbar
     - global route, stopped
     - not reached
     -
     -
     - not cleared after 26 rip-up iterations
     -
     -
     - closure
   * - trial_X
     - 50edafe flow, restructured crossbar on the earlier hand-off RTL
     - detailed route
     - +40.3 at global route
     - 0
     - +6.5 at global route (BC)
     - 0
     - 0 router markers after iteration 8 (14,419 after iteration 0)
     - 37,861 instances at synthesis, start utilization 47.8%
     - closure
   * - route_2
     - 974fd6b (stages as of a252582)
     - sign-off
     - +26.7
     - 0
     - +0.06 (FF)
     - 0
     - 0 router markers, 2 deck markers (M5.AUX.3)
     - 38,265 instances at synthesis, start utilization 48.1%
     - route_2
   * - cts_trials
     - 8505657 (clock tree stage only, route_2's placed database)
     - clock tree
     - +16.9 (t10)
     - 0
     - +14.9
     -
     -
     - hold repair +1.3% area, as in route_2
     - clock_tree
   * - route_3
     - abf0996 (clock tree onward; synthesis to scan at 6eaa27e)
     - sign-off, netlist unreadable
     - +20.4
     - 0
     - +1.9 (FF)
     - 0
     - 0 router markers, 0 deck markers
     - 38,265 instances at synthesis
     - route_3
   * - route_3b
     - d31474a (clock tree onward; sign-off at f07e60e)
     - sign-off, SIGNOFF OPEN (goal)
     - +20.4
     - 0
     - +2.4 (FF)
     - 0
     - 0 router markers, 0 deck markers
     - 38,265 instances at synthesis, start utilization 48.1%
     - route_3b
   * - slot_sharing
     - 4a57579 (testbench of c4e480c)
     - bench, mutants, coverage
     - not timed
     -
     -
     -
     -
     - ``rate_pct`` 59.69 before, 78.69 after
     - slot_sharing
   * - floorplan_52a
     - route_3b netlist, die sized for 5,150 um²
     - four detailed-route iterations
     - +40.0 at global route
     - 0
     - +6.0 at global route (BC)
     - 0
     - 85 router markers after iteration 3, 13 in the crossbar window
     - die 122.472 x 183.708 um
     - floorplan_52
   * - route_4
     - 7c8c4c0, clean checkout, ``make signoff``
     - sign-off, SIGNOFF OPEN (goal)
     - +32.0
     - 0
     - +5.8 (FF)
     - 0
     - 0 router markers, 0 deck markers
     - 37,130 instances at synthesis, start utilization 51.91%
     - route_4
   * - route_4b
     - route_4's detailed route, ECO stage of 340abc3 onward
     - sign-off, SIGNOFF FAIL (hold -2.0 ps at FF)
     - +32.0
     - 0
     - -2.0 (FF)
     - 0
     - 0 router markers, 0 deck markers
     - 27 clock delay buffers, skew 52.8 ps
     - route_4
   * - route_4c
     - route_4's detailed route, ECO stage of 3f8444d onward
     - sign-off, SIGNOFF OPEN (goal)
     - +32.0
     - 0
     - +1.7 (FF)
     - 0
     - 0 router markers, 0 deck markers
     - 43,183 placed cells, skew 52.8 ps
     - route_4
   * - brick_pipeline
     - 0baf724 model, RTL at 5ccde9e
     - cycle model of the brick pipeline, bench at both lane counts
     - not timed
     -
     -
     -
     -
     - rate_pct 76.34 (8 lanes) and 75.68 (4), slots_w2_dilating; model within 0.5
     - brick_pipeline
   * - route_5
     - f15ec9e, clean checkout, ``make signoff``
     - sign-off, SIGNOFF FAIL (routing, drc; goal open)
     - +23.5
     - 0
     - +5.3 (FF)
     - 0
     - 15 router markers, 4 deck markers after the ECO
     - 42,195 instances at synthesis, start utilization 51.85%
     - route_5
   * - route_5b
     - route_5's detailed route, ECO stage of 25235af onward
     - sign-off, SIGNOFF FAIL (routing; goal open)
     - +23.5
     - 0
     - +5.3 (FF)
     - 0
     - 2 router markers, 0 deck markers
     - die 123.984 x 185.976 um, skew 52.5 ps
     - route_5
   * - eco_patches
     - route_5's detailed route, ECO stage of 2367273 (shields with patches)
     - ECO, finishing, ``signoff run --only routing,drc,timing``
     - +23.4
     - 0
     - +5.3 (FF)
     - 0
     - 0 router markers, 0 deck markers
     - 129 nets released (route_5b 3,712); incremental path also clean, 136 untouched nets moved
     - eco_incremental
   * - route_6
     - 358133e, clean checkout, ``make signoff`` (synthesis to global route judged first in a clean clone of ed4932f)
     - sign-off, SIGNOFF OPEN (goal)
     - +19.8
     - 0
     - +5.2 (FF)
     - 0
     - 0 router markers, 0 deck markers (default draw and seeds 2 to 4)
     - 49,799 placed cells, skew 55.2 ps, RC table within 1.0%
     - route_6
   * - model_4
     - 06ace3f, ``model/brick_pipeline.py`` only
     - cycle model, fourth throughput attempt
     -
     -
     -
     -
     -
     - store and key ring: every segment at 99.43 or more at eight lanes (model); RTL not built
     - brick_pipeline
   * - hold_pins
     - route_6's placed database, clock tree stage of 0c47b4b, then global route
     - global route (scratch)
     - +31.2
     - 0
     - +14.5 (tree stage)
     - 0
     -
     - 1,663 delay cells on 1,629 pins, tree stage +18.0 ps (route_6 +3.1)
     - route_7
   * - route_7
     - 8459679, clean checkout, ``make groute`` judged, then ``make signoff`` in the same clone
     - sign-off, SIGNOFF OPEN (goal)
     - +27.5
     - 0
     - +5.4 (FF)
     - 0
     - 0 router markers, 0 deck markers (default draw and seeds 2 to 35, 181 of 247 windows)
     - 50,368 placed cells, skew 46.9 ps, drift inside every margin
     - route_7
   * - merge_trial
     - store and ring RTL before the freeze, scratch, locked and new outline
     - placement (scratch)
     - -45.9, -35.2, then +5.8 after the sequencer enable change
     - -1,245.8, -667.0, 0
     -
     -
     -
     - 44,718 instances; new outline 125.712 x 188.568 um
     - store_ring
   * - route_8
     - bdbfd49, clean checkout, ``make groute``, stopped at global route
     - global route
     - -42.7
     - -1,986.4
     - +6.0 (FF)
     - 0
     -
     - 44,460 instances; every miss a key buffer read path into the builder
     - route_8
   * - macro_skew
     - route_8's stitched database, clock tree stage of 249ab81, then global route
     - global route (scratch)
     - +9.1 (tree stage)
     - 0
     - +14.7 (tree stage)
     - 0
     -
     - key buffer clocks advanced 63 to 89 ps; first variant +2.3 ps at global route
     - route_8
   * - route_9
     - 249ab81, clean checkout, ``make signoff``
     - sign-off, SIGNOFF FAIL (drc, goals; both listed since 8af651a)
     - +8.4
     - 0
     - +5.1 (FF)
     - 0
     - 0 router markers, 1 deck marker (V1.S.2) in the default draw
     - 53,164 placed cells, 44,444 instances, die 23,705.3 um², rate 99.60
     - route_9
   * - refit_9
     - be05d3d, route_9's files
     - refits only
     - 
     - 
     - 
     - 
     - 
     - latency file 5,955 pins all named; margins 279 / 125 / 33 / 40 ps; M6 C +5.9%
     - route_10
   * - v1_spacing
     - route_9's global route database, V1 and V2 cut spacing 23 and 30 nm
     - detailed route (scratch)
     -
     -
     -
     -
     - 23 nm: 0 router markers after 6 passes, 1,495 s; 30 nm: 59,391 after 2, stopped
     - 179,771 V1 cuts (route_9 179,773)
     - route_10
   * - store_region
     - 5a1da22 with 30 nm cut spacing; region variant of the placement stage
     - global route (no region), placement (region)
     - -6.0 placed, +17.8 global route; region -10.8 placed
     - -15.0; region -71.6
     - +23.3 / +7.1 (global route)
     - 0
     -
     - store nets 5,934 um; region 8,414 um
     - route_10
   * - route_10
     - 5ae9acf, clean checkout, ``make signoff``
     - sign-off, SIGNOFF PASS
     - +20.6
     - 0
     - +5.3 (FF)
     - 0
     - 0 router markers, 0 deck markers in the default draw
     - 53,816 placed cells, 44,444 instances, die 23,705.3 um², rate 99.60
     - route_10
   * - eco_trial
     - a6a0cbb's ECO stage on a scratch copy of route_10's final database
     - functional ECO, finishing stage, sign-off frozen, equiv, rtl
     - +20.6 (key_ready D +54.4)
     - 0
     - +5.3 (FF; key_ready D +26.0)
     -
     - 0 router markers
     - 14 cells added, 0 moved, 32 nets routed
     - route_11
   * - route_11
     - fa9a6af, clean checkout, ``make signoff`` (base and ECO)
     - sign-off, SIGNOFF PASS on rebun_oct and rebun_oct_eco1
     - +20.6
     - 0
     - +5.3 (FF)
     - 0
     - 0 router markers, 0 deck markers in the default draw
     - base equal to route_10; ECO 53,830 placed cells, 14 added, 0 moved
     - route_11
   * - neighbours_11
     - 33ea71e on route_11 (fa9a6af)
     - no stage; route_11's base database measured
     -
     -
     -
     -
     -
     - net check 79.0%; bound of a spacing rule on M5 to M7 90.6% in-sample, 86.1% out of sample
     - neighbours_11
   * - release_16
     - 577ca05 (CI), 28271df and 1cf8e69 (other tests)
     - tests only; hand-off unchanged from route_11
     -
     -
     -
     -
     -
     - CI 22 steps passing in 1,117 s; mutants 26/30, 18/20 and 17/20; every survivor but 104/105 killed
     - release_16
   * - g1200_t1
     - a22ff1c (grade's build, base's stages at 833 ps)
     - placement
     - -122.8
     - -15,216.3
     - -64.2 (ideal)
     - not run
     -
     - 44,523 instances; SLVT 3.5%
     - g1200_trials
   * - g1200_t2
     - 4958948 (SLVT swap and planned advance), clock tree 1ec61be
     - clock tree
     - -33.5 placed, -59.8 at the tree
     - -1,229.6 placed, -3,485.2 at the tree
     - +14.2 (FF)
     - 0
     -
     - SLVT 19.9% placed
     - g1200_trials
   * - g1200_t3
     - 8e122d8 (capture delay at the tree)
     - clock tree; gate not met, not routed
     - -46.8 at the tree
     - -1,399.2 at the tree
     - +14.2 (FF)
     - 0 (placement)
     -
     - 94 clock pins delayed
     - g1200_trials
   * - release_17
     - 571fa64 (CI on a clean clone), base clock tree on the same clone
     - CI; base placed and clock tree databases equal route_11's
     -
     -
     -
     -
     -
     - CI 27 steps passing in 1,522 s
     - g1200_trials
   * - route_12a
     - 946f555, clean checkout, ``make signoff``
     - clock tree; stopped on FLW-0090 (delay buffer before a key buffer's clock gate)
     - +42.9 (placed)
     - 0
     - -64.6 (placed, ideal clocks)
     -
     -
     - start utilization 52.02%; 4,501 pins on 512 leaf nets balanced
     - route_12
   * - route_12
     - the same clone on 59f8c92, from the clock tree stage
     - sign-off, SIGNOFF OPEN (mutants listed)
     - +35.9
     - 0
     - +5.0 (FF)
     - 0
     - 0 router markers, 0 deck markers in the default draw
     - 53,595 placed cells, 44,575 after synthesis
     - route_12
   * - route_13a
     - 82ed927, clean checkout, ``make signoff``
     - clock tree; crashed in repair_design after 7 unloaded delay buffers were removed (signal 11)
     - +28.4 (placed)
     - 0
     - -64.1 (placed, ideal clocks)
     -
     -
     - start utilization 51.79%, 5,742.1 um² of cells
     - route_13
   * - route_13
     - the same clone on 8ee10ee from the clock tree stage, on e4721e8 from the repair stage, on 9178cbf from its second round
     - sign-off, SIGNOFF PASS
     - +29.9
     - 0
     - +5.0 (FF)
     - 0
     - 0 router markers, 0 deck markers in the default draw
     - 52,956 placed cells, 44,429 after synthesis
     - route_13
   * - eco_crossing_13
     - scratch copy of 81dc1af's repair stage on route_13's detailed route, crossing nets' wires removed
     - repair stage, incremental route with 0 markers in 316 s (route_13: stopped, DRT-1231)
     - +29.1 (repair's estimate)
     - 0
     - +5.4 (FF, repair's estimate)
     -
     - 0 router markers
     - 57 cells changed, 294 nets routed again
     - route_14
   * - route_14a
     - clone of 81dc1af with route_13's build folder, ``make route``
     - final database; the fallback routed every net again from the kept guides, 0 markers
     - +30.3 (second round's extraction)
     - 0
     - +5.9 (FF, second round's extraction)
     - 0
     - 0 router markers
     - net estimate 80.9% (78.9% with route_9's model); C on M2 +5.2% against the table
     - route_14
   * - route_14
     - clean checkout of 81dc1af, ``make signoff``; the same clone on 05fadd9 from the detailed route stage
     - sign-off, SIGNOFF PASS
     - +29.1
     - 0
     - +6.7 (FF)
     - 0
     - 0 router markers, 0 deck markers in the default draw and seed 2
     - 52,941 placed cells, 44,429 after synthesis; net estimate 80.7%
     - route_14
