Rebun-OCT integration notes
===========================

The NPU top holds two Rebun-OCT blocks, both from one GDS. Each abuts its map
unit on its west edge, where both streams enter and leave, and takes its
clocks, resets, ring and test signals on its south edge. These notes list what
the top must provide and what it receives. The behaviour at the ports is
specified in the *Rebun-OCT interface*. Figures name the run that made them.
Run route_10 is the release run of 1.4 and signs off the RTL frozen at
1eaa1f3, with the small-brick store and the key ring; route_9 was the
database of release 1.3. Figures of route_3b, the closure run of the previous RTL, are
kept beside some of them for comparison. Release 1.5 is release 1.4's
database with one functional ECO (run route_11), and what it changes for the
top is given under Release 1.5 below. Releases 1.8, 1.9 and 1.10 are new
layouts (runs route_12, route_13 and route_14), given under their own
headings; figures that name an earlier run are of the earlier layout.


Release 1.10
------------

Release 1.10 lays release 1.9's RTL out again with the same synthesis,
placement, clock tree and routing; only the repair stage after detailed
routing changed, so nothing changes at the ports. The outline, pins and pin
order equal route_13's byte for byte in the final DEF, and the power grid
comes from the same script. The top takes the new GDS, LEF abstract, timing
views, netlist and SPEF.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure at sign-off
     - 1.5, route_11
     - 1.8, route_12
     - 1.9, route_13
     - 1.10, route_14
   * - mean clock arrival at the port registers, ``core_clk``, SS / TT / FF (ps)
     - 319.7 / 240.7 / 196.8 (route_10)
     - 314.4 / 237.3 / 194.3
     - 290.1 / 219.2 / 179.9
     - 288.6 / 218.0 / 178.8
   * - mean clock arrival, ``ring_clk``, SS / TT / FF (ps)
     - 69.3 / 52.1 / 42.7 (route_10)
     - 64.6 / 48.7 / 40.0
     - 62.7 / 47.0 / 38.5
     - 62.6 / 46.9 / 38.4
   * - register insertion at SS, worst; skew at SS and FF (ps)
     - 347.8; 39.4 and 28.5 (route_10)
     - 345.3; 48.4 and 27.2
     - 333.5; 54.3 and 32.5
     - 331.9; 53.9 and 32.1
   * - worst hold at FF (ps)
     - +5.3
     - +5.0
     - +5.0
     - +6.7
   * - port skew at SS (ps)
     - 13.5
     - 23.3
     - 30.2
     - 30.1


Release 1.9
-----------

Release 1.9 laid release 1.8's RTL out again, with 12 constant registers
removed in synthesis, so nothing changed at the ports. The outline, pins and
pin order equal route_12's byte for byte in the final DEF. Its figures at
sign-off are in the table under Release 1.10.


Release 1.8
-----------

Release 1.8 lays the block out again from the RTL with release 1.5's
``key_ready`` change and a mended configuration and status crossing. At the
ports it changes only what the interface's rules on resets and the ring now
hold without exception: a ring reset no longer applies the reset
configuration before its first counted edge, and status snapshots stay
current across a reset of either domain (*Rebun-OCT interface*, Configuration
ring and Resets). The outline, pins, pin order and power grid come from the
same floorplan and pin order file. Its figures at sign-off are in the table
under Release 1.10.


Release 1.5
-----------

Release 1.5 changes only when ``key_ready`` is high: the beats past the 512th
of an over-long brick are taken at the full rate (*Rebun-OCT interface*, Key
errors). The change is 14 cells placed in free sites beside ``key_ready``'s
register, with no cell moved, so the top sees no change of pins, pin order,
outline or power grid, and the LEF abstract of route_11 equals route_10's.
The views differ only in the arcs of three stream ports, and every port stays
inside its 375 ps budget.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Arc, model at SS (ps)
     - 1.4, route_10
     - 1.5, route_11
   * - ``key_ready`` clock to output, 5.76 fF, rise / fall
     - 588.2 / 588.8
     - 593.5 / 592.3
   * - ``key_valid`` setup, rise / fall
     - -16.9 / -0.9
     - -3.8 / +10.7
   * - ``key_valid`` hold, rise / fall
     - 222.5 / 220.1
     - 214.3 / 211.5
   * - ``key_last`` setup, rise / fall
     - -131.9 / -99.5
     - -94.8 / -57.2
   * - ``key_last`` hold, rise / fall
     - 211.9 / 214.1
     - 204.9 / 208.1

In sign-off, against the port budgets, ``key_ready``'s output path has
+233.4 ps of setup slack (route_10 +240.9) and +94.0 ps of hold (+87.2), the
``key_valid`` input +150.6 ps and +18.4 ps (+160.2, +13.2), and the
``key_last`` input +224.8 ps and +21.4 ps (+266.7, +17.8). A top that is
rebuilt only from the GDS and LEF needs nothing new; one that times the
stream ports flat takes the new netlist and SPEF.


Placing the two copies
----------------------

Both copies are instances of one abstract, ``rebun_oct``, a block of
125.712 x 188.568 um.

* **Orientation.** Both copies are placed in R0, so the streams face west
  and the other pins south. A copy mirrored about the x axis (MX) keeps the
  streams on the west edge but runs their order backwards and moves the south
  pins to the north edge, so its map unit would have to mirror its own order
  and the top would feed clocks, resets, ring and scan from the north. Any
  other orientation takes the streams off the west edge. Each copy is placed
  with ``place_macro``, which puts its pins on the top's M4 and M5 tracks.
* **Keep-out.** The abstract blocks M1 to M7 and the threshold-voltage layers
  over the block, and M8 and M9 inside it hold only the block's supply pins,
  so the top places no cell and routes no signal over it. The west edge
  belongs to the map unit's abutment. On the south edge the top needs room to
  reach the 41 pins on M5 between x = 74.9 and 105.6 um (pin centres,
  route_9 and route_10) from the block's origin, and to place hold buffers near ``ring_si`` (see Configuration ring).
* **Supply.** VDD and VSS are pins on M9 and on M8, all inside the block's
  core, 1.08 um from its edges. On M9 they are vertical straps 1.6 um wide,
  VDD and VSS alternating 5 um apart (12 VDD and 13 VSS). On M8 they are
  horizontal straps 1.2 um wide, alternating 2.5 um apart across the core's
  width. The top joins them where its own straps cross or continue them. Over
  the block, M9 is taken by the block's straps, so a top M9 strap that crosses
  the outline must lie on a block strap of its own net or stay clear of them.


Clocks
------

* ``core_clk`` is the fabric's 1.066 GHz command clock. The block's port
  budgets assume a BUFx8 driver at the clock ports.
* ``ring_clk`` runs at 100 MHz and is asynchronous to ``core_clk``. Every
  crossing inside the block is synchronized, so the top needs no phase
  relation between the two.
* In ``shift`` both clocks come from the tester at 10 ns.

The rules for stopping either clock are in *Rebun-OCT interface*, section
Resets. The core waits for its configuration from the ring before it raises
``key_ready``.

The port budgets count from the mean clock arrival at the block's registers,
so the top balances its tree to that arrival and not to the clock pin. The
block's insertion delay, sign-off's mean clock arrival at the port registers,
is:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - ``core_clk``, route_10 (ps)
     - ``core_clk``, route_3b (ps)
     - ``ring_clk``, route_10 (ps)
     - ``ring_clk``, route_3b (ps)
   * - SS
     - 319.7
     - 281.3
     - 69.3
     - 93.9
   * - TT
     - 240.7
     - 212.6
     - 52.1
     - 73.4
   * - FF
     - 196.8
     - 174.5
     - 42.7
     - 62.3

Across all registers of route_10, the clock check with the final database's
SPEF (``make check_clock``) gives a mean insertion of 328.6 ps and a worst of
347.8 ps at SS, and a register skew of 39.4 ps at SS and 28.5 ps at FF. The
macros are reported apart (275.1 to 352.1 ps at SS), because the clock tree
stage clocks the four key buffers up to 65 ps early on purpose.
Sign-off's port skew, the spread of the port registers' arrivals about their
mean, is 13.5 ps at SS against a budget of 46.9 ps. Sign-off's worst hold at
FF is +5.3 ps (route_10), which is the margin that the block keeps for the
top's flat timing (see Timing model).

The block's tree is not shared with the map unit's, so the top's 5% derate
falls on all of it in every check across the stream ports.


1.2 GHz grade
-------------

The grade ``rebun_oct_1200`` keeps release 1.5's outline, pins and pin order,
so either GDS would take the same place, but it has not been routed and
ships no views (*Rebun-OCT plan*, section Speed grade at 1.2 GHz). Its SDC is
the base's with a 833 ps core period and one-period bounds of 833 ps, and its
core reset must be held 16 core cycles after ``ring_rst_n`` falls rather than
14 (section Resets). Its Liberty, power, leakage with the larger SLVT share,
and clock figures will differ from the base's and are not given here.


Resets
------

* ``core_rst_n`` and ``ring_rst_n`` are active low and may assert at any time.
  The top must hold each for its minimum length, counted in edges of the
  running clock of its domain (*Rebun-OCT interface*, section Resets).
* When ``ring_rst_n`` is low during a core reset, as at power-up,
  ``core_rst_n`` must also stay low until the third ``core_clk`` edge after the
  first ``ring_clk`` edge that sees the ring reset (same section). That ring
  edge can come a ring period after ``ring_rst_n`` falls, so a controller that
  counts core cycles holds ``core_rst_n`` low for a ring period in core cycles,
  rounded up, and three more. That is 14 core cycles at 1.066 GHz (10.66
  rounded up to 11) and 16 at 1.2 GHz for ``rebun_oct_1200`` (12.005 rounded up
  to 13). A ring reset that starts after the core reset has ended needs only
  its own length.
* The map unit must be reset together with the core. A brick cut by a core
  reset has no closing marker, so without a reset the map unit would join its
  partial records to the next brick.
* The voxel tiler must also be reset together with the core, and its first
  beat after the reset must start a new brick. The block keeps nothing of a cut
  brick and takes the first beat after a core reset as the start of a brick, so
  a tiler that went on with the rest of a cut brick would have it processed as
  a brick of its own. The reset tree should therefore drive ``core_rst_n``, the
  tiler and the map unit from one source.
* A ring reset alone leaves traffic running and returns the mode to
  submanifold with the block enabled.


Configuration ring
------------------

The ring threads several blocks, with ``ring_so`` of one feeding ``ring_si`` of
the next, and ``ring_shift`` and ``ring_update`` shared by all of them. Each
Rebun-OCT adds 32 bits to the chain. The block's budget is 5 ns each way at
10 ns, with a 10 fF load on ``ring_so``, so every hop has a whole period less
the two blocks' own delays for the top's wire and clock skew.

* Hold between neighbours is the risk on a shift chain. The skew of
  ``ring_clk`` between two neighbours must stay below the upstream block's
  shortest clock-to-``ring_so`` plus the wire, which is easiest with the clock
  fed from the end of the chain backwards.
* After ``ring_rst_n`` rises, the controller must wait for the third
  ``ring_clk`` edge before its first shift or update.
* Every update also writes the configuration from the chain, so the
  controller shifts each block's wanted configuration into place before every
  update, reads included.


Streams and the map unit
------------------------

Both streams are registered at the block's pins and budgeted at 375 ps each
way, with a 4 fF load, so the map unit must launch and capture its side of each
stream from registers as well.

The west-edge order of the 261 key and record pins must match the map unit's
frozen ports. The order is data, in ``constraints/pin_order.csv``, which the
pin script, the floorplan check and the abstract all follow, so transcribing
the map unit's order changes that table and no script. The pin script places
the key pins and, north of them, the record pins near the middle of the edge,
from y = 89.8 to 139.7 um (pin centres, route_9 and route_10).

* **Open.** The order in the table is interim. It has not yet been transcribed
  from the map unit's frozen ports, and the pins are not frozen until it has.
* A copy placed in MX runs the edge's order backwards (see Placing the two
  copies).

**Key source.** The voxel tiler can see ``key_ready`` fall inside a brick,
when the block's write queue or key ring is full, and must then hold its beat
until it is taken (*Rebun-OCT interface*, section Stream handshakes). A tiler
that relied on ``key_ready`` staying high from a brick's first beat to its
``key_last`` beat, as release 1.2 promised, must be changed before it is
joined to this release.

**Start of the map unit.** The layer scheduler starts the map unit at a
constant lead of 14 cycles. The block keeps that bound for a window issued into
an idle block with ``rec_ready`` high, and what it means at the ports for a
one-beat brick is stated in *Rebun-OCT interface*, section Latency. Behind a dense
window or under back-pressure the first record comes later, so the scheduler
must start a layer only on an idle block.


Scan and test
-------------

* ``scan_en`` selects scan shift and also opens every clock gate. It must be
  low in functional mode, where the block treats it as a constant.
* In ``shift`` both resets are held inactive, both clocks run at 10 ns, and
  every port is budgeted at 2.5 ns each way.

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 14 19 19

   * - Chain
     - Input
     - Output
     - Clock
     - Flops, route_10
     - Flops, route_3b
   * - 0 to 14
     - ``scan_in[k]``
     - ``scan_out[k]``
     - ``core_clk``
     - 391 to 392
     - 375 to 376
   * - 15
     - ``scan_in[15]``
     - ``scan_out[15]``
     - ``ring_clk``
     - 76
     - 76

The stitching stage splits the core's scan flops into 15 strips of equal count
by x and gives them to the chains in the order of the ``scan_in`` pins along
the south edge. Each chain runs north up the western half of its strip and
back south down the eastern half. The ring chain stays apart, so no chain
crosses a clock domain. A buffer drives each chain from its ``scan_in`` pin and
another drives each ``scan_out`` pin. The two flops of each reset synchronizer
have an asynchronous reset and no scan twin, and they are in no chain.

Every scan flop (``SDFH``) has only an inverting output, so a bit is inverted
once at each flop of its chain. The stitching report (``scan_chains.json``)
gives each chain's flops in shift order for the test patterns.

The kit's clock gates pass the clock only "when" their enable or test enable
is high, and a timer holding ``scan_en`` at 1 by case analysis then disables
their clock arc. With the kit's libraries every register behind a clock gate
goes untimed in ``shift``. The views are written and read back with run-time
copies of the kit's sequential libraries without that condition (``make
views``), and the top needs the same copies to time shift mode.


Power
-----

The block's sign-off measures static drop from its own M9 pins, each taken as
an ideal source. The specification's limit of 3% per rail covers the whole
path from the NPU's supply to the cells, and the drops of the levels add, so
the top's grid may drop only what the block leaves between the supply and the
block's M9 pins.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure, SS
     - route_10
     - route_3b
   * - Power, functional workload
     - 70.1 mW
     - 69.1 mW
   * - of which in the macros
     - 57.4 mW
     - 57.4 mW
   * - Static drop inside the block, VDD
     - 3.76 mV, 0.60%
     - 3.86 mV, 0.61%
   * - Static drop inside the block, VSS
     - 3.67 mV, 0.58%
     - 4.69 mV, 0.74%
   * - Left to the top of the 3%, VDD
     - 2.40%
     - 2.39%
   * - Left to the top of the 3%, VSS
     - 2.42%
     - 2.26%

The power comes from the testbench's sustained workload in ``func``, with
sign-off's added 2.0 mW on each bank and FIFO and 1.5 mW on each key buffer.
The macros take most of it, and their share rests on their typical-only
Liberty, so the power figures and the drops that follow from them are
estimates. Power in
``shift`` has not been measured. On route_10 the VDD drop peaks at the FIFO
``u_outq.u_fifo_3`` near (52.4, 130.6 um), as on route_9, and the VSS drop at
the clock buffer ``clkbuf_5_19__f_core_clk_regs`` near (38.2, 68.6 um) (route_9:
``u_outq.u_fifo_1`` near (21.7, 130.2 um)). On route_3b both rails peaked at the clock buffer
``clkbuf_leaf_11_core_clk``, near (38.2, 66.7 um).


Hand-off views
--------------

The Makefile builds every view from a clean checkout (``make views``, in
``build/final/views``, for release 1.4, and ``make eco1-views``, in
``build/eco1/final/views``, for release 1.5). File names carry the flow's
corner names: WC is SS, BC is FF and TC is TT.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Content
   * - GDS
     - Final layout, with the kit's cells merged in and the SRAM macros left
       empty
   * - LEF
     - Abstract with the signal pins (261 on M4, 41 on M5), obstructions over
       M1 to M7, and VDD and VSS pins on M8 and M9
   * - Liberty
     - Timing model of each corner (``rebun_oct_WC.lib``, ``_BC``, ``_TC``)
   * - Netlist
     - Routed gate netlist
   * - SPEF
     - Extracted parasitics for each corner, with the kit's rules and via
       resistances as sign-off extracts. The rules hold one process corner,
       so the three files hold one extraction
   * - SDC
     - Constraints for each mode and corner (``rebun_oct_func_WC.sdc`` and so
       on)

The SDC comes for each corner as well as each mode, because the port budgets
count from the register nearest the mean clock arrival, and that register
differs from corner to corner. Each is written with its corner alone, as
sign-off reads it. ``make views_check`` reads every view back: the abstract
and each model in a one-instance top, and the netlist, SPEF and SDC against
sign-off's own slacks. On route_10 they agree with sign-off within 0.000 ps
in every mode and corner (route_7: 0.001 ps), and the models' 1,566 port arcs
lie within 0.5 ps
(setup, hold) and 20 ps (clock to output) of the block's own timing without
derates.


Timing model
------------

Each model is written from the functional SDC without its driving cells and
loads, which the model would otherwise count into every arc on top of the
top's own. It holds the setup, hold and clock-to-output of the ports against
the clock pins, with the block's insertion delay inside the arcs, and none of
the paths inside the block. The read-back of route_1's views compared each
stream-port arc of the three models with the block's own timing on its netlist
and SPEF (the ring's arcs were not compared):

* ``write_timing_model`` leaves the derates out. The model's setup and hold
  equal the block's figures without derates, within 0.5 ps, and are 9 to 29 ps
  short of the derated ones that sign-off uses.
* The longest clock to output is up to 14.4 ps fast even against the block
  without derates (the delay-cell drivers of ``rec_data`` at SS), because the
  model adds the load through the driver alone and leaves out the output wire.
* The shortest clock to output is 23 to 109 ps too late for hold, on the bit
  that binds each port, because the model carries only the longest arrival.

The model serves floorplanning and early timing of the top, with the gaps
above held back on the stream ports. Hold across the stream ports can't be
judged with it, so the top's sign-off times those ports flat, with the block's
netlist and SPEF.

Timed flat, with the top's clock tree and wires in place of the block's own
budgets, a block's inner hold paths can read a few picoseconds worse than in
the block's own sign-off. The block therefore keeps hold margin for the top:
its ECO stage repairs hold to 5 ps at every corner, and sign-off read the
worst hold at +5.3 ps at FF on route_10. An inner hold path
that reads under 0 ps in the top's flat timing needs an ECO of the block, not
of the top. Shift mode needs the library copies described under Scan and
test.

No stream-port path passes through an SRAM macro, so these port figures do
not rest on the typical-only SRAM model. Figures that do, the power above and
the paths inside the block that start or end at a macro, are estimates.
