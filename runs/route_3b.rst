route_3b: route_3 with distinct names in the skew balance
=========================================================

route_3b repeats route_3 from the clock tree on, after d31474a gave the skew
balance buffers and their nets different names. It ran ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record`` in a clean clone of main at d31474a with a
copy of route_3's build folder up to scan stitching, whose inputs did not
change, and was brought forward to f07e60e before the sign-off step (the
pending list and the clock check's SPEF, no stage input). Figures are from this
run, and ``runs/signoff.csv`` holds its sign-off figures.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis (ABC at 825 ps), from route_3
     - 118 s
     - 38,265 instances
   * - placement (margin 60 ps), from route_3
     - 408 s
     - WNS +56.9 ps, TNS 0, start utilization 48.11%
   * - clock tree
     - 216 s
     - 4 macro gates moved, 135 skew balance buffers, 1,033 hold buffers, WNS +11.9 ps
   * - global route
     - 230 s
     - 0 overflow, 19.8% use, WNS +40.0 ps, hold +6.1 ps (BC)
   * - detailed route
     - 1,654 s
     - 0 markers after iteration 7
   * - ECO
     - 1,485 s
     - 3 cells new or resized, BC hold -1.2 to +1.5 ps, 0 markers after iteration 7
   * - finish
     - 105 s
     - WNS +20.4 ps (WC), hold +2.4 ps (BC)

Router markers by iteration, detailed route and the ECO's full route::

   15,600  2,708  2,223  91  4  4  0
   15,704  2,705  2,301  72  5  5  0

Sign-off
--------

::

   SIGNOFF OPEN rebun_oct (not signed off): 26 passed; open: goals

Every check passes but the throughput goal, which stands in the pending list
(58.91% against 95 on the alternating segments, bounded by the two bank
slots). The deck runs on 50 of the 247 windows. Two other draws on route_3b
(``signoff run --only drc --seed 2`` and ``--seed 3``) passed as well, and a
probe of the grid database finds no M5 via pad outside its strap after the
fix (six before it).

.. list-table::
   :header-rows: 1

   * - figure
     - route_2
     - route_3b
   * - setup at SS, func / shift
     - +26.7 / +710.8 ps
     - +20.4 / +714.5 ps
   * - hold at SS / TT / FF
     - +18.2 / +6.7 / +0.06 ps
     - +29.4 / +14.0 / +2.4 ps
   * - worst clock pin slew at TT
     - 63.6 ps
     - 26.5 ps
   * - port skew at SS
     - 13.6 ps
     - 20.5 ps
   * - register skew at SS / FF, ``make check_clock`` with SPEF
     - 67.0 / 41.2 ps
     - 43.8 / 30.2 ps
   * - clock latency at SS, sign-off's mean
     - 281.3 ps
     - 281.3 ps
   * - deck markers beyond a stock block
     - 2 (M5.AUX.3)
     - 0
   * - IR drop VDD / VSS (estimate)
     - 0.57 / 0.53%
     - 0.61 / 0.74%
   * - power at SS (estimate)
     - 68.8 mW
     - 69.1 mW (macros 57.4)

The grid change lengthened six M5 straps by 5 nm, so the drop moved with the
new tree and placement, not with the grid. The drop maps (blue the least, red
the most, each scaled to its own worst drop) are ``route_3b_ir_vdd.png`` and
``route_3b_ir_vss.png``.

.. image:: route_3b.png
