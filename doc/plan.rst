Rebun-OCT plan
==============

Rebun-OCT is the output-site generator of the NPU's sparse-convolution engine.
It takes one lidar brick at a time as a sorted list of voxel keys, builds an
occupancy bitmap of the brick in SRAM, walks the occupied regions in Morton
order, and emits one record for each output site of the selected convolution.
The block is flat, on ASAP7, with a 1.066 GHz core clock (the LPDDR5X-8533
command clock of the NPU fabric), 42,195 instances after synthesis and 16 SRAM
macros.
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

   key pins -> oct_ingest -> write queue -> key ring (4 buffers, four bricks) -> oct_builder
            -> 8 banks (two bricks) or oct_store (one one-beat brick)
            -> oct_walker -> oct_window -> LANES x oct_lane -> oct_compactor
            -> oct_outq (4 FIFOs) -> rec pins
   ring pins -> oct_ring (ring_clk) <-> oct_config_cdc <-> core

* **oct_ingest** registers each beat at the pins, checks the brick rules and
  writes the beat as one 64-bit word into the key ring through a write queue
  of three places, up to two words a cycle. The four key buffers form one
  ring of 1,024 words for up to four bricks, each with a descriptor (base,
  count, complete and bad bits, mode), and the builder's reads always win a
  buffer. A brick that breaks a rule is marked bad and travels on as a token.
  The mode is sampled at the first beat and travels with the brick. The brick
  is offered to the builder in the cycle its first word is written, and the
  builder follows its descriptor's word count from then on.
* **oct_builder** follows the key port one word (four keys) behind it,
  instead of waiting for a finished brick, and sets child bits in a bank slot
  by masked writes. The builder reads two words a cycle whenever both are
  written, and two consecutive ring words always lie in two buffers, so it
  makes up the cycles that a wait cost (up to eight keys and eight bank writes
  a pass). A one-beat brick with at least one key goes to the small-brick
  store (``oct_store``) when the store is free, and writes no bank. Any other
  brick takes its bank slot with its first bank write,
  and the two slots are taken in turn. The slot's previous brick may still be
  walked, so the new brick is built behind that walk (see `Bank slot
  sharing`_). The first write of a group in a brick uses a full mask, so
  stale words from older bricks are overwritten without a clearing pass. Keys
  of one beat that fall into one word are merged, and each further word of
  the same bank in that beat costs one stall cycle. The builder keeps the
  group-occupancy bits (512 per slot) and a coarse occupancy of 64 bits per
  slot in flops, one coarse bit for eight window codes. It computes the
  512-bit window-occupancy vector from the group bits for the slot that the
  walker asks for.
* Bricks without a window take no bank slot. An empty brick writes nothing,
  and the last word of a bad brick is not written, so a one-word bad brick
  never takes a slot. A brick found bad after its first write gives its slot
  back at its end, and the next brick takes that slot. All of these leave as
  tokens (``built_token``). Built bricks wait for the walker in a two-entry
  queue, and the builder holds a brick's last word only while both entries
  are full, because a token waits for no slot.
* **oct_walker** holds no copy of the window-occupancy vector. Each cycle it
  takes the lowest non-empty coarse group of the brick's 64 coarse bits,
  fetches that group's eight window bits from the builder into a four-entry
  queue, and issues the occupied windows of each entry one per cycle, so each
  step takes one cycle however sparse the brick is. When a brick runs out, the
  next built brick is taken in the same cycle, so its first window follows
  the last window of the current one without a gap. A token brick passes as
  a single issue. It holds no bank slot, so the coarse bits under its slot
  number belong to another brick and the walker masks them. A stored brick
  takes its coarse bits from the store, and its window bytes are formed from
  the store's keys.
* **oct_window** drives the eight bank reads, registers the eight words with
  their eight group-occupancy bits, masks each word with its bit and reorders
  the words by the window's coordinate parity, in three stages of 2:1 swaps.
  It registers only the 6x6x6 block of local voxels 1 to 6 (216 bits), because
  no core site's kernel reaches voxels 0 or 7. It reports every bank read,
  with its slot and window code, to the builder. A stored brick's window reads
  no bank. Its block is formed from a copy of the store's keys, taken at the
  edge at which the banks would be read, and the closing window frees the
  store at that edge.
* **oct_lane** (``LANES`` copies, instances ``g_lane[l].u_lane``) turns one core
  parent and its 4x4x4 neighbourhood into eight candidate valid bits, the rank
  of each candidate within the lane and the lane's count, for the brick's
  mode. Lanes register no masks, because every mask is a 3x3x3 cut of the
  window. With four lanes a window takes two cycles.
* **oct_compactor** packs the candidates of the current and the next window
  into up to four records per cycle, so a window with five records does not
  cost two full cycles. Each queue entry keeps the valid bits and ranks of its
  64 candidates, the record offset of each lane, its record count and the
  window's 216-bit block. Each record slot selects from 128 candidates, and a
  slot that sends a record holds exactly one pick, which an assertion checks.
  Candidate position p is 8 x lane + child, and mask bit 9dz+3dy+dx reads
  block voxel (2lx+cx+dx, 2ly+cy+dy, 2lz+cz+dz). The crossbar therefore first
  takes the picked lane's 4x4x4 neighbourhood from the picked entry's block (a
  16-way select over entry and lane for each of 64 bits) and then cuts the
  picked child's 3x3x3 from it (an 8-way select for each mask bit). The lane
  and child one-hots and the record's position are ORs of the pick bits. A
  slot needs 1,240 AND terms instead of the 3,456 of a 128-way select for
  every mask bit, and a block bit drives at most eight terms a slot instead
  of 27. The queue holds two windows. Its stall enable ``pipe_advance`` is a
  register, so it is decided one cycle ahead. The stages from the walker to
  the lanes advance in the next cycle only when the window that would then
  arrive finds a free entry, and an entry counts as free when its last
  records are certain to be picked in that cycle. The same enable drives the
  clock-gate enables of all those stages, so no credit loop limits the window
  rate. Records are selected only while at least 12 FIFO entries are free,
  because 12 records can be between selection and the FIFO write.
* **oct_outq** writes record n into FIFO n mod 4 and takes the FIFO heads, which
  wait in the macros' output registers, in stream order into the ``rec_data``
  register, which drives the pins. A 192-bit skid register beside the output
  register takes a beat that leaves the FIFOs while ``rec_ready`` is low.
  ``rec_ready`` therefore only decides whether the output register loads,
  three gates from the pin, and the FIFO read side advances from registered
  state.
* **oct_ring** and **oct_config_cdc** hold the 32-bit chain on ``ring_clk``
  and carry the configuration into the core and the counts back.

``LANES`` is 8. Four lanes halve the window rate, and five to seven would
still need two cycles a window, so ``LANES`` takes only the values that divide
a window's eight parents. Synthesis gave 44,666 instances at eight lanes and
44,874 at four, so four lanes would save no area.

**Latency schedule.** The interface allows 14 cycles from window issue to the
first record. Our schedule raises ``rec_valid`` in cycle 10 at eight lanes,
which leaves four cycles for stages that must be split during timing closure.
With four lanes a queue entry completes with the window's second half, and
``rec_valid`` rises in cycle 11. Selection takes cycle 6 rather than 5,
because each queue entry needs its lane offsets and record count in registers
before the one-cycle selection loop.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Stage
   * - 0
     - The walker registers the window
   * - 1
     - Bank addresses registered
   * - 2
     - Raw bank words in the macro output registers, with the eight group bits
   * - 3
     - 6x6x6 window block registered
   * - 4
     - Lane candidates registered
   * - 5
     - Compactor queue entry, with lane offsets and counts
   * - 6
     - Selection
   * - 7
     - Crossbar output
   * - 8
     - FIFO write
   * - 9
     - FIFO read into the macro output registers
   * - 10
     - ``rec_data`` and ``rec_valid`` registered at the pins

**Measured.** The testbench's figures under sign-off (``signoff run --only
lock,design,bench,mutants,coverage``, ``LANES`` = 8) on the RTL that takes the
bank slot at the first write are below, with the rate bound of the
*Rebun-OCT interface*, section Throughput. Every bench run passed, and the
RTL's latency assertion never fired. The sparse segment before the change is
given for comparison, from the same testbench.

.. list-table::
   :header-rows: 1
   :widths: 50 14 18 18

   * - Figure
     - Goal
     - Before
     - Measured
   * - ``rate_sparse_*_pct``, far-range bricks of 1 to 16 keys, submanifold,
       stride-2 and dilating
     - at least 95
     - 96.33, 96.32, 77.21
     - 98.89, 98.88, 77.49
   * - ``rate_*_pct`` of the mixed workload, submanifold, stride-2, dilating
     - at least 95
     - 57.62, 67.13, 89.89
     - 62.36, 73.70, 93.21
   * - ``rate_planes_pct``, planar bricks
     - at least 95
     - 98.46
     - 98.83
   * - ``rate_pct``, lowest of the sustained segments
     - at least 95
     - 57.62
     - 58.91 (large and small bricks in turn, dilating)
   * - ``key_last`` beat to ``rec_valid`` at the ports, one-beat brick
     - at most 24
     - 19 cycles
     - 19 cycles

The segments that miss the goal are bound by the key port (P) while the
build and walk of a brick do not fully overlap, or in dilating mode by the
window-by-window pace of the compactor. Neither is a per-brick cost of the
hand-off.

Bank slot sharing
~~~~~~~~~~~~~~~~~

The eight banks hold two bricks, and a brick that waited for its slot's
previous brick to be walked to its end would leave the back end idle for a
whole build. Bricks of 2,048 and one key in turn did exactly that (route_3b
bench: 58.91% of the strict bound). The builder therefore writes a brick into
its slot while the walker still reads the slot's previous brick, trailing the
walk group by group.

*Reach.* Window w reads the eight groups w + d with d in {0, 1} on each axis.
Every window that reads group g therefore has a code no higher than g, and
no window reads a group whose code is lower than its own, because the Morton
code rises with each coordinate.

*Walk position.* The builder keeps a position for each slot, from 0 to 512.
It is 512 after reset and once the slot's walked brick has read its closing
window. It is set to 0 when the builder finishes a brick in the slot, and at
each bank read of that brick's window w it becomes w + 1. A word of the next
brick may write group g only while g is below the position, so every window
of the previous brick that reads g has been read. A word with any key at or
above the position waits in the hold register as a refused pass, and no
further word is read.

*Group reach.* Once the walker has taken a brick, the builder also keeps the
box of group coordinates that the brick's windows can still read. The
windows of coarse group c read groups 2c to 2c+2 on each axis, so the box
runs from twice the lowest occupied coarse coordinate to twice the highest
plus 2, capped at 7, on each axis. A key outside the box never meets the
walk and is written at once, whatever the position. A brick built in the
other corner of the brick volume (bricks low, one-key, high, one-key in
turn, review row W5) is then written during the whole walk of its slot's
previous brick. A slot whose last brick was dropped after its first write
gets no box, because that brick's bits are cleared only by the next brick's
clears.

*Order on the ports.* The window stage reads the eight banks and registers
the eight group bits at one edge, and the position takes the new value at
that edge. The builder's pass sees it in the next cycle, and its bank write
and group bits land at the edge after the write registers load, two edges
after the read at the earliest. A write therefore never meets a read of the
same word at one edge. A write does not change a macro's read output, so the
words that the raw stage holds through a stall stay as read.

*Clears.* A slot's group bits are not cleared when a brick takes the slot.
Each pass clears the bits between the last group that the brick has written
and the highest group of the pass, and sets the pass's own groups at the same
edge. The brick's last pass clears every bit above its last group, and it
waits until the position is 512, so the walk of the previous brick has ended.
A pass that writes outside the box clears only below the position. The rest
of its range outside the box holds no bit, because the walked brick's own
groups all lie inside its box. The part inside the box is deferred: the
builder keeps the lowest such group, keys inside the box wait while a clear
is deferred, and once the walk has released the slot one cycle clears every
group of the box from that group up, with every pass held for that cycle.
The brick's last pass waits for that clear, so when a brick is offered to the
walker, its slot's group bits are exactly its own groups.

*Coarse summary.* The walker copies a brick's 64 coarse bits into its scan
register when it takes the brick. The slot's coarse flops therefore serve
only the brick being built. They are cleared at the claim and set with the
writes. At a claim the slot's previous brick has always been taken: a write
below the position needs a window of that brick read, and a write outside
the box needs the box, which is set when the walker takes the brick.
The walker fetches the eight window bits of coarse group c live from the
group bits. Those windows read only groups of code 8c or more, while the
position of the brick being walked is at most 8c at that fetch, so the fetch
sees none of the new brick's writes.

*Drops and tokens.* A brick found bad after it wrote behind a walk gives the
slot back, and the next brick's clears start again from group 0, so the bad
brick's bits are gone before the next brick is offered. Tokens hold no slot
and leave the positions as they are.

*Pace.* A brick now waits only for the walk to pass the groups that it can
still read and, at its last word, for the walk to end. The walker reads the
other slot's brick in between, so the next brick of a slot is offered within
a few cycles of the end of that walk, and the builder's two words a cycle
make up the wait. A brick whose last word waits for that walk still holds
the builder, so a one-key brick that takes the slot of a 2,048-key brick
(bricks large, one-key, one-key in turn, review row W2) would stop the build
of the next large brick until the large walk ends. The third place for a
small brick is therefore made of flops: a one-beat brick that finds the
small-brick store free goes there and waits for no walk (*Small-brick store
and key ring*). A one-beat brick that finds the store full takes a bank slot
and waits as before. The remaining per-brick cost is one issue cycle for a
token, which the pace does not count once windows bind.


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
     - Key ring of 1,024 words, up to four bricks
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
  keys, and the port must run ahead of the builder, which makes four 256-word
  macros. They form one ring of 1,024 words: ring word r is row r >> 2 of
  buffer r mod 4, so two consecutive words always lie in two buffers and the
  builder reads a pair in one cycle whenever both are written. Up to four
  bricks hold descriptors, as far as they fit in the ring. The builder's reads
  always win, and the port's beats wait in a write queue of three places,
  from which up to two are written a cycle into buffers that no read of that
  cycle uses. A read is never refused. With the small-brick store, the ring
  and its queue bring every segment of the workload to 99.43 or more in the
  brick pipeline model (run record *Brick pipeline model*, Fourth attempt).
* **Banks.** A brick has 512 groups of 4x4x4 voxels, one 64-bit word each.
  Split by coordinate parity over eight banks, that is 64 words per bank and
  brick, and two bricks fill the 128 words. Bank b = key[8:6] and its address
  is the slot followed by key[14:9]. One read of all eight banks gives the
  2x2x2 groups of a window.
* **FIFOs.** Full rate with ``rec_ready`` high needs room only for the records
  in flight between the compactor's selection and the FIFO write, which is
  three cycles of four records. The compactor selects only while at least 12
  entries are free. We use the banks' 128-word regfile, so the 512 records
  also absorb a consumer pause of about 120 cycles before the walker stalls.
  The skid register and the output register hold up to four records more
  each.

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

**Tree.** The clock-tree stage builds both trees from LVT buffers (BUFx4,
BUFx8 and BUFx12 with a BUFx16f root) and estimates clock wires on M5, whose
resistance is about a third of the kit's default clock estimate. Every macro
clock pin sits behind its own clock gate, so a macro is the only sink of its
gate's net. The RTL's ICGx1 drives a macro clock pin with about 390 ps of slew
at SS, and the tree builder then delayed every register by about 220 ps to
match the macros. The stage therefore sizes the 28 gates that drive macros to
ICGx8DC before it builds the tree, and moves the few that the placer left
more than 20 um from their macro pin beside it, since that wire with the pin's
load breaks the 60 ps clock slew limit at TT.

Four steps follow the tree builder:

* The ring's reset synchronizer sits beside the ring pins at the south edge,
  about 80 um from the other ring registers. It is kept off the ring tree,
  whose leaves it would stretch, and hangs on a buffer of its own from the port
  net.
* A tree buffer whose loads see more than 50 ps of slew at SS is sized to
  BUFx16f.
* The tree builder balances the gated branches against the free registers
  with its own wire estimate, which leaves the free registers about 25 ps
  early. Every leaf net whose register pins arrive more than 45 ps ahead of the
  latest gets a buffer in front of those pins.
* The four key buffers launch into the builder's pass check, the longest
  path of the design, and capture the ingest's write data and the builder's
  read address, which have slack to spare. The tree builder balances their
  clock gates with the register leaves, so they arrived about 65 ps after
  the builder's registers (run route_8). Each key buffer's gate is moved up
  the delay chain in front of it by half the difference of the macro's
  worst input and output slacks, to the net that arrives nearest that
  target, and buffers left without a load are removed. The leaf balance of
  this stage and of the ECO leaves these four clock pins early.

The tree targets, checked by the project's clock check at SS and FF, are:

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - Figure, ``core_clk``
     - Target
   * - Insertion delay to the register clock pins, mean and worst, at SS
     - at most 400 ps
   * - Skew, latest less earliest register clock pin, without derates
     - at most 60 ps

The macros' clock pins are reported beside the registers and are not held to
the skew target, since each lies one gate below the tree.

Both targets are ours, not the specification's, and they come from the stream
ports:

* **Skew.** The stream budgets count from the mean clock arrival at the
  registers, and sign-off holds every port register within 5% of the period
  (46.9 ps) of that mean. A spread of 60 ps from the earliest to the latest
  register keeps the port registers inside that unless the mean sits within
  13 ps of one end of the spread, which a balanced tree does not give. It also
  costs a register-to-register path at most 60 ps of its 910 ps.
* **Insertion.** At the top the block's tree is not shared with the map
  unit's, so the 5% derate falls on all of it in every check across the stream
  ports. At 400 ps that is 20 ps of setup and 20 ps of hold, which the top
  must find in its own share of those paths. A tree over 400 ps also shows that
  the macro gates were missed. The first tree, on the database of run
  place_5 with ``ICGx1`` at the macros, put the registers at 476 to 564 ps.

On route_3b the tree gave 289.3 ps mean and 313.3 ps worst insertion at SS,
43.8 ps of skew at SS and 30.2 ps at FF (``make check_clock`` with the SPEF),
and sign-off's port registers lay within 20.5 ps of the mean.

Clock gates (``oct_clock_gate`` around ``ICGx1_ASAP7_75t_R``) sit on every
macro clock pin, on the stages that stall together, and on the wide registers
that idle often, such as the compactor's queue entries, the window block
register and the lane outputs. Their test enable is ``scan_en``. Synthesis
gives 49 of them.

**Crossing.** Configuration and status cross as held words qualified by a
request toggle and an acknowledge toggle, each through a two-flop
``oct_sync``. A sender changes its word only after the acknowledge has
returned. The ring sends its configuration whenever its configuration
register changes, once after a ring reset, and whenever it sees the core's
``config_pull`` while idle. The core raises ``config_pull`` from its reset
until it has taken a word. The core sends a fresh status snapshot each time
the previous one is acknowledged and changes the held status word only then,
a few core cycles after a ring edge, so the word is steady around every ring
edge.

A reset of one domain never makes the other side take a toggle or a word that
was not sent:

* Core reset. The core's acknowledge follows the synchronized request, so a
  word that the ring sent before or during the reset is never taken for a new
  one, and the ring, seeing each word acknowledged, sends again for the pull.
  An update made during a core reset is therefore not lost. The status sender
  runs through the reset, so the snapshots taken during it carry the cleared
  counts.
* Ring reset. The ring clears its configuration request at the first edge in
  reset and holds its word. A flop marks the ring reset from that edge to the
  first edge after it, and the core sees the mark through two flops but the
  request through four, so the mark always arrives first, or in the same
  cycle, at the clear and at the first send after the reset. While the core
  sees the mark, its acknowledge follows the request as in a core reset, so
  the clear is never taken for a transfer. A word sent before the reset has
  been taken by then, because the core takes a word about six core cycles
  after its send and the mark rises a ring period later. The status receiver
  and its request synchronizer run through the ring reset, so the snapshot is
  current at the first counted edges.
* Both resets. A further ``oct_reset_sync`` in each domain, inside the
  crossing, asserts as soon as both resets are asserted and releases two edges
  of its own clock after either ends. While it is asserted, each side of the
  status handshake clears its toggle, and the ring side clears the snapshot,
  which gives the handshake a defined state at power-up. The core side always
  leaves that state first, with the ring side's acknowledge clear, so its
  first transfer loads the counts, and the ring side takes them only after it
  has left as well.

The two interface bounds follow from this loop. A new configuration may wait
for one word ahead of it, whose acknowledge needs up to three ring edges to
return, and then crosses to the core in about six core cycles. That is about
four and a half ring periods, and the interface states six. The status loop
takes about three ring periods and a few core cycles, so the copy that an
update loads is at most about seven periods old, and the interface states
eight.

**Reset.** Each domain has one ``oct_reset_sync``, which asserts at once and
releases after two edges, and the crossing has one more in each domain for
both resets. Only the flops of these four synchronizers have an asynchronous
reset, because ASAP7 has no scan flop with one. Every other register resets
synchronously, and every clock gate's enable is ORed with its domain's reset,
so gated registers take the reset too. ``key_ready`` and ``rec_valid`` are
ANDed with the core's synchronized reset at the pins, so both fall as the reset
asserts.

The minimum lengths in the interface come from what the reset must clear. One
edge resets every register, including the synchronizer stages other than the
core's request synchronizer, once the reset has reached it. An edge close to
the assertion may not count, because the reset net is buffered like a data
net and a clock gate's latch may still hold a closed enable. The ring's three edges are that edge, the resetting edge and
one spare. The core's four add a second spare, because its reset net spans the
whole block at 1.066 GHz. The synchronizer then holds the domain two edges
after the release, which is why the ring counts its inputs from the third edge.

**Test.** In ``shift`` mode ``scan_en`` is 1, both clocks run at 10 ns from
the tester and both resets are held inactive. There are 15 core chains and one
ring chain on ``scan_in[15]`` and ``scan_out[15]``, so no chain crosses a clock
domain. After placement the stitching stage splits the core's scan flops into
15 strips of equal count from west to east, in the order of the
``scan_in`` pins along the south edge. Chain k runs from ``scan_in[k]`` north up
its strip's western half and back south down the eastern half to
``scan_out[k]``, so the core chains hold 375 to 378 flops and the ring chain 76.
A synchronizer's first stage is always followed by its own second stage, so it
never drives another register or a scan output. The two flops of each reset
synchronizer have an asynchronous reset and no scan twin, and stay out of the
chains. Each ``SDFHx*`` flop has only ``QN``, so every flop inverts the chain's
data, and the stage writes the chains to ``scan_chains.json`` beside its
reports.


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
   * - Stream inputs to the first register or clock-gate enable
     - 535 ps
     - 938 less 375 ps input delay less 28. ``rec_ready`` reaches the output
       register's clock-gate enable through three gates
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

The paths that need care are the walker's one-cycle step (the lowest of 64
coarse bits with the store's coarse bits as a third source, and the byte
fetch through the builder's window-occupancy logic or the store's byte), the
compactor's selection and crossbar over its whole queue, the macro output
through masking and swaps into the window block register with the store's
block ORed in, the builder's pass result with the store decision, the ring's
word count from the write arbitration back into the builder's read decision,
the ring base added to the builder's word address ahead of the buffer
address, and the west-edge output fed from the FIFOs.

The requirements planned about 48,000 instances, an estimate made before the
RTL. The frozen RTL gives 42,195 instances at ``LANES`` = 8, for three
reasons: the crossbar restructure that detailed routing called for removed
about 7,900 instances, synthesis now leaves the buffering of wide nets to
placement, which rebuilt almost all of it anyway (3,950 buffers), and the
two-word builder added about 5,065 (eight keys a pass, the group reach and
the deferred clear). No logic is added to reach a size.

At most 28% of the cells may be SLVT, which is about 11,800 of the 42,195
instances that synthesis gives. Synthesis maps to RVT and LVT (5,562 and
36,617 cells, since ABC sizes the drivers of the unbuffered nets into LVT),
and only repair may use SLVT.


Speed grade at 1.2 GHz
~~~~~~~~~~~~~~~~~~~~~~

The grade ``rebun_oct_1200`` runs the same constraints with a 833 ps core
period. The constraints take the period from ``CORE_PERIOD`` (938 unless set),
and every one-period bound follows it. Port delays, uncertainty, derates and
the ring are the base's, so only the register-side budgets shrink.

.. list-table::
   :header-rows: 1
   :widths: 36 20 44

   * - Path
     - Budget
     - Derivation
   * - Core register to register
     - 805 ps
     - 833 ps less 28 ps setup uncertainty
   * - Stream inputs to the first register or clock-gate enable
     - 430 ps
     - 833 less 375 ps input delay less 28, before the capture's setup and
       clock offset. ``rec_ready`` reaches the output clock gate, whose
       73 ps setup and early clock (169 ps against the ports' 363 ps
       reference) leave about 165 ps for its logic (run g1200_t2, clock tree)
   * - Register to ``key_ready``, ``rec_valid``, ``rec_data``
     - 430 ps
     - 833 less 375 ps output delay less 28
   * - Macro output to register
     - 565 ps
     - 805 less the derated 240 ps clock-to-output
   * - Register to macro input
     - 755 ps
     - 805 less 50 ps macro setup
   * - ``core_rst_n`` and each crossing, maximum delay
     - 833 ps
     - one core period, clock latency ignored
   * - ``core_rst_n`` through the synchronizer's clear to ``key_ready`` and ``rec_valid``
     - 458 ps
     - 833 less the 375 ps output budget
   * - Ring inputs, ``ring_so`` and ``ring_rst_n``
     - 4,972 ps (5,000 ps for the reset)
     - unchanged, as the ring runs at 10 ns
   * - Ports in ``shift``
     - 7,472 ps
     - unchanged

**Threshold voltage.** Synthesis is the same as the ECO's (RVT and LVT,
44,523 instances). The mapping script has no delay target, and the grade's
netlist at 833 ps is the ECO's byte for byte, so the die keeps the base's size
and start utilization. SLVT has the footprint of the other flavours in this
kit and costs leakage and hold, not area. Placement repair swaps flavours only
while the worst path of an endpoint improves, which at 833 ps left LVT and RVT
cells, and RVT scan flops, on most failing paths (run g1200_t1). The grade's
placement therefore takes SLVT for every cell on the worst path of each
endpoint inside the placement margin, worst first, up to 24% of the standard
cells. The cap binds the swap alone. The setup repairs after it may still
take SLVT (g1200_t2 ended placement at 19.9%), while the clock tree is LVT and
the hold cells RVT, so the 4% left under the specification's 28% is for those
repairs. Clock gates and tie cells keep their flavour.

**Margins.** The grade's trials use the base's stage margins (125 ps at
placement, 33 ps at the clock tree, 40 ps at global route) and the base's
expected clock latency, because its own need a routed run of the grade to
measure their drift.

**Key buffer skew.** The key buffers' read into the builder is 19 levels of
SLVT logic behind a 240 ps clock-to-output, so SLVT cannot speed it further,
and 833 ps leaves it 105 ps short of 938 ps. Its write side (the builder's
command into the buffer address) had slack once it was SLVT. The clock tree
stage advances each key buffer's gate by half the difference of the macro's
worst input and output slacks, as in the base, and the grade's placement times
the same advance on the ideal latencies of the four macros and their gates, so
that repair works on the paths that the tree will leave. At 833 ps the
planned advance is 73 to 90 ps (run g1200_t2), against about 27 ps in the
base. The leaf balance of the clock tree stage leaves these four pins early.


Floorplan
---------

**Outline.** The outline is 1.5 times as tall as wide and is sized for 52%
start utilization, counting cells and macros over the core area. The die is
set in the floorplan stage and nowhere else. That stage sizes it for one
figure, the cell area of the netlist, and every later stage finds the macro
columns, channels, pins and straps from the core and the macros, so a die that
moves by a few microns needs no other edit.

With cell area A, macro area M, target u = 0.52, ratio r = 1.5 and a core
margin m = 1.08 um on every side, the core must hold C = (A + M) / u. The die
width W solves (W - 2m)(rW - 2m) = C::

   W = (m (1 + r) + sqrt(m² (r - 1)² + r C)) / r

The script rounds W up to a step of four sites (0.216 um), so that the height
rW stays on the 1 nm grid, cuts the core to whole sites (0.054 um) and rows
(0.27 um), and widens the die by one step while the core is smaller than C.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Figure
     - Value
   * - Macros, four buffers of 702.2 um² and twelve regfiles of 280.9 um²
     - 6,179.7 um²
   * - Cell area of the frozen netlist, A
     - 5,769.3 um²
   * - Core area needed, C
     - 22,978.8 um²
   * - W from the formula
     - 125.57 um
   * - Die
     - 125.712 x 188.568 um (23,705.3 um²)
   * - Core, x and y from 1.08 um
     - 123.552 x 186.300 um (23,017.7 um²)
   * - Start utilization
     - 51.91%

The frozen netlist has 44,460 instances and 5,769.3 um² of cells (RTL frozen
at 1eaa1f3, with the small-brick store and the key ring). The previous
outline, 123.984 x 185.976 um for the 5,417.0 um² of the RTL frozen at
1fbb938, would leave 53.42% for this netlist. Before the freeze, the store
and ring netlist placed at -45.9 ps SS setup on that outline and -35.2 ps on
the new one, and at +5.8 ps on the new one once the builder's sequencer took
the pass result only as an enable (the previous freeze placed at +14.8 ps on
its outline).
Every 100 um² of cells moves the die by about 0.54 um in width and 0.81 um in
height, and the central channel, the only strip that follows the die, takes
the whole 1.728 um of added width.

**Arrangement.** The east part holds the compute engine and the west part the
input and output buffering, next to the pins. The picture gives x from the
die's west edge and the orientation of each column in parentheses.

::

  x (um)  0  9.2     25.9      39.9    56.6    65.0           111.5    121.0
  north   +---+--------+---------+--------+----+------------------+----+
          |   | F0 (MY)|         | F2 (R0)|    |                  |    |
          |   | F1 (MY)|  FIFO   | F3 (R0)| K0 |                  | K4 |
          |rec+--------+ channel +--------+ K1 |  window, lanes,  | K5 |
          |key| gap at the stream pins    | K2 |  walker, builder,| K6 |
          |   +--------+---------+--------+ K3 |  compactor queue | K7 |
          |   | B1 (MY)|         | B3 (R0)|(MY)|  and crossbar    |(R0)|
          |   | B0 (MY)| buffer  | B2 (R0)|    |                  |    |
          |   |        | channel |        |    |                  |    |
  south   +---+--------+---------+--------+----+------------------+----+
                 south edge: clocks, resets, ring, scan

F are the FIFOs, B the key buffers and K the banks, each with the number of
its instance. A macro in R0 has its pins on its west edge and one in MY on its
east edge.

* The banks stand in two columns of four with their pins facing the central
  channel, and the eastern column is flush with the core edge. The window
  assembly, lanes, builder, walker and compactor sit in that channel, so the
  512 read bits and the candidate bits never cross a macro.
* The key buffers and the FIFOs stand in face-to-face pairs whose pins face a
  pin channel between them. The eastern column's back rests against the back
  of the western bank column.
* Only the builder's key words (64 bits) and the compactor's four records (192
  bits) cross the western bank column, about 300 nets on M6. The column's
  macros are 4 x 33.6 = 134.4 um tall, which gives 2,100 M6 tracks at 64 nm,
  and the three gaps between them let M2 and M4 wires cross as well.

**Widths.** The strips other than the central channel are fixed by the macros,
the port strip and the pair channel rule below, and their origins are rounded
up to the site grid from the core's west edge. The eastern bank column is
placed from the core's east edge, and the central channel takes what is left,
so it is the only strip that changes with the die.

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - Strip, west to east
     - Width (um)
   * - Core margin
     - 1.08
   * - Port strip with the pin registers
     - 8.1
   * - Western buffer column
     - 16.72
   * - Buffer and FIFO channel
     - 14.006
   * - Eastern buffer column
     - 16.72
   * - Western bank column, after a 0.02 um gap
     - 8.36
   * - Central channel
     - 51.256
   * - Eastern bank column, with 0.01 um to the core edge
     - 8.36
   * - Core margin
     - 1.08
   * - Die
     - 123.984

The FIFOs are half as wide as the buffers and keep to the east side of their
columns. In the north half this widens the port strip to 16.4 um and the FIFO
channel to 22.4 um, with no pocket left behind a macro.

**Heights.** Every height is taken from a core edge, so the three groups move
with the die.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Group
     - Rule
     - y on the die (um)
   * - Key buffers
     - on the south edge, 2 x 42 + 6.48 = 90.5 um
     - 1.1 to 91.6
   * - FIFOs
     - from the north edge, 2 x 33.6 + 6.48 = 73.7 um
     - 113.7 to 187.3
   * - Gap at the stream pins
     - the rest of the west columns
     - 91.6 to 113.7 (22.1 um)
   * - Bank columns
     - centred, 4 x 33.6 + 3 x 6.48 = 153.8 um
     - 17.3 to 171.1

A macro moves by up to 0.024 um (half an M4 pitch) when the macro script puts
its pins on the M4 tracks, so the FIFOs keep one M4 pitch from the north edge.
The gap at the stream pins is the core height less 164.2 um, so it shrinks
with the die, to 15.4 um in run floorplan_52b. On a core under 181.0 um tall
the buffer stack reaches past the core's middle, which does no harm, so the
floorplan check holds the buffers to the south edge and the FIFOs to the north
edge rather than to the halves.

**Macro spacing.** Stacked macros stand 6.48 um (24 rows) apart. The macros
block M1 to M4, so these gaps carry the horizontal wires that cross a column,
and their rows need the grid. A gap of 4.32 um lost its M5 straps once the die
moved by 0.2 um (PDN-0179, run place_4), and 6.48 um, one M5 strap pitch and a
strap pair, builds. The backs of the eastern buffer column and the western
bank column stand 0.02 um apart and the eastern bank column 0.01 um from the
core edge, which is only the rounding to the site grid. The tap stage keeps
rows 1.0 um clear of every macro, and the hold buffers at the macro pins (see
Clocks, reset and test) sit in the pin channels and the central channel.

**Channels and taps.** The tap stage places taps 25 um apart in a checkerboard
and a tap cell at each end of every row segment, so no run of a row is longer
than 2 x 25 um without a tap. A pin channel between facing macros is at least
14 um wide, because the tap script left narrower row segments beside a macro
without taps. The outline above has 1,925 row segments, every one with a tap,
the narrowest 7.07 um (the port strip beside the buffers) and the longest run
without a tap 49.8 um (run floorplan_52, the same as route_3b).

The central channel, 51.3 x 186.3 um = 9,549 um² on the frozen outline
(49.5 x 183.6 um = 9,093 um² on the previous one), is the one that the
outline resizes. In run floorplan_52a (48.0 um wide) it held
4,046 um² of cells after placement of route_3b's netlist (46.4%, against
42.8% in the 51.5 um channel of route_3b), and the builder change adds its
cells there.

**Pins.** Both streams use the west edge, in the map unit's pin order. They
have 261 pins (67 for keys, 194 for records), and at four M4 tracks of 48 nm a
pin they need 261 x 0.192 = 50.1 um. The pin script places the span so that
the first record pin sits in the middle of the gap between the key buffers and
the FIFOs, beside the registers that serve both streams, with the key pins
below it and the record pins above, each group in the map unit's order.

.. list-table::
   :header-rows: 1
   :widths: 30 15 25 30

   * - Pins
     - Count
     - Length (um)
     - Position on the die (um)
   * - Keys, west, M4, 4 tracks
     - 67
     - 12.9
     - y 89.8 to 102.5 (route_9, route_10)
   * - Records, west, M4, 4 tracks
     - 194
     - 37.2
     - y 102.6 to 139.7 (route_9, route_10)
   * - Clocks, resets, ring, scan, south, M5, 16 tracks
     - 41
     - 41 x 0.768 = 31.5
     - x 74.9 to 105.6 (route_9, route_10)

The key pins reach 1.8 um below the gap, beside the upper buffer in the 8.1 um
port strip, and the record pins run along the FIFO column, where the strip is
16.4 um wide. The south pins are centred under the central channel (x 65.0 to
116.3).

**Placement.** The macros are placed by script from queries on the instance
names. Signals route on M1 to M7.

The compactor's 192 record registers feed the FIFOs west of the banks, and
placed freely they moved there and pulled the crossbar's wide inner levels
across the western bank column. Held during global placement beside the north
end of that column, they cut the nets over the western bank column from 1,762
to 417 and those over the pair's eastern column from 1,355 to 129 (*Floorplan
and placement of the full netlist*, section Keeping the crossbar between the
banks). At a density of 0.75 that packed the crossbar into the channel's north
end, where the detailed route of route_1 did not converge. The flow therefore
holds the record registers in four columns along the western bank column, from
the core's north edge down past the FIFOs' south end, places at a density of
0.68, and keeps one free site on each side of every crossbar cell in each
legalization. The crossbar was also restructured, which cut its cone from
12,793 to 4,837 cells at synthesis (*Closure of detailed routing*, section
Fix).

These settings do not depend on the outline. The register columns and the FIFO
stack both hang from the north edge, the padding is per cell, and the density
caps each bin, not the channel, whose average stays below 0.68.


Power grid
----------

M8 and M9 carry only power. The grid has follow-pin rails on M1 (and M2), M5
straps over the rows and over the macros to reach their M4 supply pins, and an
M8 and M9 mesh. The block's supply pins are on M9, and the abstract offers the
M8 straps as pins too.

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
5 um or less over the bank columns. The first full run (route_1) measured
64.0 mW at SS and a drop of 3.71 mV (0.59%) on VDD and 3.46 mV (0.55%) on VSS
from the M9 pins, so the grid keeps these straps and the 5 um M8 pitch.

**Strap pitches.** The grid stage (``flow/stages/pdn.tcl``) builds:

.. list-table::
   :header-rows: 1
   :widths: 18 46 12 24

   * - Layer
     - Straps
     - Width (um)
     - Pitch of each net (um)
   * - M1, M2
     - follow-pin rails on every row
     - 0.018
     - 0.54
   * - M5, rows
     - VDD and VSS pairs, 0.072 um apart
     - 0.12
     - 5.4
   * - M5, macros
     - pairs 0.88 um apart, three of each net over a regfile and seven over a
       key buffer
     - 0.12
     - 2.4
   * - M8
     - horizontal pairs, 1.3 um apart, over the whole core
     - 1.2
     - 5.0
   * - M9
     - vertical pairs, 3.4 um apart, the block's supply pins
     - 1.6
     - 10.0

The core grid counts its offsets from the core's corner and pdngen puts the
macro grid over each macro, so the grid follows the outline with no edit. On
the outline of this plan it has 36 VDD and 37 VSS M8 straps and 12 of each on
M9, and every regfile has three VDD and three VSS M5 straps and every key
buffer seven of each (run floorplan_52, from the floorplan check). The drop
was not measured on this outline. The macros draw 57.4 of route_3b's 69.1 mW,
and their straps and the M8 pitch over them are unchanged.

The drop gathers where a macro's current runs along its M5 straps to the
nearest M8 crossing. We estimated it by hand with the kit's sheet resistance,
about 0.46 ohm per square on M5 (3.9 ohm/um for a 0.12 um strap) and 0.34 on
M8 (0.28 ohm/um for 1.2 um):

* A bank draws 2.0 mW under the specification, 3.2 mA at 0.63 V. Sign-off adds
  the Liberty's clock energy, up to 5.7 mW with a free-running clock, so we size
  for 7.7 mW, which is 12.2 mA. A key buffer (4.5 mW, 7.1 mA) spreads its
  current over seven straps, so it is lighter on each strap.
* A strap segment of length L that is fed at both ends and loaded evenly with
  i per micron drops r i L² / 8 at its middle. Three VDD straps over the
  33.6 um bank carry i = 0.12 mA/um each, and with M8 every 5 um that is
  3.9 x 0.12 x 25 / 8 = 1.5 mV.
* With one strap and M8 every 10 um the same bank drops
  3.9 x 0.36 x 100 / 8 = 17.6 mV, nearly the whole 18.9 mV. This is the case
  of the *Rebun-OCT design review*, finding B3.
* Each 5 um band of M8 takes its share of a bank, 12.2 x 5 / 33.6 = 1.8 mA,
  to an M9 strap of its net at most 5 um away, which costs at most
  0.28 x 1.8 x 5 = 2.5 mV.
* M9 holds the block's pins, and the block's drop is measured from them, so it
  adds nothing inside the block.

The worst macro thus sees about 4 mV before the vias and the cells' own
current, a fifth of the limit. Run route_1 measured 3.71 mV, worst at a FIFO
(``u_outq.u_fifo_3``). The rest of the 18.9 mV is left on purpose, because
the top's drop to the M9 pins adds to the block's.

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

Synthesis leaves the buffering of wide nets to placement. On route_3b, global
placement removed 3,949 of the 3,966 buffers that synthesis had inserted and
built its own trees, so synthesis showed slack that no later stage kept.

Synthesis also removes every register whose next state is constant, found by
a SAT proof before mapping. On the RTL of release 1.9 these are 12 bits: bit
11 of each lane's candidate rank and four bits of the compactor's slot
targets. Plain optimization leaves them in. Their flops are 3.5 um², and the
netlist came out 51.9 um² smaller (run route_13), most of it from the mapper,
whose result moves by some tens of um² with any change of its input.

The ECO stage repairs the routed database from its own extraction and routes
only the nets of the cells that it adds or resizes and the nets whose wires
cross those cells, all of them without their old wires and along their kept
guides, with every other wire handed to the router as fixed wiring for the
run. A new router session reads its finished wires back with some 200
markers that it never reported, and an old wire that ends at a worker's edge
on a pin strap sends the pin to a worker without its access points, which
stopped the incremental route while the crossing nets kept their wires. If
the incremental route leaves a marker or stops, the stage saves its database
and a session of its own removes every wire and routes every net again in
detail from the kept guides, since a router that has stopped once in a
session takes no further guides. Either way the wires that are signed off
follow the global route stage's guides, from which the pre-route net
estimate is made, except for the repaired nets. A second round of the repair
then works from the extraction of that result, so that the repair's last
fixes are made on the wires that are signed off.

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

**Stage margins.** The margins in force were measured on route_2: 113 ps for
synthesis, 60 ps for placement, 20 ps for the clock tree and 40 ps for global
route. Synthesis hands placement unbuffered nets, so its netlist reads slower
than sign-off and every endpoint lies inside its margin. On route_4c the
placement drift still passes its margin at 15.3% of the endpoints, mostly
through the clock tree's balance buffers, and this miss stays open. Global
route also repairs hold to 6 ps, because hold inside a block reads some 4 to 6
ps worse in flat timing at the top than alone. The derivation of the margins,
and of the set-up, the lists and the RC table, is in the *Rebun-OCT flow
package*.

The block is done when one run meets every target at sign-off, the RC table
holds on the final routed database for each layer, the drift holds at every
stage, and the routed netlist uses only listed cells. The hand-off views are
listed in the *Rebun-OCT integration notes*, section Hand-off views.
