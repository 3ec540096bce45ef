Clock tree trials on route_2's placed database
==============================================

route_2 signed off with one clock pin over the 60 ps slew limit at TT and a
register skew of 77.8 ps at SS and 62.1 ps at FF (``make check_clock``,
placement estimate), and its clock-tree stage added 1,036 hold buffers. We
ran the clock-tree stage again on route_2's ``8_chains.odb`` with one change
at a time, read the tree, and kept what the readings supported. Every trial
is one stage run at four threads, measured by ``make check_clock`` at SS and
FF and by a TT query of every clock pin's slew with clock wires on M5.

Causes
------

* The ring's reset synchronizer sits at the south edge beside the ring pins,
  80 um from the other 76 ring registers. The ring tree's region then spans y 2
  to 104 um, and its leaf buffers land 25 to 35 um from their sinks. The
  failing leaf reached about 145 um.
* The placer left four macro clock gates 24 to 55 um from their macro pin.
  Read from route_2's SPEF at TT, bank 1 and bank 4 write clocks had 94 and
  68 ps of slew. Sign-off's clock slew check reads the 5,710 register clock
  pins, so it did not count them.
* The tree builder balances the gated branches against the free registers
  with its own wire estimate. Read with the fitted clock wires, the free
  registers arrive at 333 to 371 ps, the gated ones at 340 to 392 ps and the
  macro pins at 374 to 396 ps. One register, ``u_compactor.data_slot``, was
  left alone on a trunk net at 317.9 ps.

::

    skew balance pass 1: latest 397.1 ps, 1357 pins on 153 nets before 352.1 ps
    skew balance pass 2: latest 397.1 ps, 10 pins on 3 nets before 352.1 ps
    skew balance buffers: 156
    [INFO RSZ-0032] Inserted 79 hold buffers.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - skew SS / FF (ps)
     - worst insertion SS (ps)
     - worst TT clock slew (ps)
     - hold buffers
     - stage WNS (ps)
   * - t0
     - route_2's stage again
     - 77.8 / 62.1
     - 395.7
     - 151.9
     - 1,036
     - +8.4
   * - t1b
     - ring reset synchronizer on its own buffer
     - 77.8 / 62.1
     - 395.7
     - 90.2
     - 1,015
     - +8.4
   * - t2
     - t1b with the skew balance
     - 44.5 / 42.3
     - 395.7
     - 90.2
     - 344
     - +5.7
   * - t3
     - t2 with every macro gate moved to its pin
     - 45.6 / 54.4
     - 407.8
     - 54.9
     - 679
     - +13.2
   * - t4
     - t3 with macro sink clustering (4, 30 um)
     - 52.0 / 40.0
     - 428.1
     - 43.2
     - 1,623
     - +11.7
   * - t8
     - t2 with only the gates over 20 um moved
     - 45.9 / 50.8
     - 401.4
     - 62.2
     - 137
     - +0.5
   * - t9
     - t2 with macro sink clustering (4, 50 um)
     - 42.9 / 34.9
     - 398.6
     - 90.3
     - 141
     - +2.6
   * - t10
     - t8 with clock buffers over 50 ps at SS sized to BUFx16f
     - 45.7 / 52.0
     - 392.1
     - 52.5
     - 79
     - +16.9
   * - t11
     - t10 with a 12 um gate distance
     - 47.3 / 46.3
     - 402.9
     - 47.3
     - 1,185
     - +11.1

The stage now equals t10, and a run of the committed script on the same
input gave the same figures. The hold buffer count fell, but the hold repair
added 1.3% of area in t10 as in t0: most hold misses before repair are at the
macro inputs (1,862 endpoints in t10, 2,098 in t0, worst -37.8 and -38.7 ps at
``u_outq.u_fifo_1.u_macro/raddr_in[0]``), which need about 50 ps of hold
whatever the skew, and t10's repair used fewer but larger cells. A buffer inserted before the tree (t1) made the
tree builder skip ``ring_clk`` (CTS-0105), so the synchronizer goes back on
the port net after the tree. ``-delay_buffer_derate 0.5`` changed nothing.

Notes
-----

* The skew figures are the clock check's placement estimate with the fitted
  clock wires. The fitted table reads clock-pin slew about 2.5 times the SPEF
  figure (bank 1 write clock 226 ps against 93.7), so slew was judged with
  clock wires on M5, which read 90.2 ps there. The clock check on the routed
  database uses the sign-off SPEF.
* Nothing here was routed. Skew balance and gate moves are judged again on
  the next routed run.
* Not tried: ``-balance_levels``, register sink clustering size and diameter,
  buffer distance, other clock NDRs, and useful skew.
