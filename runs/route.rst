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
