Rebun-OCT integration notes
===========================

The NPU top holds two Rebun-OCT blocks, both from one GDS. Each abuts its map
unit on its west edge, where both streams enter and leave, and takes its
clocks, resets, ring and test signals on its south edge. These notes list what
the top must provide and what it receives. The behaviour at the ports is
specified in the *Rebun-OCT interface*.


Clocks
------

* ``core_clk`` is the fabric's 1.066 GHz command clock. The block's port
  budgets assume a BUFx8 driver at the clock ports.
* ``ring_clk`` runs at 100 MHz and is asynchronous to ``core_clk``. Every
  crossing inside the block is synchronized, so the top needs no phase
  relation between the two.
* In ``shift`` both clocks come from the tester at 10 ns.

``ring_clk`` must run whenever the core leaves reset, because the core waits
for its configuration from the ring before it raises ``key_ready``.


Resets
------

* ``core_rst_n`` and ``ring_rst_n`` are active low and may assert at any time.
  The top must hold each for its minimum length, counted in edges of the
  running clock of its domain (*Rebun-OCT interface*, section Resets).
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
frozen ports. The pin script reads the order from one table,
``constraints/pin_order.csv``. The pin script places the key pins and, north
of them, the record pins near the middle of the edge, from y = 89.2 to
139.2 um on the current floorplan.

* **Unconfirmed.** The table stays unconfirmed until its order has been
  transcribed from the map unit's frozen ports, and the pins are not frozen
  before then.
* A copy placed mirrored about the x axis runs the edge's order backwards, so
  its map unit must match that order.

**Start of the map unit.** The layer scheduler starts the map unit at a
constant lead of 14 cycles. The block keeps that bound for a window issued into an idle block
with ``rec_ready`` high, and from the ports it shows as at most 24 cycles after
the ``key_last`` beat of a one-beat brick. Behind a dense window or under
back-pressure the first record comes later, so the scheduler must start a layer
only on an idle block.


Scan and test
-------------

* ``scan_en`` selects scan shift and also opens every clock gate. It must be
  low in functional mode.
* There are 16 chains. Bits 14 to 0 of ``scan_in`` and ``scan_out`` are the
  core chains on ``core_clk``, and bit 15 is the ring chain on ``ring_clk``.
* In ``shift`` both resets are held inactive, and every port is budgeted at
  2.5 ns each way at 10 ns.


Power
-----

The supply pins are on M9, and M8 and M9 inside the outline carry the block's
grid. The top connects its grid to those pins.

The static drop limit is shared between the levels, because the top's drop to
the block's pins adds to the drop inside the block. The block takes 3% of
0.63 V, 18.9 mV on each rail at SS, measured from its own M9 pins. The NPU's
allowance less these 18.9 mV is what the top's grid may drop on the way to the
pins. The current that the top must deliver comes from the block's sign-off
power report at SS.


Hand-off views
--------------

The Makefile builds every view from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Content
   * - GDS
     - Final layout
   * - LEF
     - Abstract with pins, obstructions and the M9 supply pins
   * - Liberty
     - Timing model for each corner (SS, TT and FF), written one corner at a
       time from an SDC without the clock ports' driving cell, because the
       model would otherwise count that cell into every arc
   * - Netlist
     - Routed gate netlist
   * - SPEF
     - Extracted parasitics for each corner
   * - SDC
     - Constraints for ``func`` and ``shift``

The timing models leave out the paths inside the block, so the top is also
timed flat with the block's netlist and SPEF. Figures that rest on the macros'
typical-only Liberty, in the models and in the power report, are estimates.
