route_14
========

route_14 is the release run of 1.10. It lays release 1.9's RTL out again
with a repair stage whose wires follow the global route stage's guides, and
it is judged by a net estimate with two more terms. It ran in a clean clone
of 81dc1af with an empty build folder, ``make signoff THREADS=8
SIGNOFF_FLAGS=--record``. That launch was stopped by hand as the detailed
route stage began, once the scratch run below had cured the repair stage's
stop; the clone was moved to 05fadd9, whose only flow change is in the
repair stage, and ``make signoff`` went on from the detailed route stage
with the databases of 81dc1af through global route. The synthesis netlist
(apart from its source-path attributes), the global route database and the
detailed route database came out byte for byte route_13's.

The drop of route_13
--------------------

On route_13 the net estimate read 76.1% of the nets over 20 um within 10%,
against 78.5% on route_12. ``make rc_check`` with ``RC_ROUTED_DB`` set to
route_13's detailed route database (before the repair stage) reads 78.5%,
route_12's figure. The guides of each net (layer and box) compared between
databases:

.. list-table::
   :header-rows: 1

   * - databases compared
     - nets with the same guides
     - nets with other guides
   * - route_13, global route and detailed route
     - 53,450
     - 0
   * - route_13, global route and second repair round
     - 43,098
     - 10,352 (and 81 new nets)
   * - route_12, global route and repair
     - 54,131
     - 1 (and 1 new net)

The repair stage's incremental route had stopped on route_13 (DRT-1231), and
its fallback, ``flow/stages/eco_route.tcl``, removed every wire and guide,
ran a new global route and routed every net again. The estimate is made from
the global route stage's guides, so one net in five was judged against wires
that followed other guides. 81dc1af keeps every guide in the fallback and
only removes the wires, so that the full route follows the guides that were
estimated (the repaired nets take the repair's incremental global route).

The stop
--------

A scratch copy of the repair stage on route_13's detailed route database,
stopped before its route, showed the stopping pin's place: the scan enable
pin of ``u_outq.rec_data[33]``, on a 50-pin scan enable net that crossed new
hold buffers and so went to the router with its old wire, while every other
net of that flop was shielded; 15 of the 57 changed cells lay within 3 um of
it. A second scratch copy that removes the wires of the 180 crossing nets
before the route, leaving their guides, routed incrementally with 0 markers
in 316 s. 05fadd9 makes that the stage. The fallback stays for a route that
still stops or leaves markers.

route_14a: the fallback on route_13
-----------------------------------

A clone of 81dc1af with a copy of route_13's build folder, ``make route
THREADS=8`` (stages before the repair unchanged, so not run again): the
incremental route stopped as on route_13, and the fallback routed every net
again from the kept guides in 1,656 s with 0 markers. The second round then
changed 4 cells (3 clock skew buffers); FF hold read +5.9 ps before it. On
its final database ``make rc_check`` reads 80.9% of 6,843 nets within 10%
with the model in force (78.9% with route_9's), but C on M2 reads +5.2%
against the table, past the 5% of the layer check. So the fallback, should
it run, gives a database whose M2 fails the layer check with route_9's
table; this is listed in the README.

Net estimate model
------------------

Release 1.9's model (occupancy, fitted on route_9) reads 78.5% on route_12
and on route_13's detailed route. Refitted with the same terms, it gained
nothing; other terms gained, judged out of sample (fitted on one run, judged
on the other). Scratch fits (``scripts/fit_rc.py model`` and a scratch
script with the same least squares), nets over 20 um within 10%:

.. list-table::
   :header-rows: 1

   * - terms
     - fitted on route_12, judged on route_13's detailed route
     - fitted on route_13's detailed route, judged on route_12
   * - occupancy
     - 78.6%
     - 78.5%
   * - occupancy and vias
     - 79.2%
     - 79.3%
   * - occupancy and parallel runs
     - 78.7%
     - 78.5%
   * - occupancy, adjacent for each layer
     - 80.2%
     - 80.1%
   * - occupancy, adjacent for each layer, vias
     - 80.7%
     - 80.7%
   * - the same with occupancy squared and over-macro share for each layer
     - 81.0%
     - 81.0%

The model in force takes occupancy, adjacent for each layer and vias (25
coefficients), fitted on route_12 (``make rc_model RC_RUN=route_12``:
80.7% in-sample, 79.8% and 80.4% on held-out halves). The last row's two
further terms add 0.3 points for 12 more coefficients and were not taken.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - time
   * - synthesis to global route (81dc1af)
     - as route_13, byte for byte at global route
     -
   * - detailed route
     - 0 markers, byte for byte route_13's
     - 1,583 s
   * - repair (05fadd9)
     - 57 cells changed (11 clock skew buffers), 114 nets of changed cells
       and 180 crossing nets routed again incrementally, 174 of them on
       other wires, 0 markers; FF hold +7.0 ps before, +5.4 ps after
     - 319 s
   * - repair, second round
     - 9 cells changed (7 clock skew buffers), 64 nets routed again, 0
       markers; FF hold +5.3 ps before, +6.9 ps after
     - 222 s
   * - finish
     - SS setup +29.1 ps, FF hold +6.7 ps
     - 78 s

Sign-off
--------

``signoff run --record`` inside ``make signoff`` on 05fadd9, run from a
clone beside the lock: **SIGNOFF PASS**, 28 checks passing (lock among
them), none pending. Mutants: 26 of 30 of all (86.7%) and 16 of 20 of
control (80%, one more proved equivalent), the same survivors as route_13
(2, 10, 25, 28; 93, 95, 104, 105). One further DRC draw (``signoff run --only drc --seed 2
-j 3``, own ``--out``) found no marker beyond a stock block (24,575 markers
in the 14 rules that stock blocks break too). ``signoff run --release -j 4``
with its own ``--out``: **SIGNOFF PASS**, 29 checks passing, the record
among them (66 of 66 figures). ``runs/signoff.csv`` is renewed from the
``--record`` run, and ``runs/route_14.png`` is ``flow/stages/picture.tcl``
on the final database.

.. list-table::
   :header-rows: 1

   * - figure
     - route_13
     - route_14
   * - cells after synthesis, start utilization
     - 5,742.1 um², 51.79%
     - 5,742.1 um², 51.79%
   * - setup at SS (func, shift)
     - +29.9, +697.9 ps
     - +29.1, +682.4 ps
   * - hold at SS, TT, FF
     - +25.2, +15.9, +5.0 ps
     - +25.1, +15.8, +6.7 ps
   * - clock skew (own check, SS and FF), port skew at SS
     - 54.3 and 32.5, 30.2 ps
     - 53.9 and 32.1, 30.1 ps
   * - clock slew at TT
     - 29.7 ps
     - 28.5 ps
   * - placed standard cells
     - 52,956
     - 52,941
   * - static drop, VDD and VSS
     - 0.60%, 0.57%
     - 0.60%, 0.57%
   * - router markers, DRC beyond a stock block (default draw)
     - 0, 0
     - 0, 0
   * - power (workload)
     - 69.4 mW
     - 69.3 mW
   * - mutants, all and control
     - 26 of 30, 16 of 20
     - 26 of 30, 16 of 20
   * - coverage, lines and branches
     - 99.37%, 98.57%
     - 99.37%, 98.57%
   * - bench rate, port latency, simulation time
     - 99.60, 19 cycles, 29.6 s
     - 99.60, 19 cycles, 30.2 s

Own checks
----------

``make signoff`` ran every own check after ``signoff``; all pass but
rc_check's net estimate, which fails and stays listed:

* scan_sim: 16 chains, 5,939 flops, 0 mismatches in shift.
* xcheck and xcheck_final: pass, both resets together and ring first, with
  the queue case.
* check_targets: SLVT 3.50% of 52,941 cells; start utilization 51.79%
  against 51.5 to 52.0%, pass.
* check_clock: SS mean insertion 297.1 ps, worst 331.9 ps, skew 53.9 ps; FF
  worst 204.4 ps, skew 32.1 ps; the 28 macro clock pins 202.6 to 327.3 ps at
  SS, not judged.
* check_latency: port latency 19 cycles against 24; window issue to first
  record at most 10 cycles over the twelve runs.
* views_check: read-back slack within 0.001 ps of sign-off in both modes and
  three corners; 1,566 port arcs of the model within 0.5 ps (setup, hold)
  and 20 ps (clock to output).
* rc_check: every layer's R and C within 5% (below); the net estimate reads
  80.7% of 6,843 nets within 10% against 90% and fails, listed
  (``net_capacitance_estimate``).
* drift_check: synthesis 98.8%, placement 99.9%, clock tree 99.6%, global
  route 100.0% inside the margins.

``make signoff`` took 4,388 s from the detailed route stage on.

Net estimate
------------

.. list-table::
   :header-rows: 1

   * - database judged
     - model of release 1.9 (occupancy, route_9)
     - model in force (route_12)
   * - route_12, final
     - 78.5%
     - in-sample
   * - route_13, detailed route
     - 78.5%
     - 80.7%
   * - route_13, final (handed off at 1.9)
     - 76.1%
     - 78.2%
   * - route_14a, final (fallback)
     - 78.9%
     - 80.9%
   * - route_14, final
     - 78.5%
     - 80.7% of 6,843 nets

On route_14's final database the layer check reads C within 4.5% on every
layer (M2 +4.5%, M3 +0.8%, M4 -1.8%, M5 +1.3%, M6 -2.4%, M7 -2.6%; R within
0.0%), with the table fitted on route_9. The misses by layer with most
routed length (``make net_classes``, ``runs/route_14_net_classes.txt``):

.. list-table::
   :header-rows: 1

   * - layer
     - nets
     - misses
     - share missed
   * - M2
     - 135
     - 15
     - 11.1%
   * - M3
     - 2,628
     - 172
     - 6.5%
   * - M4
     - 992
     - 97
     - 9.8%
   * - M5
     - 1,920
     - 538
     - 28.0%
   * - M6
     - 644
     - 273
     - 42.4%
   * - M7
     - 524
     - 226
     - 43.1%

Not run on route_14: DRC draws beyond the default one and seed 2, and a
table refit (it would change the input of every stage from placement on).
