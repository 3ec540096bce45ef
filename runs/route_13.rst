route_13
========

route_13 is the release run of 1.9. It lays out release 1.8's patched copy
of the RTL again, unchanged, with a synthesis step that removes constant
registers, and it signs off with a bench that shows the crossing's joint
reset at the ports. It ran in a clean clone of 82ed927 with an empty build
folder, ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` (route_13a). The
clock tree stage crashed (below), the clone was moved to 8ee10ee, whose only
flow change is the clock tree and global route stages' handling of unloaded
delay buffers, and ``make signoff`` went on from the clock tree stage with
the synthesis and placement databases of 82ed927. The repair stage then
stopped, and the clone was moved to 18a8b12, 635f746, e4721e8 and 9178cbf in
turn, each changing only the repair stage and each going on from it with the
detailed route of 8ee10ee. The last launch, from the repair stage's second
round through sign-off and the own checks, took 2,439 s.

Mutant 15
---------

route_12's sign-off left mutant 15 alive, which holds the ring side's
synchronizer for both resets inactive, so the ring's status acknowledge and
snapshot are never cleared. The sign-off bench applied joint resets only at
their minimum lengths, and its snapshot check took the counts from before a
core reset in any snapshot taken up to 9 ring periods after the reset's
release. f42b7ea adds two cases to the resets runs and holds the check to
the interface:

* At power-up the core reset stays low about 40 ring periods past a ring
  reset of 3 to 5 edges, and an update at the second counted edge must read
  0 bricks and 0 errors.
* 53 core resets follow 20 bricks each, about half of them dropped. A ring
  reset of 3 to 5 edges starts 0 to 12 ring periods into each, and an update
  at counted edge 0 to 5 inside the core reset must read 0 where the core
  reset began more than 8 ring periods before it.
* A snapshot may hold counts from before a core reset only if it was taken
  within 8 ring periods of the reset's assertion.

On a copy with the mutant both resets runs fail (seed 6)::

   MISMATCH at 381.528 ns: power-up: the update at the second counted edge read 18187 bricks and 5265 errors, not 0
   MISMATCH at 368411.528 ns: ring reset 0 ring periods into a core reset, 5 edges long, update at counted edge 1: status reads 20 bricks and 13 errors, not 0

With the power-up case taken out, 13 of the 53 resets still fail in each
seed. The mutant shows only where the ring reset starts within about three
ring periods of the core reset, while the counts from before it are still on
their way to the ring, and the sweep runs every length and the first three
counted edges there. On the design all twelve runs pass, in 30.9 s of
simulation against 29.8 s before. ``make bench-mutants`` on release 1.8's RTL
with this bench: 26 of 30 of all (86.7%), 16 of 20 of control, 15 caught by
test=resets seed 8.

Start utilization
-----------------

route_12's patched copy synthesized to 5,794.0 um² of cells, 52.02% on the
locked outline, where the project's checks allow 51.5 to 52.0%. The mend of
the crossing grows that module's own flops by 3.0 um², and the rest came from
ABC, which maps the flat netlist as one network and answers any change of its
input with a different result. Scratch copies of the flow at 2bdaeab, each
synthesized once:

.. list-table::
   :header-rows: 1

   * - synthesis
     - cells (um²)
   * - release 1.8 (route_12)
     - 5,794.0
   * - the same flow with release 1.7's crossing
     - 5,777.3
   * - release 1.8, two crossing instances swapped or two crossing signals
       renamed
     - 5,794.0, byte for byte
   * - the crossing mapped as a module of its own
     - 5,789.7
   * - the same with release 1.7's crossing
     - 5,827.9
   * - every module mapped on its own
     - 6,254.8
   * - equal registers merged after mapping, clock gates among them
     - 5,781.5
   * - equal flip-flops merged after mapping
     - 5,792.6
   * - constant registers removed before mapping, equal flip-flops merged
       after it
     - 5,736.6

With the mend, the builder's cones took 19.1 um² more and the other units
moved by a few um² each way, while their RTL was unchanged. The crossing
mapped on its own did not shield the rest: the logic outside it still
differed by 41.3 um² between the two crossings. Merging clock gates would join gates that
the plan keeps one per macro, and merging only flip-flops keeps unnamed
duplicates in place of RTL names, so neither was kept.

The committed step (82ed927) is ``opt_dff -sat`` after the flat
optimization. It finds 12 registers whose next state is constant in logic
that ``opt`` does not fold, bit 11 of each lane's candidate rank and four bits
of the compactor's slot targets, and replaces them by their constants.
route_13a's synthesis: 44,429 instances, 5,947 flops, 5,742.1 um², start
utilization 51.79%. The 12 flops are 3.5 um². The rest of the 51.9 um² is
ABC's answer to the changed input, so the figure keeps a spread of a few tens
of um² against later RTL changes.

The clock tree stage
--------------------

The key buffer advance moved the four gates up their delay chains and removed
the 7 delay buffers that it had left without a load. The next
``repair_design`` in the same session crashed::

   key buffer clocks advanced: 4 gates moved up their delay chains, 7 buffers removed
   Signal 11 received
    2# odb::dbModITerm::getParent() const in /usr/local/bin/openroad.bin
    5# rsz::RepairDesign::repairDriver(...) in /usr/local/bin/openroad.bin

The grade's trial g1200_t2 had met the same crash, and the grade leaves those
buffers to the global route stage. 8ee10ee makes that the only behaviour. The
clock tree stage then ran in 192 s and global route removed the 7 buffers.

The repair stage
----------------

Detailed routing ended with 0 markers in 1,483 s. The repair stage then
added 46 hold buffers on the extraction and routed their nets and the 180
nets crossing them with every other wire shielded, as in route_12, and the
router stopped on a scan flop's enable pin beside the new cells::

   eco: 57 cells new, resized or moved, 114 nets routed, 180 nets crossing them, 53125 shielded
   [ERROR DRT-1231] Pin u_outq.rec_data\[33\]$_SDFF_PP0_/SE does not have access point

The pin's net is one of the scan enable's 50-pin branches, which the router
had to route again, and with the wires around the flop shielded it found no
access point for the pin. The
stage's fallback, which routes every net again, never ran, because the stop
is an error and not a marker. Three changes followed, each run from the
repair stage on the same routed database:

.. list-table::
   :header-rows: 1

   * - commit
     - fallback
     - result
   * - 18a8b12
     - the stop caught, every net routed again from the kept guides in the
       same session
     - DRT-0218 (guide not connected to design) past its message limit
   * - 635f746
     - the same after a new global route in the same session
     - DRT-0218 again, so the router keeps its state from the stopped run
   * - e4721e8
     - the stage saves its database and flags the full route, and
       ``flow/stages/eco_route.tcl`` routes every net globally and in detail
       in a session of its own
     - 0 markers in 1,511 s, 0 antenna violations

The full route moved the parasitics that the repair had worked from: the
finishing stage read FF hold -1.9 ps (TNS -1.9 ps) where the repair had left
+5.4 ps. 9178cbf adds a second round of the repair stage (``12_eco2``) on
the extraction of the first round's result. It added 10 hold buffers and 14
clock skew buffers, routed 48 nets and the 97 crossing them incrementally
with 0 markers, and left FF hold at +5.1 ps. After an incremental first
round it finds nothing to change.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - time
   * - synthesis of the patched copy
     - 44,429 instances, 5,947 flops, 55 clock gates, 5,742.1 um² of cells
     - 206 s
   * - floorplan
     - start utilization 51.79% on the locked outline (51.91% sized)
     -
   * - placement
     - setup +28.4 ps, hold -64.1 ps before the tree, SLVT 3.5%
     - 404 s
   * - clock tree (8ee10ee)
     - 151 pins on 20 leaf nets balanced; setup +34.7 ps, hold +14.1 ps
     - 192 s
   * - global route
     - 0 overflow, 7 unloaded clock buffers removed; SS +40.3 ps, FF hold
       +6.2 ps
     - 123 s
   * - detailed route
     - 0 markers
     - 1,483 s
   * - repair (e4721e8)
     - 46 hold buffers, 11 clock skew buffers; incremental route stopped,
       every net routed again in its own session, 0 markers
     - 261 s and 1,511 s
   * - repair, second round (9178cbf)
     - 10 hold buffers, 14 clock skew buffers, 145 nets routed again, 0
       markers
     - 248 s
   * - finish
     - SS setup +29.9 ps, hold +25.2 ps; FF hold +5.0 ps
     - 83 s

Sign-off
--------

``signoff run --record`` inside ``make signoff`` on 9178cbf, run from a
clone beside the lock: **SIGNOFF PASS**, 28 checks passing (lock among
them), none pending. Mutants: 26 of 30 of all (86.7%) and 16 of 20 of
control (80%, one more proved equivalent); the survivors are route_11's 2,
10, 25, 28, 93, 95 and 105 and route_12's 104, and 15 is caught by
test=resets seed 8. One further DRC draw (``signoff run --only drc --seed 2
-j 3``, own ``--out``) found no marker beyond a stock block (24,681 markers
in the 14 rules that stock blocks break too). ``signoff run --release -j 4``
with its own ``--out``: **SIGNOFF PASS**, 29 checks passing, the record
among them (66 of 66 figures).

.. list-table::
   :header-rows: 1

   * - figure
     - route_12
     - route_13
   * - cells after synthesis, start utilization
     - 5,794.0 um², 52.02%
     - 5,742.1 um², 51.79%
   * - setup at SS (func, shift)
     - +35.9, +576.1 ps
     - +29.9, +697.9 ps
   * - hold at SS, TT, FF
     - +25.9, +15.7, +5.0 ps
     - +25.2, +15.9, +5.0 ps
   * - clock skew (own check, SS and FF), port skew at SS
     - 48.4 and 27.2, 23.3 ps
     - 54.3 and 32.5, 30.2 ps
   * - clock slew at TT
     - 37.8 ps
     - 29.7 ps
   * - placed standard cells
     - 53,595
     - 52,956
   * - static drop, VDD and VSS
     - 0.60%
     - 0.60%, 0.57%
   * - router markers, DRC beyond a stock block (default draw)
     - 0, 0
     - 0, 0
   * - power (workload)
     - 70.2 mW
     - 69.4 mW
   * - mutants, all and control
     - 25 of 30, 16 of 20
     - 26 of 30, 16 of 20
   * - coverage, lines and branches
     - 99.37%, 98.57%
     - 99.37%, 98.57%
   * - bench rate, port latency, simulation time
     - 99.60, 19 cycles, 39.0 s
     - 99.60, 19 cycles, 29.6 s

Own checks
----------

``make signoff`` ran every own check after ``signoff``:

* scan_sim: 16 chains, 5,939 flops, 0 mismatches in shift.
* xcheck and xcheck_final: pass, both resets together (with the status read
  at the first counted edge) and ring first, with the queue case.
* check_targets: SLVT 3.50% of 52,956 cells; start utilization 51.79%
  against 51.5 to 52.0%, pass.
* check_clock: SS mean insertion 298.6 ps, worst 333.5 ps, skew 54.3 ps; FF
  worst 204.8 ps, skew 32.5 ps; the 28 macro clock pins 204.6 to 329.6 ps at
  SS, not judged.
* check_latency: port latency 19 cycles against 24; window issue to first
  record at most 10 cycles over the twelve runs.
* views_check: read-back slack within 0.001 ps of sign-off in both modes and
  three corners; 1,566 port arcs of the model within 0.5 ps (setup, hold)
  and 20 ps (clock to output).
* rc_check: every layer's R and C within 5% (C: M2 +3.6%, M3 -0.1%, M4
  -1.7%, M5 +2.2%, M6 -3.1%, M7 -2.4%); the net estimate reads 76.1% of
  6,836 nets within 10% against 90% and fails, listed
  (``net_capacitance_estimate``), 2.4 points under route_12; the cause of
  the drop was not looked into.
* drift_check: synthesis 98.9%, placement 99.9%, clock tree 99.0%, global
  route 100.0% inside the margins.

Not run on route_13: DRC draws beyond the default one and seed 2, and a comparison of
the outline and pins with route_11's files, which this machine no longer
holds (they equal route_12's byte for byte in the final DEF).
