First synthesis and the lane count
==================================

We synthesized the full-size RTL with ORFS at the WC (SS) corner, flat, RVT
and LVT, for both lane counts that divide a window's eight parents. The
counts come from ``flow/synth/count_cells.py`` on ``1_2_yosys.v`` and include
buffers, inverters, ties, clock gates and the 16 macros.

.. list-table::
   :header-rows: 1

   * - RTL
     - LANES
     - instances
     - flops
     - logic cells (signoff's count)
     - synthesis time
   * - 0507f12 (first synthesis)
     - 8
     - 40,254
     - 5,283
     - 35,904
     - 2 min
   * - 0507f12 (first synthesis)
     - 4
     - 40,577
     - 5,195
     - 36,131
     - 2 min
   * - builder and compactor as finished, before the output skid stage
     - 8
     - 44,666
     - 5,527
     - 38,898
     - 124 s
   * - same
     - 4
     - 44,874
     - 5,444
     - 39,000
     - 116 s
   * - eeb5ae2
     - 8
     - 45,600
     - 5,720
     - 39,539
     - 106 s
   * - eeb5ae2
     - 4
     - 45,568
     - 5,633
     - 39,537
     - 101 s

The two lane counts give the same size within 0.5% in every pair, and the
sign of the difference changes between pairs. Four lanes save nothing,
because the logic that steers each half window to the lanes costs about as
much as the four lanes it removes. The lanes are small next to the
compactor, whose queue keeps one 216-bit block per entry in place of 64
masks.

We set ``LANES`` to 8. On the RTL that goes forward (eeb5ae2) it is the count
nearest 48,000 (2,400 short against 2,432 for four lanes), and it keeps one
window per cycle. Placement adds taps, ties and port buffers, and the placed
design of run ``place_2`` holds 50,676 instances. Nothing was padded or cut
to reach the size.

At four lanes the bench also came out worse on the RTL of that time: the
port-side latency reached the 24-cycle bound exactly, and the ``ring`` run
with seed 2 missed its watchdog because a stream of dropped one-beat bricks
ran at one brick per 8 cycles.

Timing of the netlist
---------------------

``make synth-timing`` (OpenSTA, SS, ideal clocks, no wires,
``constraints/func.sdc``) on eeb5ae2 at eight lanes::

   tns max 0.0
   wns max 0.0
   worst slack max 88.7
   worst slack min -20.3

Before eeb5ae2 the worst path ran from ``rec_ready`` into
``u_outq.free_space`` through 14 cells and missed by 52.6 ps. The output
queue now takes ``rec_ready`` into a skid stage, three gates from the pin,
and that path has +393 ps. The hold miss is ``key_data`` into its pin
registers with ideal clocks, left to hold repair after the clock tree.
