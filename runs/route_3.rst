route_3: grid, clock tree, RC table and margins from route_2
============================================================

route_3 runs ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean clone
of main with an empty build folder. The clone was taken at 6eaa27e, stopped
after scan stitching, and brought forward to abf0996 for the clock-tree stage
and everything after it. It carries every fix that route_2's sign-off called
for:

* core M5 straps lengthened over the M5 pad of the via stack at their end
  (58ca5c0), for route_2's M5.AUX.3 markers
* the clock-tree stage of ``runs/clock_tree.rst`` (8505657), for the clock
  slew at TT and the register skew
* the RC table, coupling model and stage margins refitted on route_2
  (07ba905), for M6 capacitance and the drift
* the ECO's and finishing stage's extraction at the kit's via resistances
  (2df9611), and views extracted as sign-off extracts (4bd0a99)

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis (ABC at 825 ps)
     - 118 s
     - 38,265 instances
   * - placement (margin 60 ps)
     - 408 s
     - WNS +56.9 ps, TNS 0
   * - clock tree
     - 223 s
     - 4 macro gates moved, 135 skew balance buffers, 1,033 hold buffers, WNS +11.9 ps
   * - global route
     - 198 s
     - 0 overflow, 19.8% use, WNS +40.0 ps, hold +6.1 ps (BC)
   * - detailed route
     - 1,435 s
     - 0 markers after iteration 7 (15,600 after iteration 0)
   * - ECO
     - 1,535 s
     - BC hold -1.2 to +1.5 ps, 0 markers after the full route
   * - finish
     - 91 s
     - WNS +20.4 ps (WC), hold +1.9 ps (BC)

Sign-off
--------

SIGNOFF FAIL, 16 passed. Seven checks could not read the routed netlist::

   ERROR: Cannot add cell `\clock_delay6171' because a signal with the same
   name was already created at .../layout/final.v:34712.7-34712.22!

The skew balance in the clock-tree stage gave its buffers and their nets one
name, ``clock_delay``, and ``insert_buffer`` appended the same number to both,
so the netlist held a cell and a wire of one name. That stopped gatesim,
equiv, rtl, structure, crossings, power and ir, and sign-off's SPEF left 134
of those nets without parasitics. The project's scan shift and four-state
checks failed on the same netlist. The grid and clock fixes held: the
M5.AUX.3 and clock slew rows of the pending list failed only because nothing
failed under them any more.

We renamed the 135 buffers in a scratch copy of the final database and ran
the eight failed groups again (``--out build/signoff_rename``): all passed,
with 69.1 mW of power and 0.61% / 0.74% IR drop on VDD / VSS (estimate).
d31474a gives the buffers and nets different names, and route_3b repeats the
run from the clock tree with it.

.. list-table::
   :header-rows: 1

   * - figure
     - route_2
     - route_3
   * - setup at SS (func)
     - +26.7 ps
     - +20.4 ps
   * - hold at SS / TT / FF
     - +18.2 / +6.7 / +0.06 ps
     - +26.1 / +14.0 / +1.9 ps
   * - worst clock pin slew at TT
     - 63.6 ps
     - 26.5 ps
   * - register skew at SS / FF, SPEF
     - 67.0 / 41.2 ps
     - 41.4 / 30.2 ps
   * - deck markers beyond a stock block
     - 2 (M5.AUX.3)
     - 0
   * - RC table, worst layer C
     - M6 +11.8%
     - M2 +3.2%
   * - nets over 20 um within 10%
     - 79.2%
     - 79.8%
   * - drift inside margin, synthesis / placement / clock tree / global route
     - 90.0 / 92.7 / 97.5 / 99.2%
     - 89.3 / 83.5 / 92.3 / 99.9%

The margins refitted on route_2 made the drift worse. Synthesis met the
tighter target (825 ps), and the later stages repair only to their own
margins, so the synthesis drift grew with its margin (95th percentile 112.8 ps
at a margin of 79 ps, 175.0 ps at 113 ps). The placement drift rose from 59.6
to 75.0 ps.

Not run: the drc check with other seeds, and the release bars.
