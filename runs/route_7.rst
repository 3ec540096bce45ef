route_7
=======

route_7 is the closure run of release 1.2 on the RTL frozen at 1fbb938 and
the locked outline: a clean clone of 8459679 with an empty build folder,
``make groute THREADS=8`` (901 s, judged below) and then ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record`` in the same clone, which reused those
stages (3,910 s, 4,811 s in all). Beside route_6's inputs it carries
three changes at the causes of the stage drift, and the margins derived with
them:

* placement times its ideal clocks with each register group's early and
  late latency from route_6's routed tree (``flow/setup/clock_latency.tcl``,
  ``make clock_latency``);
* the clock tree stage puts its hold delay on the violating pins first, and
  its hold repair keeps the stage's setup margin (``flow/stages/hold_pins.tcl``);
* the ECO's hold repair keeps 10 ps of setup slack;
* margins 274 / 125 / 33 / 40 ps, the worst of route_5's and route_6's own
  95th percentiles with the latency in (``doc/flow.rst``, Stage margins).

The RTL is unchanged. The brick pipeline model's fourth attempt
(``runs/brick_pipeline.rst``) found a change that reaches the goal, and its
plan (``doc/store_ring.rst``) and review come before any RTL.

Drift by cause on route_6
-------------------------

``scripts/drift_classes.py`` aligns each of route_6's 1,000 worst sign-off
endpoints' worst path at every stage with sign-off's path and splits the
drift into its parts, which add up to it within 0.008 ps
(``runs/route_6_drift_classes.txt``). Endpoints outside route_6's margins
(274 / 105 / 23 / 40 ps), by the largest part:

.. list-table::
   :header-rows: 1

   * - stage, outside
     - clock latency and skew
     - cells added later
     - long nets
     - cell delay change
   * - synthesis, 55
     - 2 (clock gate enables)
     - 53 (32 placement buffers, 20 tree hold cells, 1 global-route hold cell)
     - 0
     - 0
   * - placement, 86
     - 26 (16 at macro clock pins, 8 beside a macro, 2 clock gate enables)
     - 60 (47 tree hold cells, 7 ECO, 6 global route)
     - 0
     - 0
   * - clock tree, 118
     - 25 (macro clock pins)
     - 6 (global-route hold cells)
     - 85 (52 on the core reset fan-out)
     - 2 (input slew)
   * - global route, 15
     - 0
     - 15 (ECO hold cells)
     - 0
     - 0

The hold cells are ``HB4xp67`` of 110 to 180 ps at SS on the builder's bank
write paths and the output queue's FIFO write paths, whose macros ask 50 ps
of hold. Above 50 ps of placement drift, 478 of 666 endpoints are clock
latency (362 at macro clock pins). Re-timed with the expected latency, route_6's
placed database reads a median drift of -0.4 ps (ideal clocks: +62.5 ps),
94.6% inside 105 ps, and the 54 endpoints still outside are all hold cells of
later stages.

The clock tree stage's change was tried first on route_6's placed database
(one stage each, scratch): 1,663 delay cells on 1,629 pins, 21 buffers from
``repair_timing -hold`` after them (route_6: 123), tree stage +18.0 ps setup
and +14.5 ps hold (route_6: +3.1 and +12.9), no delay cell on its ten worst
setup paths, global route +31.2 ps with overflow 0.

Judged before detailed routing
------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - route_6
     - route_7
   * - placement WNS (ps), margin
     - +81.1 (ideal clocks), 105
     - +14.8 (expected latency), 125
   * - SLVT cells after placement, design area (cells and macros)
     - 1,336 (2.9%), 12,514 um²
     - 1,170 (2.5%), 12,553 um²
   * - clock tree WNS / hold (ps), margin
     - +3.1 / +12.9, 23
     - +35.1 / +15.0, 33
   * - hold delay cells of the tree stage
     - 123 buffers from ``repair_timing``
     - 1,486 on 1,435 pins, then 18 buffers
   * - global route WNS / BC hold (ps), margin
     - +29.6 / +6.1, 40
     - +40.7 / +4.3, 40
   * - global route overflow, routing use
     - 0, 25.34%
     - 0, 25.32%
   * - standard cells at global route, design area
     - 12,942 um²
     - 50,366, 12,938 um²
   * - crossbar region: density / worst tile / guide use
     - 68.8% / 96.7% / 41.5%
     - 68.6% / 94.2% / 41.8%

Placement now reads the macro paths as sign-off does: its worst path runs
from key buffer 3's clock pin, launched 362.4 ps late, to the builder's
``waiting_brick`` register, captured at 284.1 ps, so it stopped at +14.8 ps
against 125 ps, with 485 endpoints under the margin. The reading is below
the tree stage's (+35.1 ps), because the latency file carries the on-chip
variation of the whole clock path with no common-path credit. The tree stage
and global route each reached their margins, and no setup path among the
tree stage's ten worst carries a delay cell. With overflow 0 and setup met by
40.7 ps we went on to detailed routing.

.. image:: route_7_density.png

Cell density (left) and global-route guide use (right) at global route, blue
0% to red 100%, macros grey, the builder, crossbar and walker regions
outlined (``make density_map``).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - route_6
     - route_7
   * - synthesis
     - 42,195 instances
     - 42,179 instances (``synth_cells``), same RTL
   * - placement, clock tree, global route, time
     - 519 s, 290 s, 215 s
     - 343 s, 177 s, 119 s
   * - detailed route markers by iteration, time
     - 19,134 / 3,525 / 2,867 / 141 / 5 / 0, 1,736 s
     - 20,158 / 3,476 / 3,137 / 97 / 5 / 5 / 0, 1,330 s
   * - ECO stage
     - 22 cells, 44 nets routed, 182 released, 10 balance buffers, 456 s
     - 2 cells, 3 nets routed, 41 released, no balance buffer, 194 s
   * - ECO estimate before and after repair, setup SS / hold FF (ps)
     - +19.9 / +5.3 after
     - +27.5 / +5.4, unchanged by the repair

The routed tree stayed inside the ECO's 55 ps window, so the ECO added no
balance buffer, and its hold repair changed two cells.

Sign-off
--------

``SIGNOFF OPEN``: 26 checks pass, and the throughput goal is the only open
item (``bench_rate_pct`` 76.34, listed). Routing, DRC (default draw) and LVS
are clean. ``make signoff`` reported 1 of its own steps failed, ``rc_check``
on the net estimate alone.

.. list-table::
   :header-rows: 1

   * - figure
     - route_6
     - route_7
   * - ``signoff`` verdict
     - SIGNOFF OPEN, 26 pass, goal open
     - SIGNOFF OPEN, 26 pass, goal open
   * - router markers / DRC deck markers / LVS shorts and opens
     - 0 / 0 / 0
     - 0 / 0 / 0
   * - setup at SS, func / shift (ps)
     - +19.8 / +624.5
     - +27.5 / +647.2
   * - hold at SS / TT / FF (ps)
     - +19.4 / +12.3 / +5.2
     - +25.9 / +15.5 / +5.4
   * - clock skew at SS / FF, own check (ps)
     - 55.2 / 46.0
     - 46.9 / 31.4
   * - mean / worst insertion at SS, own check (ps)
     - 326.5 / 360.1
     - 323.6 / 350.0
   * - port skew at SS, clock slew at TT (ps)
     - 13.5, 33.1
     - 15.5, 44.2
   * - worst slew, capacitance
     - 254.2 ps, 16.4 fF
     - 251.4 ps, 15.1 fF (limits 320 ps, 23.0 fF)
   * - static IR drop VDD / VSS
     - 0.59% / 0.54%
     - 0.59% / 0.54%
   * - power at SS, bench workload
     - 68.9 mW (57.0 mW in the macros)
     - 68.9 mW (57.0 mW in the macros)
   * - placed standard cells, cell area
     - 49,799, 6,636.2 um²
     - 50,368, 6,630.0 um²
   * - SLVT share (own check)
     - 3.39%
     - 2.48% (1,248 cells)
   * - wire length, vias
     - 431,383 um, 616,272
     - 431,149 um, 620,080
   * - mutants all / control, coverage
     - 29 of 30 / 20 of 20, 100%
     - 29 of 30 / 20 of 20, 100%
   * - bench simulation time (signoff's budget 40 s)
     - 41.9 s
     - 27.1 s

route_7 holds 1,521 hold delay cells (942 ``HB1xp67``, 333 ``HB2xp67``,
118 ``HB3xp67`` and 128 ``HB4xp67``, beside the 262 port buffers of
``HB3xp67_L``), against route_6's 1,413 (1,411 of them ``HB4xp67``), since
each violating pin now takes a cell sized to its own deficit. It has 569 more
placed cells and 6 um² less cell area. Setup gained 7.7 ps, and the worst setup path now runs
from key buffer 0's read data to the builder's ``clear_to`` register, with
no delay cell on it. The bench's twelve runs took 27.1 s of simulation, under
signoff's 40 s; route_6's 41.9 s was taken on a more heavily loaded machine,
with the same bench and RTL.

.. image:: route_7.png

The static drop maps (each scaled to its own worst drop) are
``route_7_ir_vdd.png`` and ``route_7_ir_vss.png``.

Drift
-----

Every stage now keeps 95% of the 1,000 worst endpoints inside its margin
(``make drift_check``):

.. code-block:: text

   stage         min   median     95th      max  measured  judged  inside
                  ps       ps       ps       ps    margin  margin       %
   synth      -363.4    -49.9    198.2    296.0       199     274    99.9
   place       -66.8    -13.4     72.8    170.6        73     125    98.8
   cts         -78.7      5.3     21.3     81.1        22      33    99.8
   groute      -41.3      8.0     25.9     42.0        26      40    99.8

Against route_6 the placement drift's median fell from +62.5 to -13.4 ps and
its 95th percentile from 152.1 to 72.8 ps, and the clock tree stage's 95th
percentile from 32.6 to 21.3 ps. Placement read +14.8 ps at its stage and
sign-off +27.5 ps. Placed area 12,553 um² of cells and macros (route_6:
12,514 um²), with 2.5% SLVT after placement and 2.48% routed (route_6: 2.9%
and 3.39%). Since placement does not reach its margin, the margin of 125 ps
only sets how hard it repairs, and the stage's own reading already lies below
sign-off's.

Net estimate
------------

The net estimate keeps 78.5% of 6,831 nets over 20 um inside 10% (route_6:
80.2%), and the RC table holds within 1.1% on every layer (M7 -1.1% worst).
By class (``make net_classes``, ``route_6_net_classes.txt`` and
``route_7_net_classes.txt``), the misses are spread and do not gather on
the crossbar's long nets:

.. list-table::
   :header-rows: 1

   * - class
     - route_6: share of nets / of misses
     - route_7: share of nets / of misses
   * - compactor (crossbar) nets, by driver
     - 20.6% / 16.4%
     - 21.3% / 16.0%
   * - the crossbar cone itself, missed
     - 4.7% of its 575 nets
     - 7.3% of its 588 nets
   * - nets mostly on M5 to M7
     - 47.0% / 75.9%
     - 46.3% / 72.7%
   * - nets with guides over a macro
     - 30.2% / 51.7%
     - 27.4% / 47.0%

Fixing every compactor miss would lift route_6 only to 83.4%. The misses sit on
the upper layers and over the macro columns in every unit, where detailed
track assignment sets the coupling, so a spacing rule on the crossbar's nets
was not run. The item stays listed.

Release bars
------------

``signoff run --release --out FOLDER -j 6`` on route_7's build folder gave
``SIGNOFF FAIL``: 27 checks pass, and ``goals`` fails on ``bench_rate_pct``
(76.34 against 95), which the release bars do not let stand as open, as on
route_6. The ``record`` check compared 66 figures with ``runs/signoff.csv``
and passed (945 s).

DRC windows
-----------

``signoff`` runs the deck on 50 of the die's 247 windows a draw. On
route_7's final GDS the default draw and ``signoff run --only drc --seed N``
for seeds 2 to 35 each passed with no marker beyond a stock block, and
together they checked 181 windows (``make drc_windows``,
``route_7_drc_windows.txt``). Seeds 31 to 35 added 1, 0, 2, 0 and 1 windows,
so three seeds in a row without a new window were not reached. The other 66 windows were never checked, 63 of them
in columns 0 to 6 and 12 of the 13, which the draws seldom reach.

Not checked
-----------

* A register renamed in a later netlist keeps only the clock's mean latency
  at placement, with a warning from the timer and no stop, because the
  latency file names pins. route_7's netlist matched all 5,494 clock pins of
  route_6's.
* The hold change at the clock tree stage was judged on route_6's placed
  database and then on route_7; no other block has run it.
