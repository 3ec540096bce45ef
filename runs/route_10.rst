route_10
========

route_10 is the release run of 1.4: a clean clone of 5ae9acf with an empty
build folder, ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``. It carries
the RTL and released bench of release 1.3 (frozen at 1eaa1f3, unchanged) and
three changes of flow input, each judged before the run on route_9's files:
the router's V1 and V2 cut spacing (7be513b), and the expected clock
latency, stage margins and RC table refitted from route_9 (5a1da22). The
store's placement was decided at placement and needs no change (5ae9acf).

Judged before the run
---------------------

**Refits (run refit_9).** In a scratch folder that read route_9's netlist,
databases, sign-off SPEF and report, with the files of be05d3d:
``make clock_latency DRIFT_RUN=route_9``, then ``make margins
DRIFT_RUN=route_9 DRIFT_POOL=route_7=FOLDER`` (guard ``worst``, floor kept),
then ``make rc_fit RC_RUN=route_9``, each with ``THREADS=4``. Figures before
and after are in the *Rebun-OCT flow package* (Pre-route RC table, Stage margins).

* Latency file: 5,955 clock pins, all named as at sign-off (route_9 had
  applied route_6's file: 5,381 of 5,888 register and macro pins from it,
  507 at the mean, 51 names missing). The key buffers' late latency moves by
  -47.3, -51.3, -44.2 and -76.3 ps.
* Margins: synthesis 274 -> 279 ps; placement 125, clock tree 33, global
  route 40 ps kept (measured 73, 22, 26 ps).
* RC table: M6 C 0.1445 -> 0.1531 fF/um, M7 0.1816 -> 0.1769, other
  layers within 1.5%, resistance unchanged.

**Router cut spacing (run v1_spacing).** route_9's global route database
detailed-routed again in its own folder with the V1 and V2 cut spacing of
its technology raised in the database before the router starts (the flow
makes the same change in the technology LEF), eight threads, the flow's
router settings.

.. list-table::
   :header-rows: 1

   * - figure
     - route_9 (18 nm)
     - 23 nm
     - 30 nm
   * - markers after passes 0 to 4
     - 20,379, 3,973, 3,419, 163, 11
     - 22,437, 5,535, 4,889, 202, 9
     - 100,506, 59,391, then stopped
   * - passes to 0 markers
     - 8
     - 6
     -
   * - stage time (s)
     - 1,522
     - 1,495
     - 
   * - V1 cuts
     - 179,773
     - 179,771
     -
   * - pins without an access point
     - 0 of 4,031
     - 0 of 4,031
     - 0 of 4,031

A first 23 nm run at three threads, beside the 30 nm run, was stopped after
its first pass (22,437 markers, the same as at eight threads) and run again
at eight threads for the time.

**Store placement and refits at placement (run store_region).** A scratch
checkout of the files of 5a1da22 with the router spacing at 30 nm (the
value was then still under trial; it changes only the grid's rail vias
before routing), ``make groute THREADS=8`` (1,461 s), and a copy of it whose
placement stage held the 130 store registers in an inclusive region in the
central channel (x 65.5 to 90 um, y 10 to 100 um), ``make place``.

.. list-table::
   :header-rows: 1

   * - figure
     - route_9
     - no region
     - region
   * - placement WNS / TNS (ps)
     - -59.7 / -3,703.7
     - -6.0 / -15.0
     - -10.8 / -71.6
   * - SLVT after placement
     - 2.5%
     - 3.2%
     - 4.3%
   * - latency file: pins from it, at the mean
     - 5,381, 507
     - 5,888, 0
     - 5,888, 0
   * - store nets, half-perimeter length (um)
     - 5,801 (275 nets)
     - 5,934 (276 nets)
     - 8,414 (275 nets)
   * - clock tree WNS (ps), hold
     - +9.1, +14.7
     - +5.0, +14.7
     -
   * - global route WNS (ps), hold SS / FF
     - +11.5, +28.2 / +6.1
     - +17.8, +23.3 / +7.1
     -
   * - global route overflow, routing use
     - 0, 24.94%
     - 0, 24.97%
     -

The region makes placement worse and the store's nets longer, so the store
has no region (*Small-brick store and key ring*, Placement of the store). With
overflow 0 and setup met at the tree stage and at global route, the refits
went into the release run.

Judged before detailed routing
------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - route_9
     - route_10
   * - latency file: register and macro pins from it, at the mean
     - 5,381, 507 (51 names missing)
     - 5,888, 0 (none missing)
   * - placement WNS / TNS (ps), SLVT
     - -59.7 / -3,703.7, 2.5%
     - -6.0 / -15.0, 3.2%
   * - key buffer clocks advanced at the tree stage (ps)
     - 67, 65, 63, 89
     - 26.5, 24.2, 44.0, 64.6
   * - clock tree WNS (ps), hold
     - +9.1, +14.7
     - +5.0, +14.7
   * - global route WNS (ps), hold SS / FF
     - +11.5, +28.2 / +6.1
     - +17.0, +23.0 / +6.9
   * - global route overflow, routing use
     - 0, 24.94%
     - 0, 24.98%
   * - placement, clock tree, global route (s)
     - 597, 290, 180
     - 628, 320, 204

Placement now reads within a few picoseconds of the later stages, since the
latency file holds every pin and the key buffers' advanced clocks. With
overflow 0 and setup met at the tree stage and at global route, the run
went on.

Stages after global route
-------------------------

* Detailed route: 0 router markers after 7 passes (24,225, 6,217, 5,424,
  217, 26, 1, 0), 1,594 s at eight threads (route_9 1,522 s), 181,045 V1
  cuts, no pin without an access point (4,108 pins of 526 patterns).
* ECO: 5 cells changed, 10 nets routed, 92 released, no clock balance
  buffer, 0 markers, 374 s.
* Final database: setup +20.6 ps at SS, hold +20.1 ps at SS and +5.3 ps at
  FF (the flow's report, extracted), 112 s.

Sign-off
--------

``signoff run`` inside ``make signoff`` (the recorded run; ``runs/signoff.csv``
is its record): **SIGNOFF PASS**, 27 checks passing; not applicable: lock
(the clone has no lock beside it; ``signoff lock`` passes in the project),
frozen, antenna, rebuilt, levels, faults, record. No row of
``signoff/pending`` names a ``signoff`` item.

``signoff run signoff/rebun_oct.toml --release -j 4`` on the same database,
with its own ``--out``: **SIGNOFF PASS**, 28 checks passing, record 66 of 66
items (the figures equal ``runs/signoff.csv``); not applicable: lock (as
above), frozen, antenna, rebuilt, levels, faults.

.. list-table::
   :header-rows: 1

   * - figure
     - route_9
     - route_10
   * - setup at SS, func (shift) (ps)
     - +8.4 (+639.6)
     - +20.6 (+640.6)
   * - hold at SS, TT, FF (ps)
     - +28.8, +17.0, +5.1
     - +20.1, +11.8, +5.3
   * - clock slew (ps), port skew (ps), sign-off skew (ps)
     - 35.3, 16.8, 39.5
     - 42.9, 13.5, 40.9
   * - clock arrival core_clk SS / TT / FF (ps)
     - 308.9 / 233.6 / 191.7
     - 319.7 / 240.7 / 196.8
   * - clock arrival ring_clk SS / TT / FF (ps)
     - 68.2 / 51.0 / 41.5
     - 69.3 / 52.1 / 42.7
   * - static IR drop VDD / VSS
     - 0.60% / 0.57%
     - 0.60% / 0.58%
   * - power (mW): all, macros, clock, leakage
     - 69.5, 57.4, 5.1, 2.7
     - 70.1, 57.4, 5.7, 2.7
   * - placed standard cells, cell area (um²)
     - 53,164, 7,063.1
     - 53,816, 7,126.1
   * - wire length (um), vias
     - 437,727, 648,072
     - 438,747, 656,443
   * - router markers, DRC markers beyond a stock block (default draw)
     - 0, 1 (V1.S.2)
     - 0, 0
   * - DRC markers of rules that stock blocks break too (not judged)
     - 24,128
     - 24,484
   * - bench simulation (s), bench_rate_pct, latency (cycles)
     - 33.3, 99.60, 19
     - 34.5, 99.60, 19
   * - mutants all / control, coverage lines / branches
     - 26 of 30, 18 of 20 (+1 equivalent); 99.37% / 98.57%
     - same
   * - die (um²)
     - 23,705.3 (goal listed)
     - 23,705.3 (goal 23,698 to 23,712, met)

The layout picture is ``route_10.png``, and the static drop maps (each
scaled to its own worst drop) ``route_10_ir_vdd.png`` and
``route_10_ir_vss.png``.

Own checks
----------

``make signoff`` ran every own check after ``signoff`` (6,285 s in all at
``THREADS=8``): scan_sim (16 chains, 5,946 flops shifted, 0 mismatches),
xcheck and xcheck_final (both resets together and ring first, with the
queue), check_targets (SLVT 3.59% of 53,816 cells, start utilization 51.91%),
check_clock (SS mean insertion 328.6 ps, worst 347.8 ps, skew 39.4 ps; FF
skew 28.5 ps; 28 macro clock pins apart, 275.1 to 352.1 ps at SS),
check_latency (19 cycles, window issue to first record 10), views_check
(the views' slack equals sign-off's within 0.000 ps in both modes and three
corners) and drift_check passed; rc_check failed, and ``make signoff``
reported one step failed.

* rc_check failed twice over: the net estimate (78.9%) and the model, which
  was fitted on route_5's table while the table had been refitted on
  route_9. The model was then fitted again on route_9 (b4c9fd2, which no
  flow stage reads), and ``make rc_check`` was run again on route_10's
  files with it: every layer's R and C within 5% (C: M2 +2.1%, M3 -1.4%,
  M4 -1.2%, M5 +0.6%, M6 +0.3%, M7 -2.2%; R within 0.0%), so the RC table
  passes on the run after the one it was fitted on; the net estimate reads
  79.0% of 6,695 nets within 10% against 90% and stays listed. ``make
  net_classes``: ``route_10_net_classes.txt``.
* drift_check passed with the refitted margins:

.. list-table::
   :header-rows: 1

   * - stage
     - margin (ps)
     - 95th percentile, route_10 (ps)
     - inside, route_10
     - inside, route_9
   * - synthesis
     - 279
     - 224.5
     - 99.6%
     - 91.4% (274 ps)
   * - placement
     - 125
     - 94.5
     - 99.0%
     - 99.9%
   * - clock tree
     - 33
     - 21.8
     - 99.9%
     - 100.0%
   * - global route
     - 40
     - 23.8
     - 100.0%
     - 100.0%

DRC windows
-----------

``signoff`` runs the kit's DRC deck on 50 of the die's 247 windows a draw.
Beyond the default draw of the sign-off above, ``signoff run
signoff/rebun_oct.toml --only drc --seed N -j 3`` ran in the background on
route_10's GDS, each with its own ``--out``, three at a time, for N = 2 to 22
and 101 to 110 (31 draws, 480 to 654 s each). Every draw passed: 0 markers
beyond a stock block, between 23,696 and 24,484 markers in the rules that
stock blocks break too, which are not judged. ``make drc_windows`` over the
32 draws: 174 of 247 windows checked; the new windows per draw fall from
50, 33, 21, 10, 7, 6, 6, 5 to between 0 and 4 from the ninth draw on (``route_10_drc_windows.txt``,
with the map and the list of windows never checked). The stopping rule of
three draws in a row with no new window was not reached (two in a row, seeds
107 and 108); the session's time ended the draws. The 73 windows never
checked lie mostly in the die's edge columns: 15 in column 12, 14 each in
columns 1 and 5, 10 in column 0, 8 in column 4, and 12 in the others.
