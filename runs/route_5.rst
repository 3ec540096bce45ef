route_5
=======

route_5 is the first full run of the RTL frozen at 1fbb938 (two-word builder,
group reach of the walked brick, two-entry built-brick queue) on the outline
sized again from its netlist: ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``
in a clean clone of f15ec9e, with an empty build folder, 5,143 s. Beside the
RTL it carries the flow changes since route_4c: stage margins measured on
route_4c (placement 79 ps), the clock tree's leaf balance on the fitted M5
clock wires through one procedure shared with the ECO stage, and an ECO
session that reads the SPEF before the constraints and estimates the nets it
creates.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - route_4
     - route_5
   * - synthesis
     - 37,130 instances, 4,877.3 um²
     - 42,195 instances, 5,417.0 um²
   * - die, start utilization
     - 120.960 x 181.440 um, 51.91%
     - 123.984 x 185.976 um, 51.85%
   * - placement WNS / hold (ps)
     - +57.3 / -5.8
     - +76.7 / +0.9 (ideal clocks)
   * - clock tree: balance buffers, WNS / hold (ps)
     - 101, -8.9 / +14.4
     - 323, +13.0 / +13.6
   * - global route WNS / BC hold (ps), overflow
     - +40.1 / +6.8, 0
     - +40.2 / +6.7, 0
   * - detailed route markers by iteration, time
     - 16,712 / 3,069 / 2,633 / 112 / 1 / 0, 1,515 s
     - 19,802 / 3,708 / 3,238 / 120 / 13 / 3 / 0, 1,313 s
   * - ECO stage
     - 2 cells, 3 nets routed, 230 s
     - 7 cells, 12 nets routed, 0 clock balance buffers, 440 s

The placement margin is now 79 ps, and placement reached +76.7 ps. A scratch
trial of the RTL before 7a7bbe4 and 1fbb938 had reached -13.5 ps after the
clock tree and +4.3 ps at global route, on the key buffer output through the
eight-key pass check into the builder's command registers. The key buffer
macros' clocks are the latest sinks (359 ps nominal against about 300 ps at
the builder's registers, more with the 5% derate), so those two changes took
the 64-bit word decode and most of the command registers off that path.

Placement and global route were read before detailed routing began (WNS at
SS with scan flops, clock gates, 5% OCV and the clock uncertainty, and
overflow); the cell density over the builder and the crossbar was not
measured.

The routed tree met the skew target before the ECO: the ECO's leaf balance,
read on the routed extraction, found no leaf more than 55 ps early and added
no buffer (route_4: 27).

Sign-off
--------

``SIGNOFF FAIL``: 24 checks pass, the throughput goal is open
(``bench_rate_pct`` 76.34, listed), and routing and DRC fail. The die-area
goal passes at 23,058.0 um².

.. list-table::
   :header-rows: 1

   * - figure
     - route_4c
     - route_5
   * - setup at SS, func / shift (ps)
     - +32.0 / +662.7
     - +23.5 / +647.6
   * - hold at SS / TT / FF (ps)
     - +20.0 / +8.9 / +1.7
     - +22.8 / +13.7 / +5.3
   * - ECO's own FF hold against sign-off's (ps)
     - +5.0 against +1.7
     - +5.6 against +5.3
   * - clock skew at SS / FF, ``make check_clock`` (ps)
     - 52.8 / 33.4 (66.7 at SS before the ECO, route_4)
     - 52.5 / 34.5, the tree as built (no ECO buffer)
   * - clock insertion at SS, mean / worst (ps)
     - 334.5 worst
     - 324.3 / 354.1
   * - clock slew at TT (ps)
     - 33.9
     - 30.9
   * - port skew at SS (ps)
     - 15.2
     - 14.7
   * - power (mW), of it macros
     - 72.0, 59.7 (route_4)
     - 68.7, 57.0
   * - static IR drop VDD / VSS
     - 0.64% / 0.68%
     - 0.59% / 0.60%
   * - routing, DRC, LVS
     - clean
     - 15 router markers and 4 deck markers (M4.S.2), LVS clean
   * - mutants, control, coverage
     - 30 of 30, 20 of 20, 100%
     - 27 of 30, 19 of 20 (one equivalent), 100% of lines and branches
   * - bench ``rate_pct`` at ``LANES`` = 8
     - 61.87 (under this pace)
     - 76.34 (slots_w2_dilating)

The worst setup path runs from key buffer 0's output to
``u_builder.write_full[5]``. The worst FF hold is a key buffer address
(``u_builder.buffer_address[6]`` to buffer 2), +5.3 ps, which the ECO read as
+5.6 ps, so the ECO now times hold as sign-off does within 0.3 ps.

Routing and DRC. The 15 markers (Corner_Spacing on M2 and M4, LEF58
end-of-line keep-out and spacing on M4) and the 4 M4.S.2 deck markers all lie
between a net that the ECO routed and an unchanged neighbour, at
(95.5, 35.7 to 51.6), (62.0, 93.8), (67.7, 93.7) and (43.7, 95.3) um. The
router had reported 0. The ECO hands the unchanged wires to the router as
special wiring, and the router spaces new wires from special wiring by the
rules of special nets, which leave out the end-of-line keep-outs and corner
spacing. Commit 25235af routes every net with a wire inside a rerouted net's
guides, widened by one micron, with them. Run route_5b below is that ECO on
route_5's detailed route.

Own checks: ``scan_sim`` (16 chains, 5,490 scan flops, 0 mismatches),
``xcheck``, ``xcheck_final``, ``check_targets`` (start utilization 51.85%,
SLVT 1.52%), ``check_clock``, ``check_latency`` (window issue to first record
10 cycles, port latency 19) and ``views_check`` pass. Two fail:

* ``rc_check``: M2 C -6.1% and M6 C +5.0% against 5% (route_4c: every layer
  within 2.8%), and 79.0% of the nets over 20 um within 10% against nine in
  ten. The table was fitted on route_2, and route_5's denser builder writes
  more coupling on M2. Not refitted in this run.
* ``drift_check`` with the margins measured on route_4c: synthesis 93.9%
  inside 225 ps (95th percentile 237.4 ps), placement 94.9% inside 79 ps
  (79.2 ps), clock tree 95.6% and global route 100%. Both misses are under a
  point and lie within 13 and 0.2 ps of their margins. The synthesis share is
  a measurement again (timed on a copy buffered as placement buffers it), so
  it can now fail.

.. list-table:: Slack drift, route_4c against route_5
   :header-rows: 1

   * - stage
     - margin at route_4c (ps)
     - inside, route_4c
     - margin at route_5 (ps)
     - 95th percentile, route_5 (ps)
     - inside, route_5
   * - synthesis
     - 113
     - 100% (unbuffered, could not fail)
     - 225
     - 237.4
     - 93.9%
   * - placement
     - 60
     - 84.7%
     - 79
     - 79.2
     - 94.9%
   * - clock tree
     - 20
     - 95.0%
     - 20
     - 18.9
     - 95.6%
   * - global route
     - 40
     - 100%
     - 40
     - 17.1
     - 100%

.. image:: route_5.png

The static drop maps (each scaled to its own worst drop) are
``route_5_ir_vdd.png`` and ``route_5_ir_vss.png``.

route_5b
--------

route_5b is route_5's build folder from the ECO stage on, with the ECO of
25235af: ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean clone
of 25235af, whose earlier stages' inputs are route_5's, so only the ECO,
finishing, views and checks ran again.

.. list-table::
   :header-rows: 1

   * - figure
     - route_5
     - route_5b
   * - ECO: cells, nets routed, nets released beside them, time
     - 7, 12, 117, 440 s
     - 7, 12, 3,700, 1,238 s
   * - router markers at sign-off / DRC deck markers
     - 15 / 4
     - 2 / 0
   * - setup at SS (ps), hold at SS / TT / FF (ps)
     - +23.5, +22.8 / +13.7 / +5.3
     - +23.5, +18.6 / +13.6 / +5.3
   * - sign-off
     - SIGNOFF FAIL (routing, drc), goal open
     - SIGNOFF FAIL (routing), goal open

The deck is clean on route_5b, and two router markers are left, both
Corner_Spacing: M4 at (87.5, 57.6) um (``_18874_`` and ``_33905_``) and M5 at
(72.0, 100.8) um (``net9338`` and ``net9346``). They were not traced in this
run. route_5b is the best database, and the routing miss stands in
``signoff/pending``. Both were later traced to router patches that the
ECO's shields left out (``eco_incremental.rst``), and route_6 routes clean
with the fixed stage.

Not run: the release bars (``--release``), and DRC beyond the default draw
of 50 windows.
