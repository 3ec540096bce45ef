Rebun-OCT flow package
======================

Every stage after synthesis runs on four generated parts: a technology
set-up, the cell lists, a pre-route RC table and a setup margin for each
stage. The next block inherits all four. Each is a file made by a committed
generator, either from the installed ASAP7 kit or from this block's measured
runs, and each measured file names its generator and its run in its first
lines.

.. list-table::
   :header-rows: 1
   :widths: 16 32 28 24

   * - Part
     - Files
     - Generator
     - Made from
   * - Technology set-up
     - ``build/setup/tech.lef``, ``tracks.tcl`` and ``setup.tcl``
     - ``flow/setup/make_setup.py`` (``make setup``)
     - the kit's platform settings, technology LEF, track and tap scripts,
       layer RC, extraction rules and DRC deck
   * - Cell lists
     - ``build/setup/*.txt``, with the reason for every barred cell in
       ``barred.tsv``
     - ``make_setup.py``, with the deck screen of
       ``flow/setup/screen_cells.py``
     - the kit's Liberty, LEF and cell GDS
   * - Pre-route RC
     - ``flow/setup/rc_fit.tcl`` (in force as ``build/setup/rc.tcl``),
       ``flow/setup/rc_model.tcl`` and ``flow/setup/wire_load.tcl``
     - ``scripts/fit_rc.py`` (``make rc_fit``, ``make rc_model``,
       ``make wire_load``)
     - extraction and global route of run route_9 (table) and of run
       route_12 (model), and extraction of run route_1 (wire table)
   * - Stage margins
     - ``flow/setup/margins.tcl``
     - ``scripts/slack_drift.py`` (``make margins``)
     - endpoint slacks of each stage of runs route_9 and route_7, synthesis
       and placement timed with the expected clock latency, against their
       sign-off
   * - Expected clock latency
     - ``flow/setup/clock_latency.tcl``
     - ``scripts/clock_latency.py`` (``make clock_latency``)
     - clock pin arrivals of run route_9's final database with sign-off's SPEF

The two kit-derived parts are rebuilt whenever a kit file or a generator
changes, and they are never committed. The measured parts are committed
and rewritten only on request, because a table that the flow reads cannot also
be an output of the routed run that it shapes.


Technology set-up
-----------------

The set-up only removes or tightens what the kit gives. Every layout the flow
makes under it is therefore also legal under the kit's own DRC deck, LVS rules
and extraction rules, and sign-off runs those unchanged. The generator reads
the kit where it is installed and writes its copies under ``build/setup``. On
the installed kit it makes four changes, which it lists in
``build/setup/technology.txt``:

* The Pad layer and the V9 cut above M9 are removed, with the vias and via
  rules that use them. The flow never uses them.
* The V6 cut spacing of the technology LEF, 0.034 um, is raised to the deck's
  0.045 um, so neither the router nor the grid places cuts that the deck
  refuses. The cut pitch of the generated via rules is held to the deck's
  spacing in the same way, which needs no change on this kit.
* The V1 and V2 cut spacing, 0.018 um, is raised to 0.023 um, the deck's
  corner-to-corner spacing between two cuts that both end a wire with a 5 nm
  end cap (V1.S.2, V2.S.2). See *Corner spacing of V1 and V2* below.
* M8 and M9 take the resistance of the kit's extraction rules (8.4 and
  8.9 ohm/um at minimum width). The kit's layer RC has none for them, which
  stops OpenROAD's drop analysis.

The rest is the kit's as it stands: the site ``asap7sc7p5t``, the tap cell
``TAPCELL_ASAP7_75t_R`` at the 25 um distance of the kit's tap script, and the
tracks of the remaining layers. Signals route on M2 to M7 and clocks on M4 to
M7, from the kit's lowest layers up to the top signal layer that the Makefile
passes (``--top-signal-layer M7``). M8 and M9 stay in the LEF for the grid and
the abstract's supply pins, and the stages keep signals off them with their
routing-layer settings.

The generator stops rather than guess when the kit no longer reads as it
expects: a missing Liberty or LEF view, a corner that lacks a cell of another
corner, a make variable it cannot expand, a top signal layer above the kit's,
a removed layer that is still named, a site that no cell uses, or a deck that
no longer sets its thread count.

**Corner spacing of V1 and V2.** The kit's DRC deck measures two V1 cuts
(18 x 18 nm) in two ways. Cuts whose projections overlap, on one M2 track or
on neighbouring tracks, need 18 nm edge to edge (V1.S.1). Cuts whose
projections do not overlap, such as two cuts on neighbouring M2 tracks (36 nm
apart, 18 nm between the cuts) shifted along the track, are measured corner
to corner: 23 nm where both cuts end their M2 wire with a 5 nm end cap
(V1.S.2), 27 nm where one does (V1.S.4) and 30 nm where neither does
(V1.S.3). V2 has the same four rules on M3, V3 on M4. The kit's technology
LEF gives V1 and V2 a plain cut spacing of 18 nm, so the detailed router
could put two such cuts 20.6 nm apart corner to corner, which it did once on
route_9 (10 nm apart along the track, between two clock tree delay nets
beside FIFO 3's read clock gate), with no marker of its own.

The router's cut rules (the technology LEF's cut ``SPACING`` and the LEF 5.8
cut spacing properties that OpenROAD reads) have no condition on a metal end
cap, so no form of the three rules reads into it exactly. It measures a plain
cut ``SPACING`` edge to edge in every direction (the Euclidean distance of the
two rectangles, as the cut spacing check of OpenROAD's published detailed
router source computes it), so the set-up now gives V1 and V2 a plain spacing of 23 nm:
no two cuts of either layer can then come closer than 23 nm in any
direction, which holds V1.S.2 and V2.S.2 between every pair of cuts, whatever
their end caps. The router's via ends its M2 wire with the 5 nm cap (the
kit's ``VIA12`` extends M2 5 nm past the cut on both sides), which is the case
V1.S.2 covers. V3 already has a spacing table of 34 nm in the kit's LEF, and V4
and up have single rules that the set-up already holds.

The rule now holds more than V1.S.1 asks where projections overlap (23 nm
against 18 nm). By our reasoning, not measured, two cuts of different nets
that close would mostly bring their wires closer than the metal rules allow
anyway, so little is lost. The grid's rail vias between M1 and M2, and
between M2 and M3 under the M5 straps, are generated with the layer's
spacing and so stand further apart than before: pitch 41 nm in place of
36 nm, 3,013 cuts on a rail across the core against 3,432, and three cuts in
each M2 to M3 array as before (route_10's grid).

Holding 30 nm everywhere would hold V1.S.3 and V1.S.4 as well, but it also
forbids a diagonal pair of cuts on neighbouring tracks and neighbouring M1
pins (25.5 nm apart), which the deck allows when both end their wires.
Judged on route_9's global route database (run v1_spacing, in its own build
folder, eight threads), the router's first two passes left 100,506 and
59,391 markers against route_9's 20,379 and 3,973, and the run was stopped.
The 23 nm rule is judged in the table below. V1.S.3 and V1.S.4 stay outside
what the router holds: they need a cut in the middle of a wire beside
another cut less than 30 or 27 nm away, and none was seen in route_7's 181
or route_9's 50 checked windows.

.. list-table:: Detailed route of route_9's global route database, eight threads
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - route_9 (V1, V2 at 18 nm)
     - v1_spacing, 23 nm
     - v1_spacing, 30 nm
   * - markers after passes 0, 1, 2, 3, 4
     - 20,379, 3,973, 3,419, 163, 11
     - 22,437, 5,535, 4,889, 202, 9
     - 100,506, 59,391, stopped
   * - passes to 0 markers
     - 8 (two guide passes, one stubborn)
     - 6 (one guide pass)
     -
   * - detailed route stage (s)
     - 1,522
     - 1,495
     -
   * - V1 cuts
     - 179,773
     - 179,771
     -
   * - pins without access
     - 0 of 4,031 pins of 512 patterns
     - 0 of 4,031
     - 0 of 4,031

The 23 nm rule routes as route_9 did, in as much time and with the same
number of V1 cuts, so it costs the router nothing that these figures show.
Whether it removes the deck's marker is shown by the release run's DRC, not
by the router, which reported 0 markers on route_9 too. On route_10, routed
under the rule, the deck found no marker beyond a stock block in the default
draw, and none in 31 further draws, which together covered 174 of the 247
windows (``runs/route_10.rst``, DRC windows).


Cell lists
----------

The lists are chosen from the kit's Liberty (functions, flops, clock gates) and
LEF (cell classes) for the flow's three flavours, RVT, LVT and SLVT. Synthesis
maps to RVT and LVT, and only repair may use SLVT. The deck screen places every
cell of each flavour in a row between the widest fillers, runs the kit's
KLayout deck on the rows with its thread count pinned, and counts the markers
of each cell (``build/flow_setup/screen.tsv``).

.. list-table::
   :header-rows: 1
   :widths: 18 56 26

   * - List
     - How it is chosen
     - Installed kit
   * - don't-use
     - The platform's own patterns (``*x1p*``, ``*xp*``), flops without a
       scan twin and latches, because every register must be scannable, and
       every cell that the deck flags in the screen. Flops, clock gates and
       ties stay usable despite their markers, because no block can do
       without them and every stock block carries the same markers. The
       platform also bars every scan flop and clock gate, and the generator
       frees them, together with the delay cells and the asynchronous-reset
       flops that the reset synchronizers need.
     - 210 cells, among them AO211x2 (GATE.ACTIVE.S.4), AO332x1 and OA332x1
       (GATE.S.1) in each flavour, and DFFHQx4
   * - synthesis don't-use
     - The don't-use list, every scan flop, clock gate and delay cell, and every
       cell of a flavour that synthesis does not map to. Scan flops come in
       by the scan swap after the grid, and clock gates only from the RTL's
       wrapper.
     - 386 cells
   * - clock buffers and inverters
     - Single-input cells of drive 4 or more with a buffer or inverter
       function, in RVT and LVT, delay cells left out. The clock-tree stage
       takes LVT ``BUFx4``, ``BUFx8`` and ``BUFx12`` from them, under a
       ``BUFx16f`` root.
     - 20 and 32 cells
   * - clock gates
     - Every integrated clock gate in RVT and LVT. The RTL instantiates
       ``ICGx1``, and the clock-tree stage sizes the gates that drive a macro
       to ``ICGx8DC``.
     - 20 cells
   * - hold
     - The delay cells ``HB1xp67`` to ``HB4xp67`` in RVT
     - 4 cells
   * - tie
     - ``TIEHIx1`` and ``TIELOx1`` in RVT
     - 2 cells
   * - fill
     - Every filler and decap cell of all three flavours, because repair may
       place SLVT cells and each flavour needs its own spacers beside them
     - 24 cells
   * - tap
     - The platform's tap cell in RVT
     - 1 cell

``make check_targets`` holds the routed netlist to these lists.


Pre-route RC table
------------------

The specification asks for per-length R and C on M2 to M7 within 5% of
extraction on this block, and for the estimated capacitance of nine in ten
nets over 20 um to fall within 10% of extraction.

**Per-layer table.** ``make rc_fit`` measures every routed signal net of a run:
its routed length on each layer and its vias on each cut layer from the
database, and its total extracted R and C (coupling included) from sign-off's
SPEF at SS, or from a fresh extraction with the kit's rules. A least-squares fit
without a constant gives R and C per micron for M2 to M7 and R per via for V1
to V6. M1, M8, M9, V7 and V8 keep the kit's values, and the wire values of the
placement estimate, which knows no layers, are the extracted totals over the
routed length. Because the fit takes the total capacitance, each layer's figure
holds the block's average coupling on that layer, which is why every block must
measure its own.

The kit's table is a correlation of four other designs, and on route_1 it
missed on eight of the twelve values, by up to 55% (M2 R). A fitted table meets
5% on its own run by construction, so it is judged on the next run routed
with it (``make rc_check``). The table fitted on route_1 failed that judgement
on route_2 (M6 C +11.8%, M3 C -5.0%). The table fitted on route_2 passed on
route_3b (within 3.2%) and route_4c (within 2.8%), but failed on route_5 with
M2 C at -6.1% and M6 C at +5.0%, the first run of the RTL frozen at 1fbb938.
The table in force from release 1.1 to 1.3 was
therefore fitted on route_5's final database alone (49,013 signal nets,
416,983 um routed, and the C fit explains 97.8% of the variance). It was
judged on route_6, which routes the same netlist:

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 14 14 12 12 12

   * - Layer
     - R fit, route_5 (ohm/um)
     - R kit
     - C fit, route_5 (fF/um)
     - C fit, route_2 (fF/um)
     - C kit
     - C extracted, route_6 (fF/um)
     - C fit against route_6 (%)
   * - M2
     - 29.74
     - 46.23
     - 0.1577
     - 0.1481
     - 0.1845
     - 0.1573
     - +0.2
   * - M3
     - 31.29
     - 36.33
     - 0.1401
     - 0.1445
     - 0.1540
     - 0.1407
     - -0.4
   * - M4
     - 18.00
     - 20.31
     - 0.1759
     - 0.1699
     - 0.1894
     - 0.1750
     - +0.5
   * - M5
     - 18.98
     - 19.30
     - 0.1449
     - 0.1469
     - 0.1716
     - 0.1455
     - -0.4
   * - M6
     - 11.86
     - 11.86
     - 0.1445
     - 0.1518
     - 0.1761
     - 0.1461
     - -1.0
   * - M7
     - 12.50
     - 12.53
     - 0.1816
     - 0.1841
     - 0.1470
     - 0.1809
     - +0.4

Every layer's C lies within 1.0% of route_6's extraction, and R within 0.0%,
so the per-layer check passes on route_6. The R fitted on route_2 had also
read within 0.1% on route_5, since resistance per micron follows the wire's
width alone. The vias keep the
fitted per-cut values (V1 to V3 17.6 to 17.8 ohm, V4 and V5 12.2 ohm, V6 8.5
ohm). The clock wire value of the placement estimate is 56.97 ohm/um and
0.1494 fF/um, but the clock tree stage balances on the M5 values.

**Refit on route_9.** The store and key ring RTL and its outline moved the
routing on M6: judged on route_9 (``make rc_check``), the table fitted on
route_5 read M6 capacitance 5.6% under the extraction, past the 5% limit.
The table in force is fitted on route_9's final database (``make rc_fit
RC_RUN=route_9``: 52,680 signal nets, 423,648 um routed, the C fit explains
97.9% of the variance). The occupancy model and the synthesis wire table
are kept as they were.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Layer
     - C before, route_5 (fF/um)
     - C before against route_9 (%)
     - C in force, route_9 (fF/um)
     - R in force (ohm/um), change
   * - M2
     - 0.1577
     - -0.6
     - 0.1587
     - 29.73, -0.0%
   * - M3
     - 0.1401
     - -0.9
     - 0.1414
     - 31.28, -0.0%
   * - M4
     - 0.1759
     - -0.6
     - 0.1769
     - 18.01, +0.0%
   * - M5
     - 0.1449
     - -1.5
     - 0.1471
     - 18.98, -0.0%
   * - M6
     - 0.1445
     - -5.6
     - 0.1531
     - 11.86, -0.0%
   * - M7
     - 0.1816
     - +2.6
     - 0.1769
     - 12.50, -0.0%

The vias move by under 0.3% (V5 12.26 ohm against 12.22). A table meets 5%
on the run it is fitted on, so the release run after it judges it: on
route_10 every layer's C lies within 2.2% of the extraction (M2 +2.1%, M3
-1.4%, M4 -1.2%, M5 +0.6%, M6 +0.3%, M7 -2.2%) and every R within 0.0%. The
occupancy model was fitted again on route_9 on this table (``make rc_model
RC_RUN=route_9``: 78.1% in-sample, 75.6% and 77.8% on the held-out halves),
and reads 79.0% on route_10.

**Net estimate.** The net check compares each net's global-route estimate
(``estimate_parasitics -global_routing`` with the table) against its extracted
capacitance, pins included, for nets longer than 20 um. On route_1 the error
split (``make rc_split``, fitted table) shows where a per-layer table falls
short. Each term is the rms over the judged nets, in percent of the extracted
net capacitance:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Term
     - rms, route_1
   * - Coupling, what a fit on the routed length leaves
     - 10.5%
   * - Vias and pin access, which the estimate lacks
     - 5.1%
   * - Guide length against routed length
     - 2.3%
   * - Layer mix of the guides against the routes
     - 0.4%

Coupling to neighbours is per net, and no per-layer table carries it. The
occupancy model (``flow/setup/rc_model.tcl``) therefore scales the table's
estimate on each layer by the crowding of the net's global-route cells:

* a scale and an occupancy term for each of M2 to M7, where occupancy is the
  number of other nets with a guide in the cell, over the cell's tracks on the
  net's layer
* a term for each of M2 to M7 for the same density on the layers above and
  below
* one term for the share of the net's cells that lie over a macro
* a capacitance for each via of V1 to V6, counted in the cells where the
  net's guides hold both layers of the cut

``make rc_model`` fits these by least squares weighted to relative error, on
the nets over 20 um of one run's global route and extraction. The model
belongs to the table that its estimate used, and the check fails when the
table's capacitance has moved by more than 0.5% since the fit, so the model is
fitted again whenever the table changes. The check (``make rc_check``) applies
the model to the table's estimate. The stages themselves still time with the
table alone.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Nets over 20 um within 10% of extraction
     - route_1, route_1 files (in-sample)
     - route_2, route_1 files
     - route_2, route_2 files (in-sample)
     - route_3b, route_2 files
   * - Nets judged
     - 6,991
     - 5,437
     - 5,434
     - 5,413
   * - Kit table
     - 65.8%
     -
     -
     -
   * - Fitted table
     - 70.7%
     - 73.3%
     - 73.4%
     - 73.6%
   * - Fitted table with the occupancy model
     - 84.1%
     - 79.2%
     - 78.7%
     - 79.8%

The in-sample columns judge a table and model on the run they were fitted on.
Fitted on one half of route_2's die and judged on the other, the model kept
75.9% of the nets inside (west and east halves) and 77.8% (south and north).
Out of sample the model adds about six points to the table alone, on route_2
as on route_3b, and no run reaches nine in ten. On route_5, with the table and
model fitted on route_2, 79.0% of the 6,862 nets over 20 um lay inside. The
table and model were fitted again on route_5 with the table: in sample the
table alone keeps 73.5% inside and the model 79.6%, and the model fitted on
one half of the die keeps 76.9% (west and east) and 79.3% (south and north)
of the other half inside. On route_6, with both in force, 80.2% of the 6,938
nets over 20 um lay inside. This target is still open.

On route_10 and route_11's base the check reads 79.0% with table and model
fitted on route_9. The fourth attempt looked at the cause instead (run
neighbours_11, ``make net_neighbours``). Most of what the model misses is
which of a net's wires on M5 to M7 have another wire on the next track: an
estimate that knew it would keep 952 of the 1,404 missed nets inside. A
routing rule that keeps that track free cannot close the gap, though:

* fitted on one half of the die and judged on the other, its bound is 86.1%
  on M5 to M7 together and 83.7% on M6 and M7, which have the spare tracks
* it lowers the capacitance of every net under it by about 8% on M5 to M7,
  so a model fitted before the rule misjudges the routed run that has it
* on M5 it would double the demand of a layer already at 30% of its
  global-route capacity, most of it in the macro columns

The next block should not spend a run on a spacing rule or a layer
restriction for this criterion. A coupling-aware estimate needs track
assignment, which only the detailed router makes, and ``make
net_neighbours`` gives the bound of any such idea on a routed run before it
is tried.

**Model in force.** With the terms before the adjacent and via terms, the
model read 78.5% to 78.8% of the nets within 10% on route_12 and on route_13's
detailed route, whether fitted on route_9, route_12 or route_13. The adjacent
term for each layer and the via counts, both read from the guides before any
detailed route, add about two points out of sample: fitted on route_12 and
judged on route_13's detailed route database, and the other way round, 80.7%
both ways (the via counts alone, 79.2% and 79.3%). The model in force is
fitted on route_12 (``make rc_model RC_RUN=route_12``: 80.7% in-sample, 79.8%
and 80.4% on the held-out halves) and reads 80.7% on route_14's final
database. Some of its coefficients are negative (the density beside M3, M5 and
M7, and the vias of V2 and V4), because the terms overlap: it is a fit, and
only a run that it was not fitted on judges it. The judged wires must follow
the guides that the estimate reads, which is why the repair stage routes
along the kept guides (see ECO below; ``runs/route_14.rst``).

**Synthesis wire table.** The synthesized netlist has no wires, and timed
without them its 95th-percentile drift to sign-off was 265 ps on route_1.
``make wire_load`` writes the mean extracted wire capacitance of the routed
signal nets for each fanout (``flow/setup/wire_load.tcl``). Fanouts are listed
one by one up to the first with fewer than 30 nets (27 on route_1), and all
larger ones share one mean, because repair has split the synthesized netlist's
wide nets by then. ``make synth-timing`` and the
synthesis stage of the drift measurement put that load on every net.

Synthesis hands placement unbuffered nets, and placement buffers the ports and
the wide nets before its first timing. The drift measurement therefore times a
copy of the netlist buffered the same way: ``buffer_ports`` and ``repair_design
-pre_placement`` (buffering by fanout and load, without locations) on the
netlist with the wire table, after which the new nets take the table's wire
as well. ``make synth-timing`` runs in OpenSTA, which cannot buffer, so it
still reports the unbuffered netlist.

The wire table in force is still route_1's. Refitted on route_2 it gave a
95th-percentile synthesis drift of 182.2 ps on route_2 itself, against
112.8 ps with route_1's table, so the refit was not taken. On route_4c the
table no longer helps the buffered copy: with every entry at zero the slack of
the 1,000 worst endpoints correlates slightly better with sign-off (0.67
against 0.64) and only the tail of the drift grows.


Stage margins
-------------

Each stage repairs setup to a margin that covers how far its slack still
drifts before sign-off. ``scripts/stage_slacks.tcl`` times each stage's
database at SS with the functional constraints, as that stage saw it:

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Stage
     - Timed with
     - Margin applied in
   * - synthesis
     - a copy of the netlist buffered as placement buffers it, ideal clocks,
       the fanout wire table
     - none, because ABC's speed script has no delay target. The margin bounds
       the drift of the netlist's own timing.
   * - placement
     - ideal clocks with each register group's expected latency, the
       placement estimate with the table
     - ``repair_timing`` in ``flow/stages/place.tcl``
   * - clock tree
     - propagated clocks, clock wires estimated on M5
     - ``repair_timing`` in ``flow/stages/cts.tcl``
   * - global route
     - the global-route estimate with the table
     - ``repair_timing`` in ``flow/stages/groute.tcl``

Sign-off is the final database with sign-off's own SPEF at SS. The drift of an
endpoint is the stage's slack less sign-off's, so a stage that reads optimistic
drifts positive. ``make margins`` takes the 1,000 worst sign-off endpoints of
``core_clk``, and a stage's margin is the 95th percentile of their drift,
rounded up and never negative. It first checks that its own worst sign-off
slack agrees with sign-off's report within 1 ps. A margin is never written
below the one that the measured run was repaired with.

**Synthesis timing.** Timed unbuffered, the synthesis netlist of route_4c read
more than a period slow (95th-percentile drift -1,512.7 ps, worst slack
-14,075 ps through the synchronized core reset with 1,258 loads), and its
slack on the 1,000 worst endpoints ran against sign-off's (correlation
-0.71). Its share of the
drift check could not fail, even with the wire table zeroed.
``repair_design`` without ``-pre_placement`` only resized cells on the
unplaced copy and inserted no buffer. With pre-placement buffering (5,976
buffers and 267 port buffers) the worst slack is -217.4 ps and the correlation
with sign-off is 0.64 (rank correlation 0.56), so the synthesis drift is a
measurement again. It is not a close one:

* 79.8% of the endpoints drift by less than 25 ps, with a median of
  -45.2 ps, because synthesis sees none of placement's timing repair.
* The 188 endpoints past 100 ps are mostly compactor and walker registers
  (138), whose crossbar wires are far longer than the fanout mean, and clock
  gate enables and macro pins (35), whose clock arrives early once the tree
  is built, which ideal clocks cannot show.

**Margins from route_4c and route_5.** Margins set at one run's 95th
percentile sit where about half of the next runs will read more. Those
measured on route_4c (225, 79, 20 and 40 ps) kept 93.9%, 94.9%, 95.6% and
100% of route_5's endpoints inside, so synthesis and placement missed by
under a point. The margins in force are therefore measured on both runs
together (``make margins DRIFT_RUN=route_5 DRIFT_POOL=route_4c=FOLDER``),
2,000 endpoints in all, with a guard for the spread between runs. At the
pooled 95th percentile each run keeps a share of its own endpoints inside,
and the two runs' shares differ by 0.1 (synthesis), 0.3 (placement), 0.6
(clock tree) and 1.8 points (global route). Two runs give a poor estimate of
each stage's own spread, so the largest, 1.8 points, guards every stage, and
each margin is the pooled 96.8th percentile:

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 16 18 18

   * - Stage
     - 95th percentile, route_4c (ps)
     - 95th percentile, route_5 (ps)
     - 95th percentile, pooled (ps)
     - Margin set then (ps)
     - Before (route_4c alone, ps)
   * - synthesis
     - 224.8
     - 237.4
     - 237.4
     - 274
     - 225
   * - placement
     - 78.3
     - 79.2
     - 78.6
     - 105
     - 79
   * - clock tree
     - 19.9
     - 18.9
     - 19.4
     - 23
     - 20
   * - global route
     - 22.1
     - 17.1
     - 19.7
     - 40 (kept, 25 measured)
     - 40

The drift of placement has a steep tail above its 95th percentile (96th
percentile 93.1 ps on route_4c, 88.5 ps on route_5), so the guard costs it 26
ps. The placement stage repairs to its margin, so the larger margin adds
repair there.

**Judged on route_6.** The pooled margins did not hold: synthesis kept 94.5%
of the endpoints inside (95th percentile 277.4 ps against 274), placement
91.4% (152.1 ps against 105), the clock tree 88.2% (32.6 ps against 23) and
global route 98.5%. Placement read +81.1 ps at its stage (route_5: +76.7 ps
at a margin of 79) while sign-off read +19.8 ps (route_5: +23.5), so the
extra repair raised the placement slack and not sign-off's, and the drift
grew by more than the margin did. The larger margin doubled the SLVT cells
after placement (1,336 against 644) and added 13 um² of area. The clock tree
stage stayed 20 ps short of its margin, because its hold repair put a delay
cell on its worst setup path. ``runs/route_6.rst`` has the figures.

**Convergence.** Margins set from the last run did not converge on route_3b,
because later stages repair only to their own margins: a larger margin at one
stage leaves less for the later stages to repair, so that stage's drift grows
with it. On route_3b this was placement rebuilding the synthesis buffer
trees. On route_4c the later stages did not act on the endpoints that set the
placement drift. At the clock tree stage 999 of the 1,000 worst endpoints
read above its 20 ps margin, and at global route every one read above 40 ps.
The drift from placement to the clock tree stage alone has a 95th percentile
of 79.0 ps, so the placement drift is the clock tree's degradation itself
(balance buffers delaying launch registers), which placement does not see and
no later repair took back. A larger placement margin lifts those endpoints at
placement, and the same degradation follows them to sign-off. With each
endpoint under 79 ps at placement lifted to 79 ps and its sign-off slack by
the same amount, route_4c keeps 95.2% of its endpoints inside, and the 95th
percentile stays at 78.3 ps. The larger placement margin of the pooled
measurement was taken on that reasoning, and route_6 did not bear it out
(see Judged on route_6 above): the endpoints lifted at placement did not
carry their gain to sign-off.

We keep the floor. Lowering the global-route margin from 40 to the measured
25 ps would change the repair under which the drift was measured, and it
would leave the final slack to the ECO stage, which repairs to 0 ps (route_4c
signs off at +32.0 ps with global route repaired to 40 ps). The drift check
would gain nothing, since 100% of the endpoints already lie inside 40 ps.
Synthesis repairs nothing, so the floor does not apply to it.

Without the guard, synthesis, placement and the clock tree sat at the 95th
percentile of one run, and any growth of their drift on the next run failed
the check.

**Causes on route_6.** ``scripts/drift_classes.py`` splits each endpoint's
drift into the parts of its paths (``runs/route_6_drift_classes.txt``, table in
``runs/route_7.rst``). Outside route_6's margins, placement's misses were hold
delay cells that later stages added on setup paths (60 of 86, 47 of them from
the clock tree stage) and clock latency that ideal clocks do not see (26, most
at the macros). The clock tree stage's were long nets estimated on the
placement (85 of 118, 52 on the core reset fan-out) and macro clock latency
(25), and global route's were the ECO's hold cells (15). We fixed the first
two where they arise:

* Placement times its ideal clocks with ``flow/setup/clock_latency.tcl``, which
  ``make clock_latency`` writes from a routed run. Each macro and each clock
  gate is a group of its own, the registers behind a clock gate share one, and
  the other registers are grouped by unit and 20 um region (157 groups on
  route_6, a register within 5.2 ps rms of its group). A group takes its mean
  early and late sign-off latency as ``-min`` and ``-max``, so an ideal clock
  launches late and captures early, as at sign-off. The file carries no
  common-path credit, so it reads deep common paths up to about 34 ps
  pessimistic. The drift readings of synthesis and placement take it too.
  The file names clock pins, so a register that a new netlist names
  differently keeps the clock's mean latency. Placement and the drift
  readings apply the file pin by pin and report how many pins took a latency
  from it and how many fell back (``reports/place_latency.rpt``; route_8:
  5,381 of 5,888 register and macro pins from the file, 507 at the mean).
* The clock tree stage gives each violating register or macro pin delay cells
  of its own before ``repair_timing -hold``, which then keeps the stage's
  setup margin (``flow/stages/hold_pins.tcl``), and the ECO's hold repair
  keeps 10 ps of setup slack.

Global route already times the built tree, and its long nets are estimated on
its own guides, so its reading needs neither fix.

**Margins with the fixes in.** Re-timed with the latency file, route_6's
placed database reads a median drift of -0.4 ps (ideal clocks: +62.5 ps) and
a 95th percentile of 124.8 ps, and route_5's 29.4 ps. The hold fix cannot be
replayed on an earlier run, so the margins are derived from route_5 and route_6
with the latency in and the old hold repair (``make margins
DRIFT_RUN=route_6 DRIFT_POOL=route_5=FOLDER``). The spread of the two runs'
shares inside the pooled 95th percentile is 4.8 points, and the spread guard
would then take the pooled 99.8th percentile, which is one run's tail (271 ps
at placement, 111 ps at the clock tree). Each margin is instead the worse
run's own 95th percentile (``DRIFT_GUARD=worst``), with the floor kept:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Stage
     - route_6 (ps)
     - route_5 (ps)
     - Margin set then (ps)
     - Before (ps)
   * - synthesis
     - 239.2
     - 188.0
     - 274 (floor, 240 measured)
     - 274
   * - placement
     - 124.8
     - 29.4
     - 125
     - 105
   * - clock tree
     - 32.6
     - 18.9
     - 33
     - 23
   * - global route
     - 26.2
     - 17.1
     - 40 (floor, 27 measured)
     - 40

**Judged on route_7.** With the latency file, the hold change and these
margins, every stage held on a run that they were not measured on:
synthesis kept 99.9% of the 1,000 worst endpoints inside 274 ps (95th
percentile 198.2 ps), placement 98.8% inside 125 ps (72.8 ps, median
-13.4 ps against +62.5 on route_6), the clock tree 99.8% inside 33 ps
(21.3 ps) and global route 99.8% inside 40 ps (25.9 ps). Placement read
+14.8 ps at its stage and sign-off +27.5 ps, so the placement reading now
lies below sign-off's, and the stage did not reach its margin (485 endpoints
under 125 ps at the stage). SLVT fell from 2.9% to 2.5% after placement and
from 3.39% to 2.48% routed, and the placed area rose from 12,514 to 12,553 um²
of cells and macros. ``runs/route_7.rst`` has the figures.

**Refit on route_9.** route_9 (the store and key ring RTL) missed at
synthesis with the files above: 91.4% of its endpoints inside 274 ps (95th
percentile 283.3 ps); placement kept 99.9%, the clock tree and global route
100%. Its latency file came from route_6: 507 of route_9's 5,888 register
and macro clock pins were not named in it and took the clock's mean, and it
put the four key buffers' clocks where route_6's tree had them, while
route_9's clock tree stage advances them (see Clock tree). The files in
force are refitted from route_9 in the order above:

* ``make clock_latency DRIFT_RUN=route_9``: 5,955 clock pins in 171 groups
  (55 clock gates, 27 groups of registers behind a gate, 28 macro clock
  pins, 61 unit regions), every pin named as at sign-off. The key buffers' late latency moves from 347.3,
  361.6, 344.6 and 362.4 ps to 300.1, 310.4, 300.4 and 286.1 ps, and the
  clock's mean from 293.1 / 342.9 ps to 284.4 / 333.4 ps (early / late).
  Re-timed with it, route_9's synthesis drift has a 95th percentile of
  279.0 ps (283.3 before) and placement's 11.3 ps (30.6 before, median
  -26.8 ps).
* ``make margins DRIFT_RUN=route_9 DRIFT_POOL=route_7=FOLDER`` with the
  guard of the worse run's own 95th percentile (``DRIFT_GUARD=worst``) and
  the floor kept. route_7 is the last other run with a sign-off, read as it
  ran (route_6's latency file, the RTL frozen at 1fbb938).

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Stage
     - route_9, re-timed (ps)
     - route_7 (ps)
     - Margin in force (ps)
     - Before (ps)
   * - synthesis
     - 279.0
     - 198.2
     - 279
     - 274
   * - placement
     - 11.3
     - 72.8
     - 125 (floor, 73 measured)
     - 125
   * - clock tree
     - 15.8
     - 21.3
     - 33 (floor, 22 measured)
     - 33
   * - global route
     - 15.8
     - 25.9
     - 40 (floor, 26 measured)
     - 40

With the new latency file placement reads close to sign-off, and its margin
stays at the floor of 125 ps, which the stage does not reach (run
store_region, no region: -6.0 ps at the stage). The refit was judged at
placement and global route before the release run: placement -6.0 ps
(route_9 -59.7 ps with the old file), clock tree +5.0 ps, global route
+17.8 ps (route_9 +11.5 ps) with overflow 0 (``runs/route_10.rst``).

**Judged on route_10.** Every stage held on the release run: synthesis kept
99.6% of the 1,000 worst endpoints inside 279 ps (95th percentile 224.5 ps),
placement 99.0% inside 125 ps (94.5 ps, median -4.3 ps), the clock tree 99.9%
inside 33 ps (21.8 ps) and global route 100.0% inside 40 ps (23.8 ps).
Placement read -6.0 ps at its stage and sign-off +20.6 ps.

Both spoiled inputs fail the check on route_4c. ``make drift_bad`` (sign-off
a full period worse) leaves 0.0% of the endpoints inside at every stage, and
``make drift_bad_wire`` (wire table zeroed, judged against the margins that
the good table measured) leaves synthesis at 86.7% inside 225 ps, with a
95th percentile of 268.4 ps.


Clock tree
----------

The clock tree stage builds the core tree from LVT buffers (``BUFx4`` to
``BUFx12``, a ``BUFx16f`` root) with the clock wires estimated at the fitted
M5 values of the RC table (18.98 ohm/um, 0.1469 fF/um). Every macro clock pin
sits behind its own clock gate, so the macros are sinks of their gates' nets.
The builder balances the gated branches against the free registers only
coarsely, so the stage then balances the leaves itself: every leaf net whose
register clock pins arrive more than 45 ps before the latest one gets a
``BUFx4`` delay buffer in front of those pins, in up to three passes, read at
SS without derates. The ECO stage runs the same procedure
(``flow/stages/clock_balance.tcl``) on the extraction with a 55 ps window, so
it only trims what routing adds. Rerun on route_4c's routed database, the ECO
stage with the shared procedure placed the same 27 buffers and again gave
52.8 ps.

The four key buffer macros are then given a useful skew. Each launches into
the builder's pass check and captures the ingest's write data and the
builder's read address, and on route_8 their clocks arrived 65 ps after the
builder's registers, behind four of the tree builder's delay buffers, with
the read side 45 to 53 ps short and the write side 77 to 166 ps to spare.
``flow/stages/macro_skew.tcl`` moves each key buffer's clock gate up the
delay chain in front of it by half the difference of the macro's worst input
and output slacks, to the net that arrives nearest that target, removes the
buffers left without a load, and writes ``reports/cts_macro_skew.rpt``. Both
leaf balances leave these four clock pins early.

The balance must read the clock nets with the per-layer M5 values. The table's
single clock wire value (55.6 ohm/um) is the extracted resistance of the clock
nets over their routed length, which the vias and pin access of the many short
leaf nets raise. Applied to the long trunk and gate nets it triples their wire
delay and ranks the leaves wrongly. We compared every register clock pin of
route_4's tree at the clock tree stage against route_4's extraction before the
ECO (5,696 pins, SS, no derate, each set centred on its own mean):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Estimate of route_4's tree
     - Correlation with extraction
     - rms error (ps)
     - Range (ps)
   * - Placement, table's clock wire value
     - 0.55
     - 9.7
     - -34.9 to +22.6
   * - Placement, fitted M5 values
     - 0.977
     - 2.4
     - -6.2 to +8.3
   * - Global route, per-layer table
     - 0.991
     - 1.5
     - -4.0 to +5.1

Balanced on the table's clock wire value, route_4's tree read 45.9 ps at the
clock tree stage and 66.7 ps once routed, with the output queue's gated leaves
earliest. ``make check_clock`` on a database without SPEF now also estimates
the clock wires on M5. Skew at SS (latest less earliest register clock pin, no
derate):

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Skew at SS
     - route_4 tree
     - Tree balanced on M5
   * - Delay buffers placed by the balance
     - 101 (855 pins)
     - 15 (90 pins)
   * - Clock tree stage, table's clock wire value
     - 45.9 ps
     - 64.9 ps
   * - Clock tree stage, fitted M5 values
     - 62.9 ps
     - 44.4 ps
   * - Global route estimate
     - 61.4 ps
     - 46.5 ps
   * - Extraction after detailed routing, ``make check_clock``
     - 66.7 ps
     - 50.6 ps (35.1 ps at FF)
   * - After the ECO stage, ``make check_clock``
     - 52.8 ps (route_4c)
     - not run

The tree balanced on M5 was built from route_4c's placed database and routed
to the end (no routing violations). It has not been through the ECO stage,
finishing or sign-off.


ECO
---

The ECO stage repairs the routed database on its own extraction, with both
corners loaded in one session, and routes only the changed cells' nets. Its
hold figures must match what sign-off reads one corner at a time, because the
stage repairs to a margin of 5 ps and nothing repairs after it. On route_4c
the stage read 5.0 ps of hold at FF and sign-off read 1.7 ps. Two causes were
found, and the stage now avoids both:

* Nets that the repair creates or changes had no parasitics (EST-0027, wire
  load models), so the new clock leaves arrived early and hold read better.
  The stage now makes the placement estimate before it reads the SPEF, so
  every changed net is estimated from its pins while the others keep their
  extracted values.
* The SDC was read before the SPEF, and the port budgets count from the
  register that the SDC finds nearest the mean clock arrival when it is read.
  Chosen without wires, that register made hold on ``key_last`` and
  ``key_valid`` read 8.3 ps worse than a session with the fast corner alone
  on route_4's routed database. The SPEF is now read first, as at sign-off.
  The two-corner session still picks one register for both corners, which
  leaves those two inputs 3.8 ps pessimistic at FF.

Timed on the same database and SPEF, the two-corner session and a session with
one corner gave the same worst hold at SS and FF on route_4c, so corner
mixing, derates and CRPR do not account for the difference. The constraints
define no generated clock, so the latency mixing of several corners does not
arise.

Hold in the functional mode (ps), as the stage reads it and after its result
is extracted. For route_4c the extracted figures are sign-off's. For the
rerun on route_4c's routed database they come from ``flow/stages/extract.tcl``
and one OpenSTA session per corner with the functional SDC, which reads
exactly sign-off's figures on route_4c's final database. The rerun has not
been through sign-off.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Run
     - ECO, SS
     - ECO, FF
     - Extracted, SS
     - Extracted, TT
     - Extracted, FF
     - FF gap
   * - route_4c (sign-off)
     - 23.7
     - 5.0
     - 20.0
     - 8.9
     - 1.7
     - 3.3
   * - Stage rerun with both changes
     - 23.7
     - 5.0
     - 23.6
     - 11.2
     - 3.5
     - 1.5

The estimate was also run alone and gave the same figures, since the port
paths did not bind there. Before its repair the stage now reads
6.8 ps at FF on route_4's routed database, as a session with the fast corner
alone does, where it read 4.2 ps. The rest of the gap lies on the new clock
leaves (worst at ``u_compactor.g_entry[0].g_half[0].entry_rank[115]``), which
are timed on the placement estimate until they are routed, and the 5 ps hold
margin covers it. The ECO session does not load TT, which sits between the two
corners.

On route_5 the stage read +5.6 ps of hold at FF after its repair and sign-off
read +5.3 ps.

**Routing the changed nets.** The unchanged wires are handed to the router as
special wiring for the run and restored afterwards, so that only the changed
cells' nets and the nets crossing those cells are routed (129 nets on
route_5's database, 630 s). Both kinds lose their old wires first and are
routed along their guides: a crossing net that kept its old wire took one of
its pins into a worker without that pin's access points and stopped the
router (DRT-1231, route_13), and without the old wires the same repair
routed with 0 markers (route_14: 294 nets, 319 s for the stage). The copy must carry the router's patches as well
as the paths and vias, because the wire path iterator leaves the patches
out, and the router then laid new wires into the corner spacing of patches
that it could not see (route_5: 15 router markers, route_5b: 2, each at a
patch). The stage stops if it finds a different number of patches in the
decoder than in the wire's opcodes. The router's own incremental path, with
every other wire left as ordinary wiring, also routed clean, but its first
pass read the finished wires back with 282 markers and it moved 136 untouched
nets to clear them, in 1,772 s (``runs/eco_incremental.rst``). Should the
ECO's route stop or leave markers, a session of its own removes every wire
and routes every net again from the kept guides, so that the wires still
follow the guides that the net estimate reads (route_14a: 1,656 s, 0
markers).


Speed grades
------------

A speed grade runs the same stage scripts in a build folder of its own, and
its differences are variables of the make rules (``flow/grade.mk``), never
copies of a script. The constraints take the core period from
``CORE_PERIOD`` (938 ps unless set), so the one-period bounds on the resets
and crossings follow it, and ORFS is handed the ABC period as
``SYNTH_PERIOD``, since it can no longer read it from the SDC text. The
grade's settings go into ``GRADE_ENV``, which the stages' settings record
holds, so a change of them reruns the stages.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Variable
     - Effect
   * - ``MARGINS_FILE``, ``LATENCY_FILE``
     - the stage margins and the expected clock latency, the base's by default
   * - ``PLACE_SPEED``, ``GRADE_SLVT_PCT``
     - a script sourced after placement's setup repair; the 1.2 GHz grade's
       swaps the cells on the worst paths inside the margin to SLVT up to the
       share given and plans the key buffers' clock advance on the ideal
       latencies
   * - ``CTS_KEEP_EARLY``
     - clock pins that the tree's leaf balance leaves early
   * - ``CTS_CAPTURE_DELAY``
     - a buffer in front of each leaf net's registers that a failing key
       buffer read reaches, where each keeps 40 ps on its own launches

With none of them set the base's databases are unchanged. On the 1.2 GHz
grade the tree's advance fell short of the plan (runs g1200_t2 and
g1200_t3), so a grade that leans on macro skew should judge its placement
against what its tree can build rather than the base's latencies.


Regenerating for a new block
----------------------------

The set-up and the lists need no measurement. A new block sets its macros, its
flavours and its top signal layer (``MACROS``, ``FLOW_VT``, ``SYNTH_VT`` and
``--top-signal-layer`` in the Makefile) and runs ``make setup``, then reads
``build/setup/technology.txt`` and ``barred.tsv`` for anything its kit version
changed.

The RC table, the occupancy model, the wire table and the margins belong to the
block that was measured, because they follow its wiring density, its coupling
and its repair. A new block starts from this block's files and replaces them
from its own first routed run:

#. Run the flow to sign-off with the inherited files (``make signoff``), which
   leaves the final database, the global-route database and sign-off's SPEF and
   report.
#. Judge the inherited table on that run with ``make rc_check_fit`` (and the
   kit's with ``make rc_check_kit``), and the inherited margins with ``make
   drift_check``.
#. Fit in this order, each rewriting its committed file: ``make rc_fit``, then
   ``make rc_model``, which fits the model on the new table's estimate, then
   ``make wire_load``, then ``make margins``. Keep a new wire table only if the
   synthesis drift measured with it on the same run is smaller than with the
   inherited one, as route_2's was not. ``RC_RUN`` and ``DRIFT_RUN`` name
   the run, which each file records in its first line. ``DRIFT_POOL`` adds
   the drift folders of earlier runs (``RUN=FOLDER``) to ``make margins``,
   which then writes the worse run's percentile (``DRIFT_GUARD=worst``) or
   the pooled one raised by the runs' spread (``DRIFT_GUARD=spread``). Run
   ``make clock_latency`` on the same run before the margins, because the
   drift of synthesis and placement is read with the latency file.
#. Commit the files and run the flow again from synthesis. The table
   reaches every pre-route stage through ``build/setup/rc.tcl``.
#. Judge the new files on that second run with ``make rc_check`` and ``make
   drift_check``. Only a run that the files did not come from can show that
   they hold. On this block the margins derived with the latency file held on
   route_7 (see Stage margins), and the table fitted on route_5 held within
   1.1% on route_6 and route_7.

Each check also has a target that must fail on a spoiled input: ``make rc_bad``
doubles the fitted M4 capacitance, ``make drift_bad`` makes sign-off read a
full period worse, and ``make drift_bad_wire`` zeroes the wire table. Since
synthesis is timed on a copy buffered as placement buffers it (route_4c
on), both fail as they should: on route_4c ``make drift_bad`` left 0.0% of
the endpoints inside at every stage, and ``make drift_bad_wire`` left
synthesis at 86.7% inside its margin.
