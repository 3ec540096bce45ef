Scan, clock tree, routing and sign-off
======================================

route_1 takes the netlist of 7c960bf from placement to GDS with the flow's
stages at four threads (eight for detailed routing and the ECO), then runs the
whole sign-off on it. The earlier stages match run place_F (record registers
held, density 0.75 without padding).

Scan stitching
--------------

The stitching stage splits the 5,637 core scan flops into 15 strips by x and
the ring's 76 into one chain. Every core chain holds 375 to 378 flops::

   chain  0 scan_in[0]    scan_out[0]    core_clk  375 flops
   chain  1 scan_in[1]    scan_out[1]    core_clk  378 flops
   ...
   chain 15 scan_in[15]   scan_out[15]   ring_clk   76 flops

The floorplan check now reads the stitched database and traces all 16 chains
from ``scan_in`` to ``scan_out`` over all 5,713 scan flops. Its spoiled copy
also cuts one chain, and the check then fails on it.

Clock tree
----------

A first tree on place_5's database put the 50 clock gates on a tree of their
own (CTS-0011, "for macros has 50 sinks") and balanced the registers against
it. The RTL's ICGx1 drives a macro clock pin with 391 ps of slew and 195 ps of
delay at SS::

   1   25.8  391.2  195.2  494.7 ^ u_ingest.u_buffer_2.u_clock_gate.u_cell/GCLK (ICGx1_ASAP7_75t_R)

so the builder put eleven BUFx16f in series ahead of every register (about
220 ps), and the registers arrived at 476 to 564 ps. The stage now sizes the 28
gates that drive macros to ICGx8DC before the tree is built. On route_1's
placement the tree then gives, at SS with placement parasitics:

.. list-table::
   :header-rows: 1

   * - clock pins
     - count
     - earliest (ps)
     - mean (ps)
     - latest (ps)
   * - core registers and ring-side crossing registers
     - 5,680
     - 130.1
     - 325.2
     - 351.2
   * - macros
     - 28
     - 310.2
     - 337.0
     - 354.3
   * - clock gates
     - 50
     - 174.0
     - 254.4
     - 318.7

Repair after the tree found 625 setup endpoints short of the 20 ps margin and
2,224 hold endpoints, and closed them with 153 hold buffers. Area grew from
12,500 to 12,933 um2 (56% of the core).

Global route
------------

The stage's layer adjustments keep more of M6 and M7, the only free layers
over the macro columns (M2 0.40, M3 0.30, M4 and M5 0.20, M6 and M7 0.10). The
route has no overflow before or after repair::

   layer    resource     demand    usage  overflow
   M2         349265     131260   37.58%         0
   M3         556411     250147   44.96%         0
   M4         467276     138400   29.62%         0
   M5         512613     158709   30.96%         0
   M6         553823      81704   14.75%         0
   M7         574059      72593   12.65%         0
   Total     3013447     832813   27.64%         0

place_5 overflowed on 867 edges with a flat 0.25 adjustment. With the record
registers held the same adjustment is not needed, and M6 carries a third of its
earlier demand. Repair on global-route parasitics with the 40 ps margin
reached:

.. list-table::
   :header-rows: 1

   * - corner
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
   * - WC
     - +40.1
     - 0
     - +22.1
   * - BC
     - +294.4
     - 0
     - +6.7

Detailed route
--------------

The full detailed route of this database did not converge in the time
available. It started with 19,051 markers after the first iteration and was
still at 2,950 after the twelfth, at about nine minutes an iteration::

   [INFO DRT-0195] Start 12th optimization iteration.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   eolKeepOut           0    378      0    465      0    686      0    186

(the table is the eighth iteration's). Counted in 10 um tiles, the markers of
the tenth iteration's report cluster in the north of the central channel, x =
70 to 110 um and y = 130 to 180 um (553 in the worst tile), where the crossbar
sits beside the held record registers at the placement density of 0.75. The
global route's average usage hides this because it is low elsewhere.

We stopped that run and routed the same global-route database again with
``DROUTE_END_ITER=2``, which ends after the third iteration (1,905 s, 11.0 GB)
with 28,482 markers, and took that database on to GDS and sign-off. The ECO
stage was not run on it. The next run should spread the crossbar: a lower
density in the channel or padding on the compactor's cells, and the record
registers held along the whole column rather than at its north end.

Finish and sign-off
-------------------

The finishing stage filled every row, extracted and reported at SS (WC) and
FF (BC):

.. list-table::
   :header-rows: 1

   * - corner
     - WNS (ps)
     - hold (ps)
   * - WC
     - +29.1
     - +1.7
   * - BC
     - +301.2
     - -10.4

The setup margin of 40 ps at global route left +29.1 ps after extraction.
``signoff run signoff/rebun_oct.toml -j 8 --record`` then took 12 minutes::

   SIGNOFF FAIL rebun_oct (not signed off): 23 passed; failed: routing, drc, lvs, slack, electrical

.. list-table::
   :header-rows: 1

   * - check
     - result on route_1
   * - slack
     - setup +29.1 ps at SS (``u_ingest.u_buffer_2.u_macro`` to
       ``u_builder.write_data``), shift +701 ps; hold -4.0 ps at FF on one
       endpoint (``scan_in[2]`` to ``u_builder.hold_key[0][5]`` SI)
   * - clocks
     - pass: latency 272.7 ps and skew 47.6 ps at SS, clock slew 52.0 ps,
       port skew 19.2 ps
   * - electrical
     - fail: 154 pins over the 320 ps slew limit at SS, worst 375.5 ps, on
       crossbar data nets with 17 or more loads
   * - power, ir
     - pass: 64.0 mW at SS (53.5 mW in the macros), drop 3.71 mV (0.59%) on
       VDD and 3.46 mV (0.55%) on VSS from the M9 pins
   * - routing, drc, lvs
     - fail: 28,290 router markers, 3,148 deck markers in 50 of 247 windows
       (M4.S.2 1,203, M5.S.2 470, M4.AUX.3 354), 215 shorts
   * - every other check
     - pass: lock, design, bench, coverage, mutants, gatesim, size, equiv,
       rtl, structure, crossings, placement, macros, grid, parasitics,
       corners, sdc, constrained, exceptions, goals; antenna N/A (no rules)

The drop maps of both rails (blue the least, red the most, each scaled to its
own worst drop) are ``route_1_ir_vdd.png`` and ``route_1_ir_vss.png``. The
drop is far inside the 3% limit with two VDD and two VSS M5 straps over each
macro and M8 at 5 um, so the grid stays as the plan sets it. Fed from the top's
bumps rather than from every M9 pin, the drop will be larger, which the
integration notes leave to the top.

.. image:: route_1.png
   :width: 40%

Run time
--------

route_1 ran stage by stage rather than as one ``make signoff``, so its wall
time is the sum of the stages' own times at four threads (eight for detailed
routing and sign-off): synthesis 114 s, floorplan to placement about 480 s,
stitching 15 s, clock tree 220 s, global route 336 s, three iterations of
detailed route 1,905 s (11.0 GB), finish 117 s, GDS 10 s and sign-off 705 s,
about 65 minutes in all. A full detailed route takes far longer on this
placement (the stopped run was at its twelfth iteration after 105 minutes).

Own checks on route_1
---------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make scan_sim``
     - pass: 16 chains traced in the routed netlist, equal to the stitching
       report, each flushed with 0 mismatches
   * - ``make check_targets``
     - pass: SLVT 1.24% (590 of 47,569 cells), start utilization 51.92%, no
       unlisted or don't-use cell
   * - ``make check_clock`` (finishing stage's SPEF)
     - pass: insertion 280.9 ps mean and 310.6 ps worst at SS, skew 50.5 ps;
       173.4, 191.7 and 32.6 ps at FF
   * - ``make check_latency``
     - pass: 19 cycles at the ports (limit 24), assertion silent
   * - ``make xcheck_final``
     - fail with both resets together (``key_ready`` unknown), pass with the
       ring reset first; listed in ``signoff/pending``

Not run on route_1: the ECO stage, the RC table fit and the slack-drift
measurement on the final database.

RC table and slack drift
------------------------

``make rc_check_kit`` and ``make rc_fit`` fitted every signal net's extracted
R and C on route_1 (sign-off's SPEF at SS) by least squares against its routed
length per layer and its vias. The kit's table, which the flow uses, misses on
eight of twelve values:

.. list-table::
   :header-rows: 1

   * - layer
     - R fit (ohm/um)
     - kit R
     - C fit (fF/um)
     - kit C
   * - M2
     - 29.76
     - 46.23
     - 0.1509
     - 0.1845
   * - M3
     - 31.28
     - 36.33
     - 0.1373
     - 0.1540
   * - M4
     - 18.01
     - 20.31
     - 0.1747
     - 0.1894
   * - M5
     - 18.98
     - 19.30
     - 0.1427
     - 0.1716
   * - M6
     - 11.87
     - 11.86
     - 0.1697
     - 0.1761
   * - M7
     - 12.50
     - 12.53
     - 0.1785
     - 0.1470

The fitted table is ``flow/setup/rc_fit.tcl``. It is not in force yet, and it
meets 5% only against the extraction that it came from, so the next run must
be routed with it to judge it. Of the 6,991 nets over 20 um, 65.8% have their
global-route capacitance within 10% of extraction with the kit's table and
70.7% with the fitted one, against the nine in ten of the specification. The
global route predicts routed length within a few percent, so the spread is
coupling between neighbours, which no per-layer table carries.

``make drift_check`` compared each stage's setup slack on route_1's 1,000
worst sign-off endpoints (29.1 to 126.4 ps) with sign-off's:

.. list-table::
   :header-rows: 1

   * - stage
     - median drift (ps)
     - 95th percentile (ps)
     - margin in force (ps)
     - inside
   * - synthesis
     - 84.5
     - 265.4
     - none
     - 0.0%
   * - placement
     - -34.8
     - 50.8
     - 0
     - 66.8%
   * - clock tree
     - -30.8
     - 6.4
     - 20
     - 97.5%
   * - global route
     - -15.5
     - 11.4
     - 40
     - 99.2%

The measured margins are 266, 51, 7 and 12 ps. They come from a run made with
0, 20 and 40 ps, so adopting them will change repair and the drift itself,
and a synthesis margin needs a tighter synthesis target, which the flow does
not set yet. Both checks fail on their spoiled inputs (``make rc_bad``,
``make drift_bad``).
