Rebun-OCT interface
===================

Rebun-OCT takes one lidar brick at a time as a sorted list of voxel keys and
returns one record for every output site of the selected convolution. Each
record carries the site and a 27-bit mask of the input voxels that the site's
3x3x3 kernel touches. Keys arrive on the ``key_`` stream and records leave on
the ``rec_`` stream, both on ``core_clk``. A 32-bit register ring on its own
clock selects the mode and reads back two counters.

Everything below is seen at the ports or in the ring. The internal structure is
in the *Rebun-OCT plan*, which also holds the port timing budgets.


Ports
-----

The ports are listed in their order of declaration in ``rebun_oct``. Every
output comes from a register. Only ``core_rst_n`` reaches an output
(``key_ready`` and ``rec_valid``) without passing a register, so no output
depends on a data input in the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 14 6 7 7 12 54

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     - south
     -
     - Core clock, 1.066 GHz (0.938 ns)
   * - ``core_rst_n``
     - in
     - 1
     - south
     - asynchronous
     - Core reset, active low
   * - ``key_valid``
     - in
     - 1
     - west
     - ``core_clk``
     - The source offers a key beat
   * - ``key_ready``
     - out
     - 1
     - west
     - ``core_clk``
     - The block takes the beat
   * - ``key_last``
     - in
     - 1
     - west
     - ``core_clk``
     - The beat is the last of its brick
   * - ``key_data``
     - in
     - 64
     - west
     - ``core_clk``
     - Four key slots
   * - ``rec_valid``
     - out
     - 1
     - west
     - ``core_clk``
     - The block offers a record beat
   * - ``rec_ready``
     - in
     - 1
     - west
     - ``core_clk``
     - The consumer takes the beat
   * - ``rec_data``
     - out
     - 192
     - west
     - ``core_clk``
     - Four record slots
   * - ``ring_clk``
     - in
     - 1
     - south
     -
     - Ring clock, 100 MHz, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - south
     - asynchronous
     - Ring reset, active low
   * - ``ring_shift``
     - in
     - 1
     - south
     - ``ring_clk``
     - Shift the chain by one bit
   * - ``ring_update``
     - in
     - 1
     - south
     - ``ring_clk``
     - Take the configuration from the chain and load the status into it
   * - ``ring_si``
     - in
     - 1
     - south
     - ``ring_clk``
     - Chain input
   * - ``ring_so``
     - out
     - 1
     - south
     - ``ring_clk``
     - Chain output, chain bit 0
   * - ``scan_en``
     - in
     - 1
     - south
     -
     - Scan shift enable and test enable of every clock gate, held low in
       functional mode
   * - ``scan_in``
     - in
     - 16
     - south
     -
     - Scan chain inputs, bits 14 to 0 for the core chains and bit 15 for the
       ring chain
   * - ``scan_out``
     - out
     - 16
     - south
     -
     - Scan chain outputs, same order, tied low in the RTL until the chains are
       stitched

In functional mode ``scan_in`` is ignored and ``scan_out`` carries no function.


Keys and bricks
---------------

``key_data`` holds four 16-bit slots. Slot *i* occupies bits 16i+15 to 16i.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Slot bits
     - Field
   * - 15
     - Slot valid
   * - 14:0
     - Morton key of the voxel (x, y, z), each coordinate 0 to 31

The key interleaves the coordinate bits with x lowest, so key[3i] = x[i],
key[3i+1] = y[i] and key[3i+2] = z[i] for i = 0 to 4. The voxel (5, 5, 5) has
the key 455 (0x1C7).

A brick is the sequence of beats up to and including the beat with
``key_last`` set. A well-formed brick follows these rules:

* Keys rise strictly across the whole brick, within a beat from slot 0 upward
  and from beat to beat.
* Valid slots are packed from slot 0.
* Every beat except the last has all four slots valid. The last beat holds
  0 to 4 keys.
* A brick has at most 512 beats, which is 2,048 keys.

An empty brick is a single beat with ``key_last`` set and no valid slot. The
handling of a brick that breaks a rule is given under `Key errors`_.


Windows and cores
-----------------

The block walks a brick in windows of 8x8x8 voxels. Window w = (wx, wy, wz),
with each coordinate 0 to 6, covers voxels 4w to 4w+7 on each axis. Inside the
window, the local voxel (i, j, k) is brick voxel (4wx+i, 4wy+j, 4wz+k).

The core of window w is local voxels 2 to 5 on each axis, which is brick voxels
4w+2 to 4w+5. A site is produced only in a core. The 343 cores tile voxels 2 to
29 of the brick exactly, and the voxels 0, 1, 30 and 31 of each axis serve only
as neighbours. The tiler steps bricks by 28 voxels, so every output site lies in
exactly one brick's core.

The window code is the 9-bit Morton code of w (code bit 3i = wx[i],
3i+1 = wy[i], 3i+2 = wz[i]). The 169 codes with a coordinate of 7 are never
used. A window is occupied when any voxel of the brick lies in it, and only
occupied windows are walked. An occupied window may still produce no record.

Each core holds 2x2x2 parents of 2x2x2 voxels. Lane l = lx + 2ly + 4lz, with
lx, ly and lz each 0 or 1, handles the core parent
P = (2wx+1+lx, 2wy+1+ly, 2wz+1+lz). The parent's child c = cx + 2cy + 4cz is
voxel v = 2P + (cx, cy, cz), and c equals key[2:0] of v.


Modes
-----

The configuration selects one of four modes. Each brick takes the mode in force
when its first beat is accepted and keeps it to its end.

.. list-table::
   :header-rows: 1
   :widths: 8 16 36 40

   * - Mode
     - Name
     - A record is produced for
     - Site and mask
   * - 0
     - submanifold
     - every active core voxel v
     - site = key of v, mask over the voxels v+d
   * - 1
     - stride-2
     - every core parent P with an active voxel among 2P+d
     - site = 12-bit Morton code of P, zero-extended to 15 bits, mask over the
       voxels 2P+d
   * - 2
     - dilating
     - every core voxel v with an active voxel among v+d
     - site = key of v, mask over the voxels v+d
   * - 3
     - reserved
     - no site (the brick is dropped, see `Key errors`_)
     -

Here d runs over the 27 offsets (dx, dy, dz) with each component -1, 0 or 1,
and a voxel is active when its key is in the brick. The Morton code of P equals
key[14:3] of each of its children. Mask bit k is set when the voxel at offset d
is active, with

   k = 9(dz+1) + 3(dy+1) + (dx+1)

so bit 0 is offset (-1, -1, -1), bit 13 is the centre and bit 26 is offset
(1, 1, 1).

**Example.** A brick holds the three keys 455, 462 and 481, which are voxels
(5, 5, 5), (6, 5, 5) and (5, 4, 6). It arrives as one beat with ``key_last``
set and ``key_data`` = 0x0000_81E1_81CE_81C7. In submanifold mode it gives
three site records and its marker, in this order:

.. list-table::
   :header-rows: 1
   :widths: 14 12 8 8 10 16 32

   * - Voxel
     - Window code
     - Lane
     - Child
     - Site
     - Mask
     - Record (tag 0)
   * - (5, 5, 5)
     - 0
     - 7
     - 7
     - 455
     - 0x86000
     - 0x8004_3000_01C7
   * - (6, 5, 5)
     - 1
     - 6
     - 6
     - 462
     - 0x43000
     - 0x8002_1800_01CE
   * - (5, 4, 6)
     - 4
     - 3
     - 1
     - 481
     - 0x2180
     - 0x8000_10C0_01E1
   * - marker
     -
     -
     -
     - 0
     - 0
     - 0xE000_0000_0000

The mask of (5, 5, 5) has bit 13 (itself), bit 14 (offset (1, 0, 0)) and bit
19 (offset (0, -1, 1)). In stride-2 mode the same brick gives eight records,
one for each parent from (2, 2, 2) to (3, 3, 3), in window codes 0 to 7. The
first is parent (2, 2, 2) with site 56 and mask 0x4000000 (bit 26, the voxel
(5, 5, 5)). In dilating mode it gives 51 site records.


Records
-------

A record is 48 bits wide.

.. list-table::
   :header-rows: 1
   :widths: 12 12 38 38

   * - Bits
     - Field
     - Site record
     - Closing marker
   * - 14:0
     - site
     - voxel key, or the zero-extended parent code in stride-2
     - 0
   * - 41:15
     - mask
     - 27-bit neighbour mask
     - 0
   * - 43:42
     - tag
     - brick tag
     - brick tag
   * - 44
     - error
     - 0
     - 1 for a dropped brick, else 0
   * - 45
     - marker
     - 0
     - 1
   * - 46
     - last
     - 0
     - 1
   * - 47
     - valid
     - 1
     - 1

The brick tag counts the bricks accepted since the core reset, modulo 4, so the
first brick after a reset has tag 0. Every brick takes a tag, the empty and the
dropped ones too.

Every brick ends with exactly one closing marker, which follows its last site
record. An empty brick and a dropped brick give the marker alone.

**Order.** Bricks leave in the order they arrived. Within a brick the records
follow the window code, then the lane index l, then the child index c, and the
marker comes last. This is not ascending site order. In window (1, 0, 0), for
example, lane 1 is parent (4, 1, 1) with Morton code 70 and comes ahead of
lane 2, parent (3, 2, 1) with Morton code 29. No record or marker of a brick
leaves before its ``key_last`` beat is taken, a dropped or over-long brick's
included.

**Packing.** Slot s of ``rec_data`` occupies bits 48s+47 to 48s. A beat carries
1 to 4 records packed from slot 0 in stream order, and a slot without a record
is all zeros. A beat may hold the end of one brick and the start of the next.
How the stream is cut into beats depends on timing and is not specified, so a
checker compares the sequence of records. Under back-pressure in particular, a
beat may carry fewer than four records while more wait behind it.


Stream handshakes
-----------------

Both streams transfer a beat at a rising edge of ``core_clk`` where valid and
ready are both high.

* **Keys.** The block samples ``key_data`` and ``key_last`` only in a transfer,
  so the source may change them or drop ``key_valid`` while ``key_ready`` is
  low. ``key_ready`` is low while the core is in reset, until the core holds a
  configuration, while the write queue holds three beats, while the key ring
  has no free word for a beat among the first 512 of its brick (see `Key
  errors`_), and at a brick boundary while four bricks hold
  descriptors or the configuration's enable bit is 0. On an idle block whose
  configuration has enable 1, ``key_ready`` is high. ``key_ready`` can fall
  inside a brick, and the source must then hold its beat until it is taken.
* **Records.** ``rec_valid`` is high exactly when slot 0 holds a record. Once
  raised, ``rec_valid`` and ``rec_data`` hold until the beat is taken, unless
  a core reset intervenes. The consumer ignores ``rec_data`` while
  ``rec_valid`` is low.

**Back-pressure.** While ``rec_ready`` is low the four record FIFOs fill. They
hold 512 records, and a skid register beside the output register and the
output register itself hold up to four more each. ``rec_ready`` only decides
whether the output register loads. The compactor selects records only while
at least 12 FIFO entries are free, and when its queue has no room for the next
window, one enable stops every stage from the walker to the compactor's input
in place. Every record is kept in order. The bank read stage has no skid
register. The bank reads hold because the bank macros' clocks are gated while
the pipeline stands, so their read data stays on the outputs.

The key port writes its beats through a write queue of three places into the
four key buffers, which form one ring of 1,024 words for up to four bricks.
The builder's reads always win a key buffer, and a beat waits in the queue
while its buffer is read. The port stops when the queue is full or when the
ring has no free word, which can happen inside a brick, and at a brick
boundary while four bricks hold descriptors. The builder reads one word behind
the port, and two words a cycle whenever both are written. A word of a brick
waits while the walk of the bank slot's previous brick has not passed those
of the word's groups that the walked brick can still read. While a clear
inside the walked brick's reach is deferred, every key inside that reach
waits, even below the position. A brick's last word waits for that walk to
end and while two built bricks wait for the walker, unless the brick has one
beat and takes the small-brick store, which waits for no walk. The builder
reads no further word meanwhile, so back-pressure on ``rec_ready`` reaches
the key port through the walk, and the port stops once the ring holds four
bricks or 1,024 words that wait for the builder.


Throughput
----------

The back end handles one window per 8/``LANES`` cycles or four records per
cycle, whichever binds, window by window. The key port takes four keys per
cycle, and the key ring lets it run up to four bricks ahead, as far as they
fit in 1,024 words. A brick is built one word behind the port, into its bank
slot behind the walk of the brick that held the slot before it, and the
builder takes two words a cycle whenever both are written, so it makes up the
cycles that it waited. A brick's last word waits for the whole walk of its
slot's previous brick, and so does a word whose groups that brick's last
windows read, because the two bank slots hold two bricks. A one-beat brick
with at least one key goes to the small-brick store instead when the store is
free, and then waits for no walk.

The rate is measured on sustained segments. A segment is a set of bricks
sent back to back on ``key_valid``, with ``rec_ready`` held high, after the
block has gone idle. A brick is walked only once its last word is built, so
the segment begins with the key beats of its first brick and ends with the
walk of its last. The design must keep the pace S that these statements set,
which is the length of this schedule:

* Brick n's P(n) key beats are taken one a cycle, from no earlier than the
  cycle after brick n-1's last beat and the end of brick n-4's walk.
* Brick n's walk takes W(n) cycles and starts once its last beat is taken and
  brick n-1's walk has ended.

   W(n) = sum over the occupied windows w of brick n of max( 8 / LANES, r(w) / 4 )

* The segment's bricks are numbered 1 to N in the order sent.
* P(n) is the number of key beats of brick n.
* r(w) is the record count of window w. Each brick's closing marker counts as
  a record of the brick's last window, and a brick without an occupied window
  (empty or dropped) counts as one window without records.
* The sum of the W terms is rounded up to whole cycles.
* C counts the cycles from the segment's first accepted key beat to its last
  record beat, both included.

While four bricks cover the overlap of the port with the walk, S per brick
tends to the larger of the key beats and the window pace per brick as a
segment repeats, so only the segment's own fill and drain come on top. The
testbench computes S without the limit of four bricks, as max over n of
( P(1) + ... + P(n) + W(n) + ... + W(N) ), which is never above the schedule's
length. It reports each segment as ``FIGURE rate_<segment>_pct`` =
100 * S / C with that figure and the lowest as ``FIGURE rate_pct``, which must
be at least 95 in every segment. S is a pace and not a lower bound on C,
because the compactor packs the records of two windows into one beat, so a segment can
exceed 100.

A strict bound is reported beside it for information:

   B = max( P, T * 8 / LANES, ceil(R / 4) )

with T the occupied windows of the segment (a dropped brick has none) and R
its records, closing markers included. Each term is a lower bound on C,
because the key port takes one beat per cycle, the walker issues at most one
window per 8/``LANES`` cycles and a beat carries at most four records. The
testbench prints ``FIGURE rate_bound_<segment>_pct`` = 100 * B / C and the
lowest as ``FIGURE rate_bound_pct``, and fails a run in which a segment's B
figure exceeds 100.

The testbench repeats a segment's bricks until B reaches 6,400 cycles, so
that the pipeline's own fill and drain (about 30 cycles) cost less than half
a point. The mask builder's stall cycles (two keys of one beat in different
words of one bank) are not in S and count against the design. An empty or
dropped brick passes the walker as a token in one window time (8/``LANES``
cycles) and takes no bank slot, so a long run of them keeps the pace as any
other segment does.


Latency
-------

A window is issued when the walker registers it. If the pipeline, the
compactor's queue and the record FIFOs are empty and ``rec_ready`` is high, the
window's first record, or its brick's closing marker, is on the pins with
``rec_valid`` high at most 14 core cycles after the issue. The layer scheduler
relies on this bound. Records of later windows follow in order at up to four
per cycle, so a window behind a dense one can wait longer, and the bound does
not apply to it.

Issue is not visible at the ports. The RTL asserts the bound, and the
testbench measures it in two ways:

* From the ports, on a one-beat brick sent to an idle block. The walker issues
  such a brick's first window or token at most 10 cycles after its
  ``key_last`` beat is taken, so ``rec_valid`` rises at most 24 cycles after
  that beat, plus 8/``LANES`` cycles for each occupied window ahead of the
  first one that has a record of its own or is the brick's last. The same
  holds for a longer brick sent to an idle block whose beats cost the builder
  no stall (each beat's keys in one bank word),
  because the builder then follows the port one word behind and writes the
  last word in the cycle after the ``key_last`` beat, as for a one-beat
  brick. The testbench sends such bricks of 8, 40 and 200 beats.
* With a probe on the walker's issue register, which the latency check binds
  into a second build of the testbench. In every run it times each window or
  token that the walker registers while every earlier brick has sent its
  closing marker, up to its first record or marker at the pins, provided
  ``rec_ready`` stays high. A window without a record of its own, other than
  its brick's last, sends nothing to time. The largest count over all runs is
  reported as ``FIGURE window_latency_cycles`` and must be at most 14.


Configuration ring
------------------

The ring is a 32-bit shift chain on ``ring_clk``. Several blocks share one ring
by chaining ``ring_so`` to the next block's ``ring_si``.

.. list-table::
   :header-rows: 1
   :widths: 12 16 42 30

   * - Chain bits
     - Field
     - On an update
     - Reset value
   * - 1:0
     - mode
     - copied to the configuration register, bits keep their value
     - chain 0, register 0 (submanifold)
   * - 2
     - enable
     - copied to the configuration register, bit keeps its value
     - chain 0, register 1
   * - 18:3
     - brick count
     - loaded from the status snapshot
     - 0
   * - 31:19
     - error count
     - loaded from the status snapshot
     - 0

The brick count is the number of closing markers that the compactor has sent
since the core reset, for good and dropped bricks alike. The error count is
the number of those markers with the error bit set. Both wrap. The compactor
counts a marker as it leaves for the record FIFOs, so the count can run ahead
of the markers seen at ``rec_data`` by those still queued.

At each counted rising edge of ``ring_clk``:

* With ``ring_update`` high, the chain bits 2:0 go to the configuration
  register and the status snapshot goes to chain bits 31:3. ``ring_shift`` is
  ignored at that edge.
* Otherwise, with ``ring_shift`` high, the chain moves one place toward bit 0,
  with ``ring_si`` entering bit 31.

``ring_so`` shows chain bit 0, so a 32-bit pass sends the old bits out from bit
0 upward while the new bits enter, the first bit sent ending in bit 0. To read
the counters, load the chain by an update and shift it out. An update always
takes the configuration from chain bits 2:0, so the wanted configuration must
be shifted into those bits before each update, a status read included. After
an update the chain bits 2:0 read back the configuration just applied.

A new configuration is used by every brick whose first beat is accepted more
than 6 ``ring_clk`` periods after the update edge. A brick accepted before the
update edge uses the old one, and a brick accepted between the two may use
either. Mode and enable can change in different cycles of that span, so a
brick accepted there under the old enable can take the new mode. A ring reset
that begins within those 6 periods may replace the update by the reset
configuration. With enable 0 the block finishes the brick in progress and then
holds ``key_ready`` low. The bricks already accepted still give their records.

The status snapshot loaded by an update is coherent, with both counts taken at
one core cycle, and is at most 8 ``ring_clk`` periods old at the update edge.
Between two core resets no snapshot holds lower counts than an earlier one,
apart from the counters' wrap.


Key errors
----------

A brick that breaks a rule is dropped. Its beats are still taken at the full
rate, it gives only its closing marker with the error bit set, it takes a tag,
and it adds one to both counts. Several errors in one brick give one marker.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Error
     - Failing case
     - Further action
   * - order
     - A key is not greater than the key before it in the brick. A repeated key
       falls in this class.
     -
   * - packing
     - A valid slot sits above an invalid slot in one beat, or a beat without
       ``key_last`` has an invalid slot.
     -
   * - length
     - The brick has more than 512 beats.
     - Beats after the 512th are taken up to ``key_last`` and discarded,
       so the brick never runs into the next one. They take no ring word,
       and only the last of them takes a place in the write queue, which
       always has one free. ``key_ready`` therefore does not wait on the
       ring for them, and they are taken at the full rate up to
       ``key_last`` whatever the ring holds. The next brick's first beat
       waits on the ring again, and with exactly one word free it can wait
       one cycle more, because the last beat still counts as a word until
       its check. In release 1.4 ``key_ready`` reserved a word for every
       beat that it accepted, so behind a full ring such a beat waited for
       the builder to free a word.
   * - mode
     - The mode in force at the first beat is 3.
     -


Resets
------

Both resets are active low, assert asynchronously and release through a
two-flop synchronizer in their own domain. While a domain is in reset its ports
take no transfer, and ``key_ready`` and ``rec_valid`` fall as soon as
``core_rst_n`` falls, so no beat passes in the cycle where the core reset
begins.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Core side
     - Ring side
   * - ``core_rst_n`` alone
     - Every brick in flight is dropped and no further record of it is sent,
       so a brick cut mid-stream has no closing marker. The write queue, the
       key ring, the small-brick store, the banks and the FIFOs are emptied,
       and the tag and both counts restart at 0. The first beat after the
       reset starts a brick with tag 0. The
       core asks the ring for the configuration again and holds ``key_ready``
       low until it arrives. The configuration arrives at most 5 ``ring_clk``
       periods after the later of the release and the ring's first counted
       edge, and is no older than the one that the ring's register holds when
       the reset begins.
     - The configuration and the chain are kept. Later snapshots count from
       the reset.
   * - ``ring_rst_n`` alone
     - Traffic continues. The reset configuration is used as if an update had
       been made at the first counted edge.
     - The chain clears, the configuration register takes its reset value and
       the ring sends it to the core once. ``ring_so`` is low from the first
       edge in reset.
   * - Both
     - As for the core reset. The configuration that arrives is the ring's
       reset value.
     - As for the ring reset.

**Minimum lengths.** ``core_rst_n`` must stay low for at least 4 rising edges
of ``core_clk``, and ``ring_rst_n`` for at least 3 rising edges of
``ring_clk``, each counted while its clock runs. The two resets may be
asserted and released in any order or together. Neither clock may stop
outside a reset of its own domain.

When ``ring_rst_n`` is low during a core reset, ``core_rst_n`` must also stay
low until the third rising edge of ``core_clk`` after the first rising edge of
``ring_clk`` that sees ``ring_rst_n`` low. The core takes its configuration
handshake state from the ring's request while it is in reset or sees the ring
reset, and both are defined only once the ring reset has been clocked, so a
shorter core reset would leave ``key_ready`` depending on the state before the
reset. At the
nominal clocks this is at most 12.82 ns (14 core cycles) after ``ring_rst_n``
falls, for example at power-up when both resets fall together. At the 1.2 GHz
grade it is at most 12.5 ns, which is 16 core cycles, since the ring edge can
come a whole ring period (12.005 core cycles, rounded up to 13) after the fall. A core reset
alone, or a ring reset that begins after the core reset has ended, needs only
its own minimum length.

**Stream partners.** The key source (the voxel tiler) and the record consumer
(the map unit) must be reset with the core. The block keeps nothing of a brick
that a core reset cuts, so it cannot tell the rest of that brick from a new
one. It takes the first beat after a core reset as the first beat of a new
brick, and the source must send exactly that, with the beats of the cut brick
dropped. A source that went on with the cut brick would have its remaining
beats taken as a brick of their own, with records and a closing marker. The
consumer must drop the records of every brick whose closing marker it has not
seen, because no further record of those bricks is sent.

**First access after a reset.** The key source may raise ``key_valid`` in the
first cycle after ``core_rst_n`` rises. The beat is taken in the first cycle
with ``key_ready`` high, which follows the two synchronizer edges and the
configuration's crossing from the ring. ``ring_clk`` must run and the ring must
be out of reset for the configuration to arrive. On the ring, the first edge that counts
``ring_shift`` and ``ring_update`` is the third rising edge after
``ring_rst_n`` rises. Both inputs are ignored at the first two.

**Tests.** The testbench applies each reset alone and both together at
exactly these minimum lengths, from a random start state with a ring phase
drawn from the seed, at a random cycle in traffic, and with the reset's start
swept over every core cycle (every ring cycle for the ring reset alone) of a
configuration transfer after an update and of the status transfer that
follows a ring reset. The four-state check applies both together and then
each alone, starting from an unknown state.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Requests on one address or resource
     - Outcome
   * - Bank write and read of the same word in one cycle
     - Cannot happen. A brick writes group g of its slot only after every
       window of the slot's previous brick up to code g has read the banks,
       or when no window of that brick reads g at all, and the write reaches
       the banks two edges after that read at the earliest. An assertion in
       the RTL checks every bank in every cycle.
   * - Builder read and a queued write of one key buffer in one cycle
     - The read wins. That beat and every later one wait in the write queue,
       with no effect on the records. No read is ever refused.
   * - Port write and builder read of one ring word
     - Cannot happen in one cycle. The builder reads a word from the cycle
       after its write, and the port writes a word only after its previous
       content has been read and freed.
   * - Store write and store release at one edge
     - Allowed. The window stage takes the released brick's keys at that edge
       and the store takes the new brick's keys.
   * - One-beat brick while the store is full
     - The brick takes a bank slot, as a brick of several beats does.
   * - Stored window and a bank write of any word
     - Cannot meet. A stored window reads no bank and moves no walk position.
   * - FIFO read and write of the same entry in one cycle
     - Cannot happen. The FIFO reads only entries written in an earlier cycle.
       The macro model would return the old word.
   * - A beat in the skid register and new FIFO heads, both for the output
       register
     - The skid register's beat goes first. The FIFOs send no further beat
       while the skid register is full.
   * - Ring update and shift at the same edge
     - The update wins and the shift is lost.
   * - Ring update while a brick is being taken
     - The brick keeps its mode. The new configuration applies from a later
       brick, as stated under `Configuration ring`_.
   * - Ring update during a core reset
     - The core ends up with the newest configuration, under the rule in
       `Configuration ring`_.
   * - Status update while the counters run
     - Coherent snapshot, as stated under `Configuration ring`_.
   * - Status update around a core reset
     - The snapshot holds either the counts before the reset or counts from
       after it, never a mix.
   * - Core reset during a transfer on either stream
     - No beat passes from the assertion on. A beat on offer is lost with the
       brick it belongs to.
   * - Ring shift or update in the first two edges after the ring reset
     - Ignored.
   * - Records of two bricks in one beat
     - Allowed, in stream order.


Memory models
-------------

The testbench and the gate-level simulations use our own behavioural models of
the two macros. Key buffer and FIFO reads return only words written since the
reset, and the bank word of a group without keys is masked by the group's
occupancy bit, so the models' unknown initial content never reaches an output.

.. list-table::
   :header-rows: 1
   :widths: 20 38 42

   * - Macro
     - Pins
     - Behaviour at a rising clock edge
   * - ``fakeram_256x64`` (one port)
     - ``clk``, ``ce_in``, ``we_in``, ``addr_in[7:0]``, ``wd_in[63:0]``,
       ``rd_out[63:0]``
     - With ``ce_in`` high, a write (``we_in`` high) replaces the word and a
       read (``we_in`` low) puts the word on ``rd_out``. ``rd_out`` holds
       otherwise, also through a write.
   * - ``fakeregfile_128x64`` (one read and one write port)
     - ``rclk``, ``ren_in``, ``raddr_in[6:0]``, ``rdata_out[63:0]``,
       ``wclk``, ``wen_in``, ``waddr_in[6:0]``, ``wdata_in[63:0]``,
       ``wmask_in[63:0]``
     - A read with ``ren_in`` high puts the word on ``rdata_out``, the old word
       when the same address is written at the same edge. ``rdata_out`` holds
       otherwise. A write with ``wen_in`` high changes only the bits whose
       ``wmask_in`` bit is 1.
