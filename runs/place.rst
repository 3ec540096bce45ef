Floorplan and placement of the full netlist
===========================================

Each run takes the eight-lane netlist from ``make synth`` through the stages
in ``flow/stages`` (floorplan, macros, pins, taps, grid, scan flop swap,
timing-driven placement with repair) at four threads. The outline is sized
from the netlist at 52% start utilization with a 1.5 ratio, so the die grows
by a fraction of a micron whenever the netlist grows.

place_1: first placement
------------------------

The first real netlist placed at -1.9 ps, with its worst path from
``rec_ready`` into the output queue's free-space counter, the same path that
synthesis had shown missing by 52.6 ps with no wires::

   Startpoint: rec_ready (input port clocked by core_clk)
   Endpoint: u_outq.free_space[8]$_SDFF_PP0_
                                 -1.9   slack (VIOLATED)

Repair closed most of it by upsizing, which left no margin for the clock
tree. We took ``rec_ready`` off the counter in the RTL (eeb5ae2): it now only
decides whether the output register loads, and a skid register holds the
beat that the consumer refused.

place_2: after the skid stage
-----------------------------

The worst paths moved to the builder's read of the key buffers, where the
macro's clock-to-output (218 ps, 240 ps with the 10% derate) takes a quarter of
the period::

   Startpoint: u_ingest.u_buffer_3.u_macro
   Endpoint: u_builder.write_data[0][30]$_DFF_P_
       239.8  239.8 ^ u_ingest.u_buffer_3.u_macro/rd_out[14] (fakeram_256x64)
                              -1.1   slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - figure
     - place_1
     - place_2
   * - WNS / TNS (ps)
     - -1.9 / -7.0
     - -1.1 / -1.8
   * - instances, taps and macros included
     - not counted
     - 50,676
   * - RVT / LVT / SLVT cells
     - not counted
     - 79.3 / 20.6 / 0.04%

The global-route estimate (``make place_reports``, 36 minutes) ran on the
database of place_1, in which the stacked macros of each column abutted. It
overflowed on 6,025 edges, 4,944 of them on M6::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M5              498529        314636           63.11%             2 /  4 / 178
   M6              402887        129731           32.20%            12 /  2 / 4944
   M7              431341        130394           30.23%             3 /  3 / 328
   Total          2823329       1445158           51.19%            30 / 12 / 6025

With gaps of 4.32 um between stacked macros (an intermediate netlist, not a
row of the table) the overflow fell to 2,793 edges, M6 2,218. The estimate on
place_5 follows below.

place_4: the flow guard and the grid
------------------------------------

The flow guard (``make guard``) was added for this run. On the placed
database of place_2 it found 12,066 supply pins of repair buffers and ties on
no net, because repair adds cells after the grid is connected. The placement
stage now runs ``global_connect`` after repair, and the guard is clean on
place_4. On a spoiled copy it fails on each of its four rules (unmatched SDC
name, lost clock, macro off the core, cut supply).

The grid stage failed once on the new netlist::

   [WARNING PDN-0178] Remaining channel (12.3120, 150.2840) - (28.6320, 153.4600) on M5 for nets: VDD
   [ERROR PDN-0179] Unable to repair all channels.

The 0.2 um larger die had moved the 4.32 um gap between the stacked FIFOs off
every VDD strap of the 5.4 um M5 pitch. Gaps of 0 and 6.48 um both built; we
kept 6.48 um, one strap pitch plus a pair, because the gaps carry horizontal
wires across the macro columns.

Placement then met setup at +0.2 ps with no negative slack, but the floorplan
check failed twice::

   FAIL  VDD M8 pitch over the bank column at x 116.5 um: 10.00 um
   FAIL  every scan flop's SE driven from scan_en (108: u_compactor.arrival_block[142]$_DFF_P_, ...)

The M8 straps stopped at x = 120.4 um, short of the eastern bank column that
is flush with the core edge, because pdngen trims each strap at its last M9
crossing. Extending them to the die edge made M8 block pins, which the check
refuses too (run place_5), so the grid is now built without trimming and the
straps reach the core edge on both sides. The scan enable reaches 108 flops through 22 buffers in
series, past the check's walk of 20; the check now walks 64. Repair builds such
chains because the flow keeps scan enable out of setup repair in the
functional mode. The shift mode times it at 10 ns, so the chain is slow but
legal; the clock-tree stage should replace it with a tree.

place_5, with both fixes, passes the flow guard, the floorplan and scan
check and the early sign-off run, and fails both checks on their spoiled
copies as it should. Setup at SS is +0.2 ps with no negative slack, 78.4% of
the cells are RVT, 21.5% LVT and 13 cells SLVT, and the placed utilization
(cells, taps and macros) is 54.7%.

.. image:: place_5.png
   :width: 40%

A clean checkout of 451420f under ``.ci/run`` with an empty HOME took 21
minutes and gave the same results (7 passed, 1 failed, the floorplan check).

Congestion of place_5
---------------------

The estimate on the database of place_5 (run from a copy, 31.5 minutes)
overflows on 867 edges::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M4              462752        214653           46.39%             4 /  0 / 102
   M6              407405        114873           28.20%             7 /  1 / 680
   M7              436930        101717           23.28%             1 /  2 / 30
   Total          2865157       1398029           48.79%            16 /  7 / 867

The grid is not the main cause. Global routing derates M6 and M7 by 32.5%,
against 25 to 27% on M2 to M5, so the stacked vias from M5 to M8 take about 7%
of M6. The demand is the cause: 1,764 signal nets span the western bank column
and 1,355 the eastern column of the buffer and FIFO pair, with pins on both
sides, where the plan counted about 300 (the builder's key words and the four
records). Most of their drivers are unnamed compactor and output-queue gates
that the placer spreads west of the banks. The fix has to keep that logic in
the central channel and the port strip, for example by placement regions for
the compactor and the output queue's read side, and it must be judged on the
next congestion estimate before detailed routing.

Keeping the crossbar between the banks
--------------------------------------

The crossing count of a placement (signal nets whose pins lie on both sides
of a macro column) takes a minute, so we judged the fixes by it before paying
for a global route. Each run below starts from the scan-swapped database of
the flow at 4ccf16e, which matches place_5, with four threads.

A placement region for the compute units failed twice. Labelling every gate
with the unit of the nearest register or macro that it feeds put 38,924 cells
(5,508 um2) into a region between the bank columns. With the stock padding of
one site on each side the region read 76% full, and the global placer stopped::

   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

Without padding (place_A, density 0.72) and with one site on one side
(place_B, 0.78) it ran past 2,000 iterations with its overflow stuck at 0.50
and four times the usual wirelength, and we stopped both. A region holding only
the compactor's 2,316 registers (place_E) placed, but detailed placement then
refused to put any other cell inside it (DPL-0036 on 47 window registers and
repair buffers), so a region here acts as a fence for everyone else.

The crossing count showed the real cause. With no region and a density of
0.75 without padding (place_C), which leaves the central channel room for all
of its logic, 1,508 of the 1,648 nets over the western bank column still ran
from compactor gates to compactor gates. 188 of the compactor's 192 record
registers had been placed west of the banks, beside the FIFOs that they feed,
and the crossbar's wide inner levels followed them across. A record register
has one net toward the crossbar and one toward its FIFO, so wirelength alone
does not care where it sits, but routing does.

place_F holds the record registers (FIRM) during global placement in four
columns beside the north end of the western bank column and releases them for
legalization and repair. The records then cross and the crossbar stays put.

.. list-table::
   :header-rows: 1

   * - run
     - setting
     - nets over the western bank column
     - over the pair's eastern column
     - HPWL (um)
     - setup WNS (ps)
   * - place_5
     - density 0.62, padding 1 + 1
     - 1,762
     - 1,355
     - 514,794
     - +0.2
   * - place_C
     - density 0.75, no padding
     - 1,648
     - 1,078
     - 411,325
     - +20.2
   * - place_D
     - density 0.80, padding 1 + 0
     - 1,679
     - 1,131
     - 418,402
     - +12.8
   * - place_F
     - place_C with the record registers held
     - 417
     - 129
     - 362,609
     - +0.4

place_F's settings went into ``flow/stages/place.tcl``.

Not checked yet
---------------

- Hold before the clock tree shows only the pin registers (-1.9 ps on
  ``key_data`` with ideal clocks).
- No detailed routing and no DRC.
- The scan chains are not stitched. The check notes this and does not fail on
  it.
