route_11
========

route_11 is the release run of 1.5: a clean clone of fa9a6af with an empty
build folder, ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``. It builds
release 1.4's database again from the same RTL, bench and flow (no base input
has changed since route_10), runs ``signoff`` and the own checks on it, and
then applies functional ECO 1 on its final database (design review row Z4;
*Rebun-OCT functional ECO 1*) and runs ``signoff`` on ``rebun_oct_eco1`` and
the own checks on the ECO database, which is the hand-off.

The patch
---------

The RTL change is ``eco/oct_ingest.patch``, read in full against the Key
errors row and the write queue (design review rows Z14 to Z19). It touches
only ``key_ready``'s next state:

.. code-block:: diff

   --- a/rtl/oct_ingest.sv
   +++ b/rtl/oct_ingest.sv
   @@ -468,12 +468,24 @@
      assign ready_idle = room_idle & (~at_boundary | (config_open & (descriptors_kept != 3'd4)));
      assign ready_accept = room_accept & (~key_last | (config_open & (descriptors_kept + {2'd0, at_boundary} != 3'd4)));
    
   +  // Beats past the 512th (index 512 on) take no ring word, and only the last of them a queue place, so the port
   +  // takes them whatever the ring and the queue hold. beat_count is the index that follows the last checked beat,
   +  // held at 512 once past. Without a transfer the next beat follows the one in check (index beat_count, or 0 for
   +  // a first beat), or with none in check has index beat_count. With a transfer it follows the beat taken now,
   +  // one index further on, unless that beat has key_last.
   +  logic past_idle;
   +  logic past_accept;
   +
   +  assign past_idle = ~at_boundary & (beat_valid ? (~beat_first & (beat_count[9] | (&beat_count[8:0]))) : beat_count[9]);
   +  assign past_accept = ~at_boundary & ~key_last
   +    & (beat_valid ? (~beat_first & (beat_count[9] | (&beat_count[8:1]))) : (beat_count[9] | (&beat_count[8:0])));
   +
      always_ff @(posedge clock) begin
        if (reset) begin
          key_ready <= 1'b0;
          at_boundary <= 1'b1;
        end else begin
   -      key_ready <= accept ? ready_accept : ready_idle;
   +      key_ready <= accept ? (ready_accept | past_accept) : (ready_idle | past_idle);
          at_boundary <= at_boundary_next;
        end
      end


Judged before the run
---------------------

The stage was judged on a scratch copy of route_10's final database (run
eco_trial, eight threads for the routing session, four for the finishing
stage).

* First placement: every cell went to the stretch nearest the mean of its
  drivers, which put ``eco1_reset_n`` at (66.3, 56.7) um beside the core
  reset's buffer and pulled ``eco1_ready_next`` 1.4 um off its drivers. A
  net whose driver lies more than 10 um from ``key_ready``'s register is now
  joined where it passes that register, and every cell lies within 1.1 um of
  its drivers, in x 27.2 to 31.9 um and y 105.3 to 116.1 um.
* Cells and nets shared names, so the SPEF's internal nodes (``NAME:50``)
  read as pins of the cell and were dropped with STA-1652. The nets are now
  ``eco1_NAME_y``.
* Final trial: 14 cells, 18 fill cells given way, 32 nets routed (14 new and
  18 with a new pin), 48 crossing the new cells and none of them moved, 0
  router markers, 0 cells moved, 172 s; the finishing stage refilled the
  stretches. ``signoff run --only frozen,equiv,rtl,goals``: equiv, frozen and
  rtl pass; cells_added 14, cells_removed 0, cells_moved 0, nets_rerouted 32,
  the frozen figures leaving fill out. The goals were then set from the
  patch's size (14 cells, none removed, none moved, at most 40 nets), and the
  fill exception that the configuration had carried was dropped.

.. list-table::
   :header-rows: 1

   * - touched path, extracted (ps)
     - route_10
     - eco_trial
   * - worst setup at SS, worst hold at FF
     - +20.6, +5.3
     - +20.6, +5.3
   * - ``key_ready`` register D, setup at SS / hold at FF
     - +89.0 / +30.8
     - +54.4 / +26.0
   * - ``key_ready`` output, setup / hold
     - +240.9 / +87.2
     - +233.4 / +94.0
   * - ``key_valid`` input, setup / hold
     - +160.2 / +13.2
     - +150.6 / +18.4
   * - ``key_last`` input, setup / hold
     - +266.7 / +17.8
     - +224.8 / +21.4
   * - through any patch cell, setup / hold
     -
     - +54.4 / +26.0 at worst

The patched copy on the same build (``signoff run signoff/rebun_oct_eco1.toml
--only lock,design,bench,mutants,coverage``): the released bench passes, 16
of 16 items; coverage 99.37% of lines and 98.57% of branches, as on route_10;
mutants 26 of 30 and 17 of 20 in control (+1 equivalent), against 18 of 20
on route_10. The new survivor lies in the patch (``beat_first`` stuck at 1 in
``past_accept``), since the released bench never streams past the 512th beat
behind a full ring; the patched ring bench fails on it (``make
eco1-unit-bad``: 88 beats past the 512th taken in 132 cycles).

Base: release 1.4 again
-----------------------

No input of the base has changed since route_10, and the base repeats it
exactly: the final database is byte for byte route_10's (the same MD5 for
``rebun_oct.odb``, ``rebun_oct.def`` and ``rebun_oct.gds``), the detailed
router's marker counts pass by pass are route_10's (24,225, 6,217, 5,424 and
on), and every figure of ``signoff run`` on ``rebun_oct`` equals route_10's
except the bench's wall-clock simulation time. Its rows of
``runs/signoff.csv`` are unchanged by the record.

``signoff run`` on ``rebun_oct`` inside ``make signoff``: **SIGNOFF PASS**, 27
checks passing; not applicable: lock (the clone has no lock beside it;
``signoff lock`` passes in the project), frozen, antenna, rebuilt, levels,
faults, record. The own checks on the base give route_10's figures: scan_sim (16 chains, 0
mismatches), xcheck and xcheck_final, check_targets (SLVT 3.59% of 53,816
cells, start utilization 51.91%), check_clock (SS worst insertion 347.8 ps,
skew 39.4 ps; FF skew 28.5 ps), check_latency (19 cycles, window issue to
first record 10), views_check (read-back slack matches sign-off), drift_check
(every stage at least 95% inside its margin) and rc_check's RC table (every
layer within 5%) pass. rc_check fails on the net estimate alone, 79.0% of
5,289 nets within 10% (listed, as on route_10); ``make signoff`` counts it as
its one failed step of the base.

ECO stage
---------

The ECO's stage, finishing stage and GDS on route_11's base repeat the trial
on route_10's database exactly (the same MD5 for the ECO's DEF and GDS):

* ``eco1_patch`` (eight threads, 175 s): 14 cells added, 18 fill cells given
  way, 0 cells moved, 32 nets routed (the 14 new nets and 18 with a new pin:
  ``beat_count``'s ten QN nets, ``beat_valid``, ``beat_first``,
  ``at_boundary``, the buffered ``key_valid`` and ``key_last``, the gated
  ready, the core reset and the released D), 48 nets crossing the new cells
  and none of them moved, 0 router markers.
* ``eco1_finish`` (117 s): fill placed again in the opened stretches,
  extraction, and the flow's report at +20.6 ps setup at SS, +20.1 ps hold at
  SS and +5.3 ps at FF, unchanged.
* Synthesis of the patched RTL: 44,507 cells (44,444 for the released RTL),
  160 s.

The cells and the derivation of the gate change are in *Rebun-OCT functional
ECO 1*, Gate change. In short, ``key_ready``'s D becomes
``D_1.4 | (~at_boundary & ~reset & (accept ? ~key_last & A : I))``, with
``I`` and ``A`` the index terms of ``past_idle`` and ``past_accept`` taken
from ``beat_count``'s QN outputs, and the released D enters the last cell's
OR input, so the released function is kept as it was.

Timing of the touched paths (``make eco1-timing``, each corner in a session
of its own on the final database and its SPEF; full lines in
``route_11_eco1_timing.txt``):

.. list-table::
   :header-rows: 1

   * - path (ps)
     - before, SS setup
     - after, SS setup
     - before, FF hold
     - after, FF hold
   * - worst of the design
     - +20.6
     - +20.6
     - +5.3
     - +5.3
   * - ``key_ready`` register D
     - +89.0
     - +54.4
     - +30.8
     - +26.0
   * - ``key_ready`` output (375 ps budget)
     - +240.9
     - +233.4
     - +87.2
     - +94.0
   * - ``key_valid`` input
     - +160.2
     - +150.6
     - +13.2
     - +18.4
   * - ``key_last`` input
     - +266.7
     - +224.8
     - +17.8
     - +21.4
   * - worst through a patch cell
     -
     - +54.4
     -
     - +26.0

The longest path into ``key_ready``'s D stays the released one, from
``u_builder.command_tag[1]`` through the ring's count compare, and now passes
``eco1_ready_next`` (30.8 ps) in place of the released D's direct wire. The
``key_ready`` output loses 7.5 ps of setup, from the extra gate input and the
rerouted gated-ready net, and the longest path through the new index logic
(``eco1_count_low_n``) has +549.5 ps.

Sign-off of the ECO
-------------------

``signoff run signoff/rebun_oct_eco1.toml`` inside ``make signoff`` (recorded
into ``runs/signoff.csv`` beside the base's rows): **SIGNOFF PASS**, 28
checks passing; not applicable: lock (as above), antenna, rebuilt, levels,
faults, record. Against the base it adds frozen and equiv's proof against the
patched RTL:

* equiv: 5,978 registers' next states, 195 outputs, 5,950 clocks and resets
  and 2,052 macro inputs proved equal to the patched RTL's synthesis; rtl
  passes against the patched RTL.
* frozen, from the base's final database: ports, placement, clock tree, pins,
  pin order and outline unchanged; cells_added 14, cells_removed 0,
  cells_resized 0, cells_moved 0, nets_rerouted 32, every goal met.
* The released bench passes on the patched RTL in 30.0 s of simulation
  (base 29.2 s); rate 99.60, latency 19; coverage 99.37% and 98.57%; mutants
  26 of 30 and 17 of 20 control with one equivalent (base 18 of 20), the new
  survivor lying in the patch and failing the patched ring bench.

``signoff run signoff/rebun_oct_eco1.toml --release -j 4`` on the same
database in the clone, with its own ``--out``: **SIGNOFF PASS**, 29 checks
passing, record 66 of 66 items (the figures equal the ECO's rows of
``runs/signoff.csv``); not applicable: lock, antenna, rebuilt, levels,
faults.

.. list-table::
   :header-rows: 1

   * - figure
     - base (= route_10)
     - ECO
   * - setup at SS, func (shift) (ps)
     - +20.6 (+640.6)
     - +20.6 (+640.7)
   * - hold at SS, TT, FF (ps)
     - +20.1, +11.8, +5.3
     - same
   * - clock slew (ps), port skew (ps), sign-off skew (ps)
     - 42.9, 13.5, 40.9
     - 42.9, 13.5, 41.1
   * - static IR drop VDD / VSS
     - 0.60% / 0.58%
     - same
   * - power (mW)
     - 70.116
     - 70.116
   * - placed standard cells, cell area (um²)
     - 53,816, 7,126.1
     - 53,830, 7,127.5
   * - wire length (um), vias
     - 438,747, 656,443
     - 438,815, 656,644
   * - cells after synthesis
     - 44,444
     - 44,507 (patched RTL)
   * - router markers, DRC markers beyond a stock block (default draw)
     - 0, 0
     - 0, 0

The layout picture is ``route_11.png`` (the ECO's final database; the patch
cells sit at x 27 to 32 um, y 105 to 116 um, beside the key port's pin
registers).

Own checks on the ECO
---------------------

``make signoff`` then ran the ECO's views read-back and own checks (10,571 s
for the whole target at ``THREADS=8``; it reported one failed step, the base's
rc_check on the net estimate):

* eco1-views-check: the views of the ECO database read back, slack within
  0.000 ps of sign-off's in every mode and corner, and the LEF abstract equal
  to route_10's. Only the arcs of ``key_ready``, ``key_valid`` and
  ``key_last`` move (*Rebun-OCT integration notes*, Release 1.5).
* eco1-checks: scan_sim (16 chains, 5,946 flops, 0 mismatches), xcheck on the
  patched RTL's synthesis and xcheck_final on the ECO netlist (both resets
  together and ring first, with the queue), check_targets (SLVT 3.59% of
  53,830 cells, start utilization 51.91%), check_clock (SS worst insertion
  347.8 ps, skew 39.6 ps; FF skew 28.5 ps), check_latency (19 cycles, window
  issue to first record 10): all pass.
* Not run on the ECO: rc_check and drift_check, which judge the estimates
  ahead of routing that the ECO shares with the base (run on the base above).

On the patched copy of fa9a6af, outside ``make signoff``: ``make eco1-unit``
(6 of 6), ``make eco1-bench-lanes4`` (0 failed, rate 99.77),
``make eco1-bench-store`` (24 of 24 runs at both lane counts), ``make
eco1-ring``, ``make eco1-unit-base`` and ``make eco1-unit-bad`` (the Z4 test
passes on the patch and fails on the released RTL and on the surviving
mutant).

DRC windows
-----------

Further draws on the ECO's GDS, ``signoff run signoff/rebun_oct_eco1.toml
--only drc --seed N``, each with its own ``--out`` and three threads, five
lanes at most. They ran on a build whose ECO GDS has the same MD5 as
route_11's (the ECO of route_10's identical database), from beside route_11
until the draws ended. Every one of the 56 finished draws (seeds 2 to 37,
1001 to 1016, 2001, 2002, 3001, 3002) found 0 markers beyond a stock block.
In the order they finished, new windows per draw fell from 33 to 0 to 2 by
the twentieth draw, and eight draws in a row (seeds 32, 1014, 35, 34, 1015,
2001, 3001, 37) added none, so the rule of three in a row was met; the draws
then ran on until stopped, five left unfinished and not counted. 185 of 247
windows were checked (route_10: 174 after 31 draws). The four windows that
hold the patch cells (columns 2 and 3, rows 10 and 11) are among them. The 62
never checked lie mostly in columns 0, 1, 4, 5 and 12 (14 in the east edge
column), as the map in ``route_11_drc_windows.txt`` shows.

Commits after fa9a6af
---------------------

They change no input of a base stage or of the ECO: records, documents, the
README, and make targets that run benches on the patched copy
(``eco1-unit-bad``, now in CI, ``eco1-bench-lanes4``, ``eco1-bench-store``)
or draw the ECO's picture. Before fa9a6af, route_11 was started once on
a6a0cbb and stopped five minutes in, in synthesis, because the ECO's make
targets had taken the repair stage's name ``eco``; they were renamed and the
run started again in an empty build folder.
