route_9
=======

route_9 is the closure run of release 1.3: a clean clone of 249ab81 with an
empty build folder, ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``
(6,162 s). It carries the RTL frozen at 1eaa1f3 with the small-brick store
and the key ring, the outline sized from that netlist, and the clock tree
stage's advance of the four key buffer macros' clocks that route_8 called
for. Placement is route_8's, stage for stage, and applied route_7's latency
file in the same way (5,381 of 5,888 register and macro clock pins from the
file, 507 at the clock's mean, 50 of 55 clock gate pins, 51 names of the file
missing).

Judged before detailed routing
------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - route_7
     - route_8
     - route_9
   * - placement WNS / TNS (ps)
     - +14.8 / 0
     - -59.7 / -3,703.7
     - -59.7 / -3,703.7
   * - key buffer clocks advanced (ps)
     - none
     - none
     - 67, 65, 63, 89
   * - clock tree WNS / TNS (ps), hold
     - +35.1 / 0, +15.0
     - -48.5 / -1,997.6, +14.7
     - +9.1 / 0, +14.7
   * - global route WNS (ps), hold SS / FF
     - +40.7, - / +4.3
     - -42.7, +29.4 / +6.0
     - +11.5, +28.2 / +6.1
   * - global route overflow, routing use
     - 0, 25.32%
     - 0, 24.95%
     - 0, 24.94%
   * - placement, clock tree, global route (s)
     - 343, 177, 119
     - 592, 406, 295
     - 597, 290, 180

With overflow 0 and setup met at the tree stage and at global route, the run
went on. The reading at placement is the latency file's: it still places the
key buffers' clocks where route_7's tree put them, 65 ps after the builder's
registers, and the advance comes only with the tree.

Stages after global route
-------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - route_7
     - route_9
   * - detailed route markers by iteration, time
     - 20,158 / 3,476 / 3,137 / 97 / 5 / 5 / 0, 1,330 s
     - 20,379 / 3,973 / 3,419 / 163 / 11 / 1 / 1 / 0, 1,522 s
   * - ECO stage
     - 2 cells, 41 nets released, no balance buffer, 194 s
     - 7 cells, 13 nets routed, 58 released, no balance buffer, 343 s
   * - ECO estimate after repair, setup SS / hold FF (ps)
     - +27.5 / +5.4
     - +8.5 / +5.1

Sign-off
--------

``make signoff`` ran ``signoff run --record`` with the pending list of
249ab81: ``SIGNOFF FAIL``, 25 checks passing, failed ``drc`` (one marker of a
rule that stock blocks do not break) and ``goals`` (the die area, whose
pending row carried the wrong item name). Both are listed in
``signoff/pending`` at 8af651a, and ``signoff run`` on route_9's database
with that list gives ``SIGNOFF OPEN``, 26 checks passing, open only on ``drc`` and ``goals`` (1,158 s at ``-j 6``). The throughput goal passes:
``bench_rate_pct`` 99.60 (sparse_submanifold).

.. list-table::
   :header-rows: 1

   * - figure
     - route_7
     - route_9
   * - setup at SS, func / shift (ps)
     - +27.5 / +647.2
     - +8.4 / +639.6
   * - hold at SS / TT / FF (ps)
     - +25.9 / +15.5 / +5.4
     - +28.8 / +17.0 / +5.1
   * - worst setup path
     - key buffer 0 to the builder's ``clear_to``
     - key buffer 0's ``rd_out[58]`` to the builder's ``read_address[8]``
   * - router markers / DRC deck markers / LVS shorts and opens
     - 0 / 0 / 0
     - 0 / 1 (V1.S.2) / 0
   * - clock skew at SS / FF, own check (ps)
     - 46.9 / 31.4, macros counted
     - 37.5 / 35.2, macros apart (68.9 at SS with them)
   * - mean / worst register insertion at SS, own check (ps)
     - 323.6 / 350.0
     - 317.6 / 338.9
   * - macro clock pins at SS (ps)
     - 298.4 to 350.2
     - 272.5 to 341.4 (the key buffers earliest)
   * - port skew at SS, clock slew at TT (ps)
     - 15.5, 44.2
     - 16.8, 35.3
   * - worst slew, capacitance
     - 251.4 ps, 15.1 fF
     - 252.9 ps, 14.7 fF (limits 320 ps, 23.0 fF)
   * - static IR drop VDD / VSS
     - 0.59% / 0.54%
     - 0.60% / 0.57%
   * - power at SS, bench workload
     - 68.9 mW (57.0 mW in the macros)
     - 69.5 mW (57.4 mW in the macros)
   * - instances at synthesis, placed standard cells, cell area
     - 42,179, 50,368, 6,630.0 um²
     - 44,444, 53,164, 7,063.1 um²
   * - flops, SLVT share, start utilization
     - 5,494, 2.48%, 51.85%
     - 5,950, 3.07%, 51.91%
   * - die
     - 123.984 x 185.976 um (23,058.0 um²)
     - 125.712 x 188.568 um (23,705.3 um², listed)
   * - ``bench_rate_pct``, strict bound
     - 76.34, 71.93
     - 99.60, 75.68
   * - port latency, window latency (cycles)
     - 19, 10
     - 19, 10
   * - bench simulation (twelve runs)
     - 27.1 s
     - 33.3 s (``signoff`` asks for 40 s)
   * - mutants all / control, coverage lines / branches
     - 29 of 30 / 20 of 20, 100% / 100%
     - 26 of 30 / 18 of 20 (one equivalent), 99.37% / 98.57%

The DRC marker lies at (46.17, 145.43) um beside the FIFO 3 read clock gate,
between a V1 cut of ``delaynet_21_core_clk`` at (46.233, 145.215) and one of
``delaynet_23_core_clk`` at (46.161, 145.449), two delay nets of the tree.
The detailed router closed with no violation, because its rules, from the
kit's technology LEF, hold no corner-to-corner spacing for V1 cuts. It lies
in window (4, 14), one of the 50 windows of the default draw
(``runs/route_9_drc_windows.txt``): columns 3 to 11 and rows 0 to 18, no
window of columns 0 to 2 or of column 12 except (0, 12). No further seed was
drawn.

The six mutants that the released bench leaves are those of the freeze's own
run (make bench-mutants): five fail the unit benches, which ``signoff`` does
not run, and mutant 104 sits in the write queue's second entry, which design
review row Z3 shows is never used. The uncovered lines and branches are the
same entry's.

Released bench
--------------

The released bench differs from 9c85f67's only in the two key-port checks of
design review row Z6 (commit 4db0a5f). ``git diff 9c85f67 --
tb/rebun_oct_tb.sv``:

.. code-block:: diff

   diff --git a/tb/rebun_oct_tb.sv b/tb/rebun_oct_tb.sv
   index 7df79ef..45e4b01 100644
   --- a/tb/rebun_oct_tb.sv
   +++ b/tb/rebun_oct_tb.sv
   @@ -339,6 +339,10 @@ module rebun_oct_tb;
      // PORT MONITOR
      bit checks_armed = 0;
      bit key_in_brick = 0;
   +  bit offer_pending = 0;
   +  int offer_epoch = 0;
   +  logic [63:0] offer_data = '0;
   +  logic offer_last = 1'b0;
      bit hold_pending = 0;
      int hold_epoch = 0;
      logic [191:0] hold_data = '0;
   @@ -350,8 +354,15 @@ module rebun_oct_tb;
        if (checks_armed) begin
          if (!core_rst_n && (key_ready || rec_valid))
            fail($sformatf("key_ready %b rec_valid %b during the core reset", key_ready, rec_valid));
   -      if (key_in_brick && core_rst_n && !key_ready)
   -        fail("key_ready fell inside a brick");
   +      // key_ready may fall inside a brick, and the source must then hold its beat until it is taken.
   +      if (offer_pending && offer_epoch == reset_epoch && core_rst_n &&
   +          (!key_valid || key_data != offer_data || key_last != offer_last))
   +        fail($sformatf("key beat let go inside a brick before it was taken: valid %b data %016h last %b, offered %016h last %b",
   +                       key_valid, key_data, key_last, offer_data, offer_last));
   +      offer_pending = key_in_brick && key_valid && !key_ready && core_rst_n;
   +      offer_data = key_data;
   +      offer_last = key_last;
   +      offer_epoch = reset_epoch;
          if (hold_pending && hold_epoch == reset_epoch && (!rec_valid || rec_data != hold_data))
            fail($sformatf("record beat changed while rec_ready was low: %b %048h, held %048h", rec_valid, rec_data, hold_data));
          hold_pending = rec_valid && !rec_ready;
   @@ -1409,6 +1420,8 @@ module rebun_oct_tb;
      task automatic run_backpressure();
        int first;
        int count;
   +    int held_bricks;
   +    int held_beats;
        load_set("small", first, count);
        watchdog_ns = 600000.0;
        configure(2, 1);
   @@ -1424,9 +1437,15 @@ module rebun_oct_tb;
        send(find_brick("surface_small"));
        send(find_brick("wall_dense"));
        send(find_brick("single_core"));
   -    wait_cycles(4000);
   -    if (key_ready)
   -      fail("key_ready is high with both key buffers full and rec_ready held low");
   +    send(find_brick("wall_dense"));
   +    send(find_brick("single_core"));
   +    wait_cycles(3000);
   +    held_bricks = bricks_accepted;
   +    held_beats = sending_beats;
   +    wait_cycles(1000);
   +    if (key_ready || !key_valid || bricks_accepted != held_bricks || sending_beats != held_beats)
   +      fail($sformatf("key port still open after 4000 cycles of rec_ready low: key_valid %b key_ready %b, %0d new bricks in the last 1000 cycles",
   +                     key_valid, key_ready, bricks_accepted - held_bricks));
        ready_percent = 100;
        wait_drain("long back-pressure", 30000);
    

On route_9's RTL the bench's twelve runs pass with 33.3 s of simulation.

.. image:: route_9.png

The static drop maps (each scaled to its own worst drop) are
``route_9_ir_vdd.png`` and ``route_9_ir_vss.png``.

Own checks
----------

``make signoff`` ran the own checks of 249ab81. Four of them failed there,
two of them on faults of the checks themselves, which later commits fixed
and which were then run again on route_9's database and netlists:

.. list-table::
   :header-rows: 1

   * - check
     - in ``make signoff``
     - result
   * - ``scan_sim``
     - pass
     - 16 chains (391 to 392 flops, chain 15 76), 5,946 scan flops, 0 mismatches
   * - ``xcheck``, ``xcheck_final``
     - fail, then pass
     - the queue test expected the port to refuse a fifth brick, the rule of
       the two key buffer slots; with the test following the ring (8af651a)
       both netlists pass, two bricks taken and the next refused for 300
       cycles
   * - ``check_targets``
     - pass
     - SLVT 3.07%, start utilization 51.91%, placed 58.10%, no unlisted cell
   * - ``check_clock``
     - fail, then pass
     - the check counted the macros' clock pins among the registers (68.9 ps
       at SS, set by the advanced key buffers); without them (9d7a336) 37.5
       ps at SS and 35.2 ps at FF, insertion 317.6 / 338.9 ps
   * - ``check_latency``
     - pass
     - port latency 19 cycles (16 for one-beat bricks through the store),
       window latency 10 cycles
   * - ``views_check``
     - pass
     - read-back slack equal to sign-off's (0.000 ps) in every mode and corner
   * - ``rc_check``
     - fail, listed
     - RC table: M6 capacitance -5.6% (limit 5%), every other layer within
       2.6%; net estimate 77.8% of 6,673 nets over 20 um within 10% (route_7
       78.5%)
   * - ``drift_check``
     - fail, listed
     - inside each margin: synthesis 91.4% (95th percentile 283.3 ps against
       274), placement 99.9%, clock tree 100.0%, global route 100.0%

The drift at synthesis and placement is read with route_7's latency file,
which places the key buffers' clocks 63 to 89 ps later than route_9's tree
does and gives 507 new or renamed clock pins the clock's mean. Its remedy,
the latency file and margins refitted from route_9 and a run from a clean
checkout, was not run in this release. Both misses stand in
``signoff/pending``.

Release run
-----------

``signoff run --release`` on route_9's database, with the pending list of
8af651a (1,138 s at ``-j 6``): ``SIGNOFF FAIL``, 26 checks passing, failed
only on ``drc`` (the V1.S.2 marker) and ``goals`` (the die area), both of
which it shows as listed; the throughput goal passes, and ``record`` matches
``runs/signoff.csv`` in 66 of 66 figures.
