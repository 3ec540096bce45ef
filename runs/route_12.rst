route_12
========

route_12 is the release run of 1.8, the first layout made from the patched
copy of the RTL: the released RTL with the ``key_ready`` patch of design review
row Z4 and with the mended configuration and status crossing. It ran in a
clean clone of 946f555 with an empty build folder, ``make signoff THREADS=8
SIGNOFF_FLAGS=--record``. The clock tree stage stopped (below), the clone was
moved to 59f8c92, whose only flow change is that stage's script, and ``make
signoff`` went on from the clock tree stage with the placement databases of
946f555, whose inputs had not changed.

The crossing
------------

Four faults of ``oct_config_cdc.sv`` had one cause: a reset of one domain
cleared handshake state that the other domain kept. A ring reset cleared the
configuration request and loaded the reset word, so after an even number of
changes the core took the reset configuration early; it also cleared the ring
side's status receiver, so the first snapshots after it were 0 or stale. A
core reset cleared the status sender, so a long reset kept the counts from
before it in the snapshot, and its clear of the held word could tear a
capture. The mend (5d70867, 946c8f1; *Rebun-OCT plan*, Crossing):

* The ring reset still clears the request, which defines it when the ring is
  reset first, but it holds the word. A flop marks the ring reset from its
  first edge to the first edge after it, and the core sees the mark through
  two flops and the request through four, so its acknowledge follows the
  request, as in a core reset, from before the clear until after the first
  send. The ring side's acknowledge synchronizer stays reset with the ring.
* The status sender runs through a core reset and the status receiver
  through a ring reset, with their synchronizers. The word changes only with a
  request toggle, a few core cycles after a ring edge.
* Two more ``oct_reset_sync``, one in each domain, assert as soon as both
  resets are asserted and release on their own clock's edges. While they are
  asserted, the status handshake clears its toggles and the ring side its
  snapshot, which gives that loop a defined state at power-up.

A first version (5d70867) kept the request through a ring reset and cleared
the configuration toggles only while both domains were in reset. The
four-state check with the ring reset ahead of the core reset, a power-up order
that the interface allows, would then have kept the request unknown, so
946c8f1 clears it in every ring reset and adds the mark.

Tests, on the development build at 946f555 and later:

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``make cdc-config``
     - 8 runs (0.938 and 0.833 ns, ring phase per seed, 378 cases each) and 7
       four-state runs pass; the four-state check fails on its two spoiled
       copies
   * - ``make cdc-config-released``
     - fails as it should on release 1.7's crossing: ``FAIL ring_reset_alone,
       2 changes, last enable 1, low 3 edges, fall 0.25 ns after a ring edge:
       mode 0 enable 1 at 13768.4 ns, 12.9 ns after ring_rst_n fell, before
       the first counted edge``
   * - ``make cdc-status``
     - 8 runs pass, three with each bit of the held word delayed by 60 to
       452 ps while a 5- and a 24-cycle core reset sweep 30 ns in 7 ps steps
       (8,572 resets, no tear); oldest snapshot 5.97 ring periods
   * - ``make cdc-status-released``
     - fails as it should with all three lines: counted edge 1 after a ring
       reset reads 0 and 0 (expected 10 and 5); an update 12 ring periods
       into a long core reset reads 20 and 10; a torn snapshot, bricks 0xa7fe
       with errors 0x15df, in 87 to 140 of 4,286 resets of the sweep
   * - ``make xcheck``
     - passes; the run with both resets together now reads the status chain
       from an update at the first counted edge
   * - ``make xcheck_bad``
     - fails as it should; the joint core reset must now be four edges short
       to leave ``key_ready`` unknown (three short passes)
   * - ``make g1200-resets``, ``make g1200-resets-bad``
     - 24 of 24 pass at 0.833 ns; a copy without the pending flag passes both
       top tests, so ``bricks_kept`` replaces it as the transfers test's bad
       input
   * - released bench, unit benches, store bench, patched-copy benches
     - pass (``make bench`` 16 of 16, ``make unit``, ``make eco1-unit``,
       ``make eco1-bench-store``, ``unit_bad``, ``bench-store-bad``, the Z4
       benches and the queue proofs)

The clock tree stage
--------------------

With the new netlist the tree brought the compactor's ``select_clock``
leaves in at 364.2 ps against a median of 314.4 ps, so the leaf balance
delayed every clock pin before 319.2 ps, 4,501 pins on 512 leaf nets, the
four key buffer macros among them. The macro skew step then found a delay
buffer, not the clock gate, on each macro's net and stopped::

   clock leaf balance: latest 364.2 ps, 4501 pins on 512 leaf nets before 319.2 ps delayed
   [ERROR FLW-0090] u_ingest.u_buffer_3.u_macro has no clock gate in front of its clock pin

The flow's notes already said that both leaf balances leave these four pins
early for the macro skew step, which the grade and the route's repair stage
did by name, and the base had relied on the tree bringing them late. 59f8c92
keeps them out of the base's balance too. The stage then delayed 4,500 pins
on 511 leaf nets and moved the four gates up the tree as before
(``cts_macro_skew.rpt``: buffer 0 from 324.9 to 278.2 ps, buffer 1 297.1 to
271.2, buffer 2 322.3 to 279.9, buffer 3 295.5 to 251.4).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - time
   * - synthesis of the patched copy
     - 44,575 instances, 5,959 flops, 55 clock gates, 5,794.0 um² of cells
     - 284 s
   * - floorplan
     - start utilization 52.02% on the locked outline (51.91% sized)
     -
   * - placement
     - setup +42.9 ps, hold -64.6 ps before the tree, SLVT 3.1%
     - 1,140 s
   * - clock tree
     - 511 leaf nets balanced, 1,727 hold delay cells; setup +33.9 ps,
       hold +14.9 ps
     - 411 s
   * - global route
     - 0 overflow (M3 47.1%, M5 29.5%); SS +40.7 / +23.5 ps, FF hold +6.9 ps
     - 235 s
   * - detailed route
     - markers 23,106, 5,820, 5,207, 240, 35, 1, 1, 0
     - 3,125 s
   * - repair
     - 1 hold buffer, 2 nets routed again, 0 markers
     - 261 s
   * - finish
     - SS setup +35.9 ps, hold +25.9 ps; FF hold +5.0 ps
     - 138 s

Detailed routing took twice route_10's 1,594 s, with the same eight threads.

Sign-off
--------

``signoff run`` inside ``make signoff``: 26 checks pass and mutants fails,
25 of 30 of all (83.3% against 85%) and 16 of 20 in control (80%, one more
proved equivalent). The survivors of all are route_11's 2, 10, 25 and 28 and
a new one, 15, which holds the ring side's synchronizer for both resets
inactive. The locked sign-off bench applies joint resets at their minimum
lengths, where that synchronizer's clear leaves no trace at the ports, while
``make cdc-status`` fails on it with a joint reset whose core reset outlasts
the ring's. The new control survivor 104 drops the pending flag in a ring
reset, and ``make cdc-config`` fails on it by its send count. Both are now in
``make mutant-survivors``, and mutants is listed in ``signoff/pending`` under ``rebun_oct:mutants:all``. ``signoff run --record``
again on the same databases with the pending list of e000d00: **SIGNOFF
OPEN**, 26 checks passing, mutants open, every figure as in the first run
but the bench's wall-clock simulation time (39.0 s against 56.2 s);
``runs/signoff.csv`` holds its figures. One further DRC draw (``signoff run
--only drc --seed 2 -j 3``, own ``--out``) found no marker beyond a stock
block (25,156 markers in the 16 rules that stock blocks break too).
``signoff run --release -j 4`` with its own ``--out``: **SIGNOFF FAIL**, 27
checks passing (record among them), failed only on mutants, since the release
bars take no pending row.

.. list-table::
   :header-rows: 1

   * - figure
     - route_11 (ECO)
     - route_12
   * - setup at SS (func, shift)
     - +20.6, +640.7 ps
     - +35.9, +576.1 ps
   * - hold at SS, TT, FF
     - +20.1, +11.8, +5.3 ps
     - +25.9, +15.7, +5.0 ps
   * - clock skew, port skew at SS
     - 39.6, 13.5 ps
     - 42.6, 23.3 ps
   * - clock slew
     - 42.9 ps
     - 37.8 ps
   * - placed standard cells
     - 53,830
     - 53,595
   * - static drop
     - 0.60%
     - 0.60%
   * - router markers, DRC beyond a stock block (default draw)
     - 0, 0
     - 0, 0
   * - power (workload)
     - 70.1 mW
     - 70.2 mW
   * - coverage, lines and branches
     - 99.37%, 98.57%
     - 99.37%, 98.57%
   * - bench rate, port latency
     - 99.60, 19 cycles
     - 99.60, 19 cycles

Own checks
----------

``make signoff`` ran every own check after ``signoff`` and reported 3 of its
steps failed, in 8,921 s from the clock tree stage on:

* scan_sim: 16 chains, 5,951 flops, 0 mismatches in shift.
* xcheck and xcheck_final: pass, both resets together (with the status read
  at the first counted edge) and ring first, with the queue case.
* check_targets: SLVT 3.08% of 53,595 cells; start utilization 52.02%
  against 51.5 to 52.0% fails, listed (``start_utilization``).
* check_clock: SS mean insertion 323.2 ps, worst 345.3 ps, skew 48.4 ps;
  FF worst 211.4 ps, skew 27.2 ps; the 28 macro clock pins 263.7 to 347.0 ps
  at SS, not judged.
* check_latency: port latency 19 cycles against 24; window issue to first
  record at most 10 cycles over the twelve runs.
* views_check: read-back slack within 0.001 ps of sign-off in both modes and
  three corners; 1,566 port arcs of the model within 0.5 ps (setup, hold)
  and 20 ps (clock to output).
* rc_check: every layer's R and C within 5% (C: M2 +0.9%, M3 +0.3%, M4
  +0.1%, M5 -1.7%, M6 -2.2%, M7 +0.6%); the net estimate reads 78.5% of
  6,783 nets within 10% against 90% and fails, listed
  (``net_capacitance_estimate``).
* drift_check: synthesis 99.4%, placement 98.8%, clock tree 98.4%, global
  route 99.6% inside the margins.

The third failed step is ``signoff`` itself, on mutants. The route_11 ECO's
own ``key_ready`` timing target (``make eco1-timing``) has no counterpart
here; sign-off's port budgets cover the stream ports.
