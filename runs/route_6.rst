route_6
=======

route_6 is the closure run of the RTL frozen at 1fbb938 on the outline that
the locked limits now carry: ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``
in a clean clone of 358133e with an empty build folder, 6,844 s. Beside
route_5's inputs it carries the RC table and occupancy model fitted on
route_5, the stage margins pooled from route_4c and route_5 with a guard
(274 / 105 / 23 / 40 ps), the ECO stage whose shields carry the router's
patches (``runs/eco_incremental.rst``) and the bench's deferred-clear lists.

Judged before detailed routing
------------------------------

Synthesis to global route ran first as a trial (``make groute THREADS=8`` in a
clean clone of ed4932f, 1,599 s). The commits from ed4932f to 358133e touched
no input of those stages, and route_6 rebuilt them with the same results
(placement +81.1 ps, global route +29.6 ps). Slacks are at SS with scan flops,
clock gates, the 5% OCV and the clock uncertainty. Densities are from ``make
density_map``, 5 um tiles over the region that holds 90% of each unit's named
cells on each axis.

.. list-table::
   :header-rows: 1

   * - figure
     - route_5
     - route_6
   * - placement WNS (ps), margin
     - +76.7, 79
     - +81.1, 105
   * - clock tree WNS / hold (ps), balance buffers
     - +13.0 / +13.6, 323
     - +3.1 / +12.9, 308
   * - global route WNS / BC hold (ps), margin
     - +40.2 / +6.7, 40
     - +29.6 / +6.1, 40
   * - global route overflow, routing use
     - 0, 25.25%
     - 0, 25.34%
   * - SLVT cells after placement
     - 644 (1.4%)
     - 1,336 (2.9%)
   * - design area after global route (cells and macros)
     - 12,929 um²
     - 12,942 um²
   * - builder region: density / worst tile / guide use
     - 51.5% / 73.6% / 41.6%
     - 51.1% / 75.8% / 40.9%
   * - crossbar region: density / worst tile / guide use
     - 68.8% / 96.2% / 41.4%
     - 68.8% / 96.7% / 41.5%

The larger placement margin doubled the SLVT cells and left the area within
13 um². Neither placement (+81.1 ps against 105) nor the clock tree stage
(+3.1 ps against 23) reached its margin. The critical path at both stages
ends at ``u_walker.scan_active`` and starts at a builder register whose
output carries a hold buffer from the clock tree stage (``HB4xp67``, 119 to
145 ps), which setup repair does not remove, so global route stopped at
+29.6 ps against its 40 ps margin. With overflow at 0 and setup met by 29.6 ps
we went on to detailed routing. The crossbar region is as dense as on route_5,
whose detailed route converged, and its worst tile lies on the region's
south edge (picture below).

.. image:: route_6_density.png

Cell density (left) and global-route guide use (right) at global route, blue
0% to red 100%, macros grey, the builder, crossbar and walker regions
outlined.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - route_5
     - route_6
   * - synthesis
     - 42,195 instances, 5,417.0 um²
     - the same netlist
   * - placement, time
     - +76.7 ps, 356 s
     - +81.1 ps, 519 s
   * - detailed route markers by iteration, time
     - 19,802 / 3,708 / 3,238 / 120 / 13 / 3 / 0, 1,313 s
     - 19,134 / 3,525 / 2,867 / 141 / 5 / 0, 1,736 s
   * - ECO stage
     - 7 cells, 12 nets routed, 117 crossing, 0 balance buffers, 440 s
     - 22 cells, 44 nets routed, 138 crossing (182 released), 10 balance
       buffers, 456 s, no full reroute
   * - ECO estimate after repair, setup SS / hold FF (ps)
     - +24.0 / +5.6
     - +19.9 / +5.3

The routed tree spread a little wider than route_5's, so the ECO's leaf
balance delayed 72 clock pins on 10 leaf nets (route_5: none). The ECO
routed its nets with the router's patches in the shields and reported no
marker, and sign-off agrees.

Sign-off
--------

``SIGNOFF OPEN``: 26 checks pass, and the throughput goal is the only open
item (``bench_rate_pct`` 76.34, listed). Routing, DRC (default draw of 50
windows) and LVS are clean. ``make signoff`` reported 2 of its own steps
failed: ``rc_check`` on the net estimate alone and ``drift_check``.

.. list-table::
   :header-rows: 1

   * - figure
     - route_5b
     - route_6
   * - ``signoff`` verdict
     - SIGNOFF FAIL, 25 pass (routing)
     - SIGNOFF OPEN, 26 pass, goal open
   * - router markers / DRC deck markers / LVS shorts
     - 2 / 0 / 0
     - 0 / 0 / 0
   * - setup at SS, func / shift (ps)
     - +23.5 / +647.6
     - +19.8 / +624.5
   * - hold at SS / TT / FF (ps)
     - +18.6 / +13.6 / +5.3
     - +19.4 / +12.3 / +5.2
   * - clock skew at SS / FF, own check (ps)
     - 52.5 / 34.5 (route_5)
     - 55.2 / 46.0
   * - mean / worst insertion at SS, own check (ps)
     - 324.2 / 354.1 (route_5)
     - 326.5 / 360.1
   * - port skew at SS, clock slew at TT (ps)
     - 14.7, 30.9
     - 13.5, 33.1
   * - worst slew, capacitance
     - 252.8 ps
     - 254.2 ps, 16.4 fF (limits 320 ps, 23.0 fF)
   * - static IR drop VDD / VSS
     - 0.60% (worst rail)
     - 0.59% / 0.54%
   * - power at SS, bench workload
     - 68.7 mW
     - 68.9 mW (57.0 mW in the macros)
   * - placed standard cells, cell area
     - 49,661, 6,621.6 um²
     - 49,799, 6,636.2 um²
   * - SLVT share (own check)
     - 1.52%
     - 3.39%
   * - wire length, vias
     - 430,250 um, 615,100
     - 431,383 um, 616,272
   * - mutants all / control, coverage
     - 27 of 30 / 19 of 20, 100%
     - 29 of 30 / 20 of 20, 100%
   * - bench run time (signoff's budget 40 s)
     - 24.2 s
     - 41.9 s

The bench's 12 runs took 41.9 s of simulation on route_6, over the 40 s that
``signoff help function`` asks for, while the machine also ran the views and
the mutant draw. The bench check passed and printed no note about it. The
deferred-clear lists added 0.4% of simulated cycles, so most of the rise
from route_5b's 24.2 s is machine load, but the margin under 40 s is thin.

Release bars
------------

``signoff run --release --out FOLDER -j 6`` on route_6's build folder gave
``SIGNOFF FAIL``: 27 checks pass, and ``goals`` fails on ``bench_rate_pct``
(76.34 against 95), which the release bars do not let stand as open. The
``record`` check compared 66 figures with ``runs/signoff.csv`` and passed.

DRC windows
-----------

``signoff`` runs the deck on 50 of the die's 247 windows of about 10 um a
draw. On route_6's final GDS the sign-off's default draw and ``signoff run
--only drc --seed N`` for seeds 2, 3 and 4 each passed with no marker beyond a
stock block, and together they checked 113 windows (``make drc_windows``,
``route_6_drc_windows.txt``). The other 134 windows were never checked. Most
lie in columns 0 to 2, 4 to 6 and 12 of the 13, which the draws seldom reach.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan chains (``scan_sim``)
     - pass: 16 chains, 360 to 363 flops on the core chains and 76 on the
       ring chain, 5,490 of 5,490 scan flops, 0 mismatches
   * - four-state reset (``xcheck``, ``xcheck_final``)
     - pass, both resets together and ring first
   * - targets (``check_targets``)
     - pass: SLVT 3.39%, start utilization 51.85%, 0 unlisted or don't-use
       cells
   * - clock (``check_clock``)
     - pass: skew 55.2 ps at SS and 46.0 ps at FF, worst insertion 360.1 ps
   * - latency (``check_latency``)
     - pass: 19 cycles port to port, window issue to first record 10 cycles
   * - views read back (``views_check``)
     - pass: sign-off slack within 0.001 ps in every mode and corner, 1,566
       port arcs of the models within 0.5 ps (setup, hold) and 20 ps (clock
       to output) of the block without derates
   * - RC table (``rc_check``)
     - pass on every layer, within 1.0% (below)
   * - net estimate (``rc_check``)
     - fail: 80.2% of 6,938 nets over 20 um within 10% (listed)
   * - slack drift (``drift_check``)
     - fail: synthesis 94.5%, placement 91.4%, clock tree 88.2%, global route
       98.5% (listed)

The RC table fitted on route_5 meets route_6's extraction within 1.0% on
every layer:

.. list-table::
   :header-rows: 1

   * - layer
     - C table (fF/um)
     - C extracted, route_6
     - deviation
   * - M2
     - 0.1577
     - 0.1573
     - +0.2%
   * - M3
     - 0.1401
     - 0.1407
     - -0.4%
   * - M4
     - 0.1759
     - 0.1750
     - +0.5%
   * - M5
     - 0.1449
     - 0.1455
     - -0.4%
   * - M6
     - 0.1445
     - 0.1461
     - -1.0%
   * - M7
     - 0.1816
     - 0.1809
     - +0.4%

R is within 0.0% on every layer. The net estimate, with the model fitted on
route_5 in force, keeps 80.2% of the nets inside 10% (route_5: 79.0%).

Drift
-----

The margins pooled from route_4c and route_5 did not hold on route_6:

.. code-block:: text

   stage         min   median     95th      max  measured  judged  inside
                  ps       ps       ps       ps    margin  margin       %
   synth      -335.4     25.0    277.4    422.8       278     274    94.5
   place       -44.1     62.5    152.1    302.5       153     105    91.4
   cts        -120.8      1.0     32.6    123.8        33      23    88.2
   groute      -39.4      5.3     26.2    142.4        27      40    98.5

Placement repaired to 105 ps and read +81.1 ps at its stage, against +76.7 ps
at 79 ps on route_5, while sign-off read +19.8 ps against +23.5. The median
placement drift rose from 38.6 to 62.5 ps and the 95th percentile from 79.2
to 152.1 ps, so the extra repair at placement did not carry to sign-off:
the margin's growth came back as drift. The clock tree stage, whose hold
repair put a delay cell of 119 ps on its worst setup path, reached +3.1 ps
against its 23 ps margin, and its drift rose from 18.9 to 32.6 ps. This is
the pattern that the flow package describes under Convergence. It was not
fixed by margins measured on the last runs, and a fix at its cause (a
placement that times with each register's expected clock latency, and hold
repair at the clock tree stage that keeps setup margin) was not tried. The
miss is listed in ``signoff/pending``.

.. image:: route_6.png

The static drop maps (each scaled to its own worst drop) are
``route_6_ir_vdd.png`` and ``route_6_ir_vss.png``.
