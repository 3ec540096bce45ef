route_8
=======

route_8 is the first run of release 1.3 on the RTL frozen at 1eaa1f3 (the
small-brick store and the key ring) and its outline: a clean clone of
bdbfd49 with an empty build folder, ``make groute THREADS=8`` (1,606 s). It
was judged at placement, clock tree and global route and stopped there,
because setup was 43 to 60 ps short at every stage, all of it on the key
buffers' read paths into the builder. It went no further, so it has no
sign-off, picture or ``--record``.

The placement stage applied route_7's expected clock latency file
(``flow/setup/clock_latency.tcl``) by pin name: 5,381 of the 5,888 register
and macro clock pins of ``core_clk`` took a latency from the file and 507
kept the clock's mean (the store, the ring and the registers whose names
changed), 50 of the 55 clock gate pins took one, and 51 names of the file
are not in this netlist (``reports/place_latency.rpt``).

Judged before detailed routing
------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - route_7
     - route_8
   * - synthesis
     - 42,179 instances
     - 44,460 instances, 5,950 flops
   * - die, start utilization
     - 123.984 x 185.976 um, 51.85%
     - 125.712 x 188.568 um, 51.91%
   * - placement WNS / TNS (ps), margin 125
     - +14.8 / 0
     - -59.7 / -3,703.7 (138 endpoints)
   * - SLVT cells after placement
     - 1,170 (2.5%)
     - 1,250 (2.5%)
   * - clock tree WNS / TNS (ps), hold
     - +35.1 / 0, +15.0
     - -48.5 / -1,997.6, +14.7
   * - global route WNS / TNS (ps), hold SS / FF
     - +40.7 / 0, +4.3 at BC
     - -42.7 / -1,986.4, +29.4 / +6.0
   * - global route overflow, routing use
     - 0, 25.32%
     - 0, 24.95%
   * - placement, clock tree, global route (s)
     - 343, 177, 119
     - 592, 406, 295

Every failing endpoint lies in the builder's pass check: the read sequencer
(``read_address``, ``read_following``), the walk positions, the bank write
registers, the clear range, the built-brick queue. Each path starts at a key
buffer macro's clock pin. At the clock tree stage the worst one reads:

::

   u_ingest.u_buffer_0.u_macro/clk        364.0   (four CTS delay buffers and the ICG)
   u_ingest.u_buffer_0.u_macro/rd_out[58] 603.8   (clock to output 239.8)
   24 cells of word select, key compares, pass result, sequencer enable
   u_builder.read_address[8]/D           1227.0
   capture clock at u_builder.read_address[8]/CLK 298.8, required 1178.5
   slack                                  -48.5

The logic is seven cells longer than route_7's worst path (17 cells, from the
same macro to ``waiting_brick``), and the macro's clock arrives 65 ps after
the builder's. The tree builder balances each macro's clock gate against the
register leaves, so four delay buffers stand in front of the key buffers'
gates, and the gate and the macro pin add 37 ps. The same macros' input
pins, which take the ingest's write data and the builder's read address, had
between 77 and 166 ps of setup slack at that stage, while their outputs were
45 to 53 ps short.

A netlist of the same logic with two small changes elsewhere in the ingest
(the same-cycle free of ring words and two unused signals) placed at +5.8 ps
on this outline before the freeze, so about 60 ps of this path moves with
synthesis from one netlist to the next. The path has no margin to spare for
that.

Cause and fix
-------------

The read side of each key buffer macro is short by what its write side has
spare, so the fix is a useful skew at the macros rather than more logic in
the RTL: after the tree is built, each key buffer's clock gate is moved up
the delay chain in front of it by half the difference of the macro's worst
input and output slacks, to the net that arrives nearest that target, and
buffers left without a load are removed (``flow/stages/macro_skew.tcl``,
called from the clock tree stage; the leaf balance of the tree stage and of
the ECO leaves those four clock pins early). Tried on route_8's stitched
database in a scratch folder (one clock tree stage each):

.. list-table::
   :header-rows: 1

   * - run
     - clock tree WNS / TNS (ps)
     - macro advances (ps), buffers 0 to 3
   * - route_8
     - -48.5 / -1,997.6
     - none
   * - first rule, earliest net no earlier than the target
     - -11.4 / -64.7
     - 47, 65, 65, 89
   * - nearest net to the target (kept)
     - +9.1 / 0
     - 67, 65, 63, 89

With the first rule, global route on that clock tree read +2.3 ps, TNS 0,
hold +28.2 ps at SS and +6.1 ps at FF, overflow 0, antennas 0. The kept rule
gained 20 ps more at the clock tree stage, and global route on its tree read
+11.5 ps, TNS 0, hold +28.2 ps at SS and +6.1 ps at FF, overflow 0. The
macros' input pins keep their slack less the advance. route_9 runs the kept
rule from a clean checkout.

Placement of the new logic
--------------------------

The placer puts the write queue beside the key buffers at the stream pins
and spreads the store from the key buffer outputs to the walker. Registers of
each group on route_8's placed database (route_9 places identically):

.. list-table::
   :header-rows: 1

   * - group
     - flops
     - x median, 10% to 90% (um)
     - y median, 10% to 90% (um)
   * - write queue entries
     - 154
     - 29.9, 27.4 to 32.8
     - 89.8, 77.5 to 103.1
   * - write stage (pin register)
     - 77
     - 18.8, 16.4 to 28.5
     - 97.2, 93.2 to 113.1
   * - descriptors
     - 96
     - 35.1, 31.5 to 43.3
     - 123.1, 116.4 to 128.2
   * - store
     - 130
     - 66.2, 37.4 to 88.3
     - 49.5, 14.8 to 86.1
   * - window stage's raw copy of the store
     - 65
     - 86.0, 76.1 to 90.9
     - 76.1, 62.4 to 87.2
   * - builder
     - 1,673
     - 86.2, 36.9 to 106.1
     - 50.0, 11.6 to 82.1

The buffer channel lies between x = 25.9 and 39.9 um, the key buffers up to
y = 91.6 um and the gap at the stream pins above them, and the central
channel between the bank columns at x = 65.0 and 116.3 um. The store has no
region of its own, and its key registers sit near the key buffer outputs
that load them, west of the western bank column.
