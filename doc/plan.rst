Rebun-OCT plan
==============

Rebun-OCT is the output-site generator of the NPU's sparse-convolution engine.
It takes one lidar brick at a time as a sorted list of voxel keys, builds an
occupancy bitmap of the brick in SRAM, walks the occupied regions in Morton
order, and emits one record for each output site of the selected convolution.
The block is flat, on ASAP7, with a 1.066 GHz core clock (the LPDDR5X-8533
command clock of the NPU fabric), about 48,000 instances and 16 SRAM macros.
The NPU holds two copies, both from this GDS.

This plan is the specification of the block together with its floorplan and
clocking. What is seen at the ports and in the ring, with every format and
rule that verification needs, is in the *Rebun-OCT interface*, and this plan
does not repeat it.


Names
-----

These names are fixed, because the sign-off limits and the integration use
them.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Name
   * - Top module and sign-off level
     - ``rebun_oct``
   * - Clocks
     - ``core_clk`` (0.938 ns), ``ring_clk`` (10 ns, asynchronous to the core)
   * - Modes
     - ``func`` and ``shift`` (scan shift)
   * - Resets
     - ``core_rst_n`` and ``ring_rst_n``, active low, asserted asynchronously
   * - Port prefixes
     - ``key_`` input stream, ``rec_`` output stream, ``ring_`` ring,
       ``scan_`` test
   * - Modules
     - prefix ``oct_``, one module per file
   * - Sizing parameter
     - ``LANES``, 4 or 8, default 8


Units and pipeline
------------------

::

   key pins -> oct_ingest -> 4 key buffers (two bricks) -> oct_builder -> 8 banks (two bricks)
            -> oct_walker -> oct_window -> LANES x oct_lane -> oct_compactor
            -> oct_outq (4 FIFOs) -> rec pins
   ring pins -> oct_ring (ring_clk) <-> oct_config_cdc <-> core

* **oct_ingest** registers each beat at the pins, checks the brick rules and
  writes the beat as one 64-bit word into the free key buffer slot. A brick
  that breaks a rule is marked bad and travels on as a token. The mode is
  sampled at the first beat and travels with the brick.
* **oct_builder** reads a finished brick one word (four keys) per cycle and
  sets child bits in the free bank slot by masked writes. The first write of a
  group in a brick uses a full mask, so stale words from older bricks are
  overwritten without a clearing pass. Keys of one beat that fall into one word
  are merged, and each further word of the same bank in that beat costs one
  stall cycle. The builder keeps the group-occupancy bits in flops (512 per
  slot) and forms the 512-bit window-occupancy vector at the end of the brick.
* **oct_walker** holds the window-occupancy vectors of the current and the
  next brick. It finds the next occupied window through a 64-bit summary (one
  bit per eight codes) and the fine vector, so each step takes one cycle
  however sparse the brick is. The first window of the next brick follows the
  last window of the current one in the next cycle, if that brick is built. A
  brick without an occupied window passes as a single token.
* **oct_window** drives the eight bank reads, registers the eight words, masks
  each with its group-occupancy bit and reorders them by the window's
  coordinate parity, in three stages of 2:1 swaps, into the 8x8x8 window.
* **oct_lane** (``LANES`` copies) turns one core parent and its 4x4x4
  neighbourhood into eight candidate valid bits and 27-bit masks per cycle,
  for the brick's mode. With four lanes a window takes two cycles.
* **oct_compactor** packs the candidates of the current and the next window
  into up to four records per cycle, so a window with five records does not
  cost two full cycles. Each record slot therefore selects its mask from 128
  candidates. Its queue holds two windows, the one being packed and one more,
  because its stall enable ``pipe_advance`` is a register and one more window
  arrives after the enable falls. The same enable drives the clock-gate enables
  of every stage from the walker to the compactor input, so no credit loop
  limits the window rate.
* **oct_outq** writes record n into FIFO n mod 4 and reads four FIFOs at a
  time into the ``rec_data`` register, which drives the pins.
* **oct_ring** and **oct_config_cdc** hold the 32-bit chain on ``ring_clk``
  and carry the configuration into the core and the counts back.

We plan eight lanes. Four lanes halve the window rate, and five to seven would
still need two cycles a window, so ``LANES`` takes only the values that divide
a window's eight parents.

**Latency schedule.** The interface allows 14 cycles from window issue to the
first record. Our schedule raises ``rec_valid`` in cycle 9, which leaves five
cycles for stages that must be split during timing closure.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Stage
   * - 0
     - The walker registers the window
   * - 1
     - The banks capture the read addresses
   * - 2
     - Raw bank words registered
   * - 3
     - Window assembled
   * - 4
     - Lane candidates registered
   * - 5
     - Compactor selection
   * - 6
     - Crossbar output
   * - 7
     - FIFO write
   * - 8
     - FIFO read
   * - 9
     - Output order and register, ``rec_valid`` high


Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 30 8 16 46

   * - Macro
     - Count
     - Size (um)
     - Use
   * - ``fakeram_256x64`` (one port)
     - 4
     - 16.72 x 42.0
     - Key buffers, two bricks of 512 words
   * - ``fakeregfile_128x64`` (one read and one write port, write mask)
     - 8
     - 8.36 x 33.6
     - Occupancy banks, two bricks of 64 words
   * - ``fakeregfile_128x64`` (one read and one write port)
     - 4
     - 8.36 x 33.6
     - Record FIFOs, 128 entries each

The sizes follow from the brick.

* **Key buffers.** A brick has at most 2,048 keys, which is 512 words of four
  keys, so each brick needs two 256-word macros. A second brick slot lets the
  port take one brick while the builder reads the other, which makes four.
  Buffer 2s+h holds words 256h to 256h+255 of slot s.
* **Banks.** A brick has 512 groups of 4x4x4 voxels, one 64-bit word each.
  Split by coordinate parity over eight banks, that is 64 words per bank and
  brick, and two bricks fill the 128 words. Bank b = key[8:6] and its address
  is the slot followed by key[14:9]. One read of all eight banks gives the
  2x2x2 groups of a window.
* **FIFOs.** Full rate with ``rec_ready`` high needs room only for the records
  in flight around the loop from the compactor's selection, through the write
  and the read, to the freed space being counted again. That loop is about
  five cycles of four records, five entries per FIFO. We use the banks' 128-word
  regfile, so the 512 records also absorb a consumer pause of about 120 cycles
  before the walker stalls.

All signal pins of both macros lie on the left edge on M4, and the macros block
M1 to M4. Their Liberty is typical only, so sign-off derates it by 10%. The
clock-to-output of 218 ps becomes 240 ps, and setup and hold stay
at 50 ps. Timing and power figures that rest on these models are estimates.

Each macro sits in a wrapper with its clock gates, ``oct_sram_256x64`` (one
gate on its enable) or ``oct_sram_128x64`` (one gate on the read enable, one on
the write enable). Both clock pins of a regfile take ``core_clk``. The
floorplan finds the macros by instance name: ``u_ingest.u_buffer_0`` to
``u_buffer_3``, ``u_bank_0`` to ``u_bank_7`` and ``u_outq.u_fifo_0`` to
``u_fifo_3``, each with the macro as ``u_macro``.


Clocks, reset and test
----------------------

**Clocks.** ``core_clk`` drives every core register and all sixteen macros.
``ring_clk`` drives only ``oct_ring`` and its half of the crossing. We build the
core tree with the macros' clock pins planned in from the start, because a
separate tree for sixteen spread macros would arrive far apart and cost hold
buffers. Hold at a macro input (50 ps) is budgeted at three to five buffers.

Clock gates (``oct_clock_gate`` around ``ICGx1_ASAP7_75t_R``) sit on every
macro clock pin, on the stages that stall together, and on the wide registers
that idle often, such as the compactor's queue, the window register and the
lane outputs. Their test enable is ``scan_en``.

**Crossing.** Configuration and status cross as held words qualified by a
request toggle and an acknowledge toggle, each through a two-flop
``oct_sync``. A sender changes its word only after the acknowledge has
returned. The ring sends its configuration after each update, once after a
ring reset, and whenever it sees the core's ``config_pull`` while idle. The
core raises ``config_pull`` from its reset until it has taken a word. The core
sends a fresh status snapshot each time the previous one is acknowledged.

The two interface bounds follow from this loop. A new configuration may wait
for one word ahead of it, whose acknowledge needs up to three ring edges to
return, and then crosses to the core in about three core cycles. That is about
four and a half ring periods, and the interface states six. The status loop
takes about three ring periods and a few core cycles, so the copy that an
update loads is at most about seven periods old, and the interface states
eight.

**Reset.** Each domain has one ``oct_reset_sync``, which asserts at once and
releases after two edges. Only these two flops per domain have an asynchronous
reset, because ASAP7 has no scan flop with one. Every other register resets
synchronously, and every clock gate's enable is ORed with its domain's reset,
so gated registers take the reset too. ``key_ready`` and ``rec_valid`` are
ANDed with the core's synchronized reset at the pins, so both fall as the reset
asserts.

The minimum lengths in the interface come from what the reset must clear. One
edge resets every register, including the synchronizer stages, once the reset
has reached it. An edge close to the assertion may not count, because the
reset net is buffered like a data net and a clock gate's latch may still hold
a closed enable. The ring's three edges are that edge, the resetting edge and
one spare. The core's four add a second spare, because its reset net spans the
whole block at 1.066 GHz. The synchronizer then holds the domain two edges
after the release, which is why the ring counts its inputs from the third edge.

**Test.** In ``shift`` mode ``scan_en`` is 1, both clocks run at 10 ns from
the tester and both resets are held inactive. There are 15 core chains and one
ring chain on ``scan_in[15]`` and ``scan_out[15]``, so no chain crosses a clock
domain. We balance the core chains after synthesis.


Timing budget
-------------

The budgets hold at SS, 0.63 V, 100 C, with 5% derate on cells and nets and 10%
on the macros. Hold is also checked at FF.

.. list-table::
   :header-rows: 1
   :widths: 36 20 44

   * - Path
     - Budget
     - Derivation
   * - Core register to register
     - 910 ps
     - 938 ps period less 28 ps setup uncertainty, before the capturing
       flop's setup
   * - Key inputs to the first register
     - 535 ps
     - 938 less 375 ps input delay less 28
   * - Register to ``key_ready``, ``rec_valid``, ``rec_data``
     - 535 ps
     - 938 less 375 ps output delay less 28, so every stream output leaves
       from a register at the pin
   * - Macro output to register
     - 670 ps
     - 910 less the derated 240 ps clock-to-output
   * - Register to macro input
     - 860 ps
     - 910 less 50 ps macro setup, before the launching flop's clock-to-output
   * - Ring inputs and ``ring_so``
     - 4,972 ps
     - 10 ns period less 5 ns each way less 28, as the ring threads several
       blocks
   * - Ports in ``shift``
     - 7,472 ps
     - 10 ns less 2.5 ns input or output delay less 28
   * - Hold
     - 8 ps
     - hold uncertainty, with 50 ps hold at every macro input on top

The paths that need care are the walker's search over 512 bits in one cycle,
the compactor's selection and crossbar over its whole queue, the macro output
into the window register, and the west-edge output fed from the FIFOs.

At most 28% of the cells may be SLVT, which is about 13,400 of 48,000.
Synthesis maps to RVT and LVT, and only repair may use SLVT.


Floorplan
---------

**Outline.** The outline is 1.5 times as tall as wide and sized for 52%
utilization, counting cells and macros over the core area.

* The macros take 6,180 um², four buffers of 702 um² and twelve regfiles of
  281 um².
* We estimate the cells at about 5,900 um², from about 10,000 flops that
  become scan flops of 0.36 um² and about 38,000 other cells of about
  0.06 um² on average.
* The core area is then (6,180 + 5,900) / 0.52 = 23,200 um², so the width is
  sqrt(23,200 / 1.5) = 124 um and the height 187 um.

The width budget below needs 125 um, so we take about 125 by 185 um (52.3%).
Held at the exact ratio, 125 um of width gives a height of 187.5 um and 51.6%
utilization. The floorplan script keeps the ratio exact on the die, sets the
core 1.08 um inside it on every side, cuts the core to whole sites and rows,
and widens the die until the start utilization is at or just under 52%. The
cell estimate is ours, so the outline is recomputed from the first synthesis
before it joins the limits at RTL freeze. The central channel takes whatever
width the columns leave.

**Arrangement.** The east part holds the compute engine and the west part the
input and output buffering, next to the pins. The orientation of each column is
given in parentheses.

::

  x (um) 0  8.1       24.8      38.8      55.5 63.9               116.6 125
  north  +---+---------+---------+---------+----+-------------------+----+
         |rec| F0 (MY) |         | F2 (R0) |    |                   |    |
         |   | F1 (MY) |  FIFO   | F3 (R0) | K0 |  window, lanes,   | K4 |
         |   |         | channel |         | K1 |  walker, builder, | K5 |
         |   +---------+---------+---------+ K2 |  compactor queue  | K6 |
         |   | B0 (MY) |         | B2 (R0) | K3 |  and crossbar     | K7 |
         |key| B1 (MY) | buffer  | B3 (R0) |(MY)|                   |(R0)|
         |   |         | channel |         |    |                   |    |
  south  +---+---------+---------+---------+----+-------------------+----+
                south edge: clocks, resets, ring, scan

F are the FIFOs, B the key buffers and K the banks. A macro in R0 has its pins
on its west edge and one in MY on its east edge.

* The banks stand in two columns of four with their pins facing the central
  channel, and the eastern column is flush with the core edge. The window
  register, lanes, builder, walker and compactor sit in that channel, so the
  512 read bits and the candidate bits never cross a macro.
* The key buffers and the FIFOs stand in face-to-face pairs whose pins face a
  pin channel between them. The eastern column's back rests against the back
  of the western bank column.
* Only the builder's key words (64 bits) and the compactor's four records (192
  bits) cross the western bank column, about 300 nets on M6. The column is
  4 x 33.6 = 134.4 um tall, which gives 2,100 M6 tracks at 64 nm.

**Widths.**

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - Strip, west to east
     - Width (um)
   * - Port strip with the pin registers
     - 8.1
   * - Western buffer column
     - 16.72
   * - Buffer and FIFO channel
     - 14
   * - Eastern buffer column
     - 16.72
   * - Western bank column
     - 8.36
   * - Central channel
     - 52.74
   * - Eastern bank column
     - 8.36
   * - Total
     - 125

The FIFOs are half as wide as the buffers and keep to the east side of their
columns. In the north half this widens the port strip to about 16.5 um and the
FIFO channel to about 22.4 um, with no pocket left behind a macro. In height the
buffers take 2 x 42 = 84 um and the FIFOs 2 x 33.6 = 67.2 um, which leaves
about 36 um of the west side for halos and the gap between the two groups. The
bank columns leave about 53 um.

**Channels.** A pin channel between facing macros is at least 14 um wide,
because the tap script leaves narrower row segments beside a macro without
taps. Every row segment must hold a tap, and the early tap check confirms it.
The central channel takes the rest of the width, 52.74 um. Its area of about
9,900 um² holds about 4,000 to 4,400 um² of logic, a density near 45%.

**Pins.** Both streams use the west edge, in the map unit's pin order. They
have 261 pins (67 for keys, 194 for records), and at four M4 tracks of 48 nm a
pin they need 261 x 0.192 = 50.1 um. The record pins take the northern part
beside the FIFOs (37 um of 67 um) and the key pins the southern part beside the
key buffers (13 um of 84 um), each group in the map unit's order. The 41
clock, reset, ring and scan pins use the south edge on M5, sixteen tracks
apart, which takes 41 x 0.768 = 31.5 um.

**Placement.** The macros are placed by script from queries on the instance
names, with halos that leave room for hold buffers at their pin edges. Signals
route on M1 to M7.


Power grid
----------

M8 and M9 carry only power. The grid has follow-pin rails on M1 (and M2), M5
straps over the rows and over the macros to reach their M4 supply pins, and an
M8 and M9 mesh. The block's supply pins are on M9.

Static drop must stay within 3% of 0.63 V, which is 18.9 mV on each rail at the
SS corner, with 2.0 mW added on each bank and 1.5 mW on each key buffer and
FIFO. Sign-off charges these figures by macro type, and the FIFOs share the
banks' macro, so they are charged 2.0 mW, which errs toward more drop.

Sign-off adds those figures to what the macros' Liberty charges. That Liberty
charges 1.35 pJ for every edge on each clock pin, so at 1.066 GHz a
free-running regfile (two clock pins) costs about 5.7 mW and a key buffer about
3 mW before the added figure. The macros then draw up to about 110 mW in all,
which is far more than the added figures alone. With one 0.12 um M5 strap over
a bank and M8 at a 10 um pitch, the drop would take the whole budget (*Rebun-OCT
design review*, finding B3). We therefore gate each macro's clock with its own
read or write enable, and we size the grid to the drop that sign-off reports,
with at least two VDD and two VSS M5 straps over each macro and an M8 pitch of
5 um or less over the bank columns. The final pitch is set from the first drop
map.

The block's 18.9 mV is measured from its own M9 pins. How it adds to the top's
drop is in the *Rebun-OCT integration notes*, section Power.


Flow
----

ORFS runs synthesis only. Every later stage is our own Tcl in ``openroad``, and
each saves a database:

#. floorplan, macro placement and pins
#. taps and power grid
#. global and detailed placement
#. scan stitching
#. clock tree
#. global route
#. detailed route
#. ECO and finishing

The flow's set-up is generated at build time from the installed kit. It has
four parts, and the next block inherits all of them:

* a technology set-up (layers, tracks, site, taps, vias) that only removes or
  tightens, so the kit's decks still apply
* the cell lists for don't-use, clock tree, hold, tie and fill
* a pre-route RC table for M2 to M7, fitted to this block's extraction within
  5% per unit length, with estimated net capacitance within 10% of extraction
  for nine in ten nets over 20 um
* a setup margin for each of synthesis, placement, clock tree and global
  route, set from the measured slack drift to sign-off so that 95% of the
  1,000 worst sign-off endpoints drift by less than the margin

The block is done when one run meets every target at sign-off, the RC table
holds on the final routed database for each layer, the drift holds at every
stage, and the routed netlist uses only listed cells. The hand-off views are
listed in the *Rebun-OCT integration notes*, section Hand-off views.
