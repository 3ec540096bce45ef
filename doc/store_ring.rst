Small-brick store and key ring
==============================

This is the change for the throughput goal, built for release 1.3. Release
1.2 stays frozen at 1fbb938 without it. The change was reviewed as an
architecture change before its RTL was written (*Rebun-OCT design review*,
rows Z1 to Z13).

The change has two parts, and the brick pipeline model needs both:

* A **small-brick store** in flops holds one brick of one key beat beside the
  two bank slots. Such a brick claims no slot, so its only word never waits
  for the walk of a slot's previous brick. Its windows are formed from its
  keys at the window read and equal what a bank read gives.
* A **key ring** uses the four key buffers as one ring of 1,024 words for up
  to four bricks. The builder's reads always win, and the port's beats wait
  in a **write queue** of three, from which up to two are written a cycle.

Everything after the window block register (lanes, compactor, FIFOs and the
record port) is unchanged.


Why these two
-------------

The run record *Brick pipeline model*, section Fourth attempt, puts each
change on top of the set in the frozen RTL (group reach, hand-off queue and
two words a cycle). Lowest segment of the bench, as 100 S / C from the model:

.. list-table::
   :header-rows: 1
   :widths: 28 18 27 27

   * - Changes
     - ``LANES`` = 8
     - Segment at 8
     - ``LANES`` = 4
   * - Frozen RTL
     - 76.35
     - slots_w2_dilating
     - 75.69
   * - Store alone
     - 92.13
     - stride2
     - 97.34
   * - Write queue alone
     - 83.93
     - slots_w2_dilating
     - 82.77
   * - Both
     - 99.43
     - sparse_submanifold
     - 99.78

With the store alone stride2 stays at 92.13, because that workload has no
one-beat brick with windows and its key slots still bind. With the write queue alone the w2 segments
stay low, because the one-key brick still takes the bank slot behind the
large brick's walk (*Rebun-OCT design review*, row W2). Both together give
the best figure of every combination in every segment, at both lane counts.
We ran the model again with both flags at eight lanes and got the same 99.43
on sparse_submanifold. The model reads up to 0.5 points fast against the RTL.

The sizes come from the same sweep:

* **One beat (K = 1).** Every brick that held a segment has one beat. K of 2,
  4 and 8 gives 99.11 to 99.75 and lifts only the sparse segments, by at most
  0.35 points, while the block logic grows with the keys.
* **One entry (D = 1).** Two entries give 99.36 (alternating_dilating),
  because two stored bricks then fill the two-entry hand-off queue. Four give
  99.62 for four times the store.
* **Full store takes a bank slot.** A one-beat brick that waited for the
  entry instead fell to 79.59 in slots_w2_dilating.
* **Queue of three, two writes a cycle.** A queue of two left stride2 at
  95.22, and so did one write a cycle with a queue of three. Four or eight
  places give the figures of three.


Small-brick store
-----------------

Which bricks
~~~~~~~~~~~~

A brick goes to the store when its pass finds all of these:

* it has one key beat, so its first word is also its last
* at least one key slot is valid, so it has an occupied window (every voxel
  lies in at least one window)
* it is not bad, so it is not a token
* no bank write of it has been made yet (``bank_owned`` low)
* the store is empty, or its entry is released at this edge

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Brick
     - Where it goes
   * - One beat, 1 to 4 keys, good, store free
     - Store
   * - One beat, 1 to 4 keys, good, store full
     - Bank slot, as in the frozen RTL
   * - One beat, no key (empty brick)
     - Token, as now
   * - One beat, bad (any error class)
     - Token, as now
   * - Two or more beats
     - Bank slot, or token if empty or bad before its first write

The builder knows the size at the start. The port marks a brick complete in
the cycle its last word is written, and the builder starts a brick no earlier
than the cycle its first word is written, so a one-beat brick's start command
already carries first and last (``start_last``). The bad bit loads no later
than the complete bit, and the fresh word register takes it with the read
(``fresh_bad``). The pass comes two cycles after the start, when the word is
at the buffer output. What the decision masks (the bank enables, the claim and
the pass result) is decided from registers alone (``fresh_first``,
``fresh_last``, ``fresh_bad``, ``bank_owned``, the store's full bit and the
window stage's release), so that part never waits for the key buffer output.
An empty one-beat brick gets the same pass on either path, with no bank enable
and ``pass_final`` equal to ``~pass_blocked``. Only ``store_write`` and the
store and token bits of the new hand-off entry also take slot 0's valid bit of
the word, which the claim already takes from the buffer output, and all three
end in registers. An empty brick that took the store would never be released,
because it has no window to read. The masking alone adds a gate on the late
path (see `Paths that gain a gate`_).

A word held in the hold register (the hand-off queue full, or a bank-path
wait) is decided again in each cycle. The hold register therefore keeps one
more bit, ``hold_single``, for a word that is its brick's first and last.
A one-beat brick on the bank path that has already written one bank (two keys
of one bank in different groups) stays on the bank path.

Store registers
~~~~~~~~~~~~~~~

The store is a module of its own, ``oct_store`` (instance ``u_store``).
Its registers have no placement region: the placer puts them between the key
buffer outputs, where the store is written, and the walker and builder at the
west edge of the central channel, which read it (see *Placement of the
store* below).

.. list-table::
   :header-rows: 1
   :widths: 24 8 12 56

   * - Register
     - Bits
     - Reset
     - Content
   * - ``store_full``
     - 1
     - 0
     - The entry holds a brick that the walker has not finished
   * - ``store_valid``
     - 4
     - 0
     - Key slot valid, slots 0 to 3 of the word
   * - ``store_key``
     - 4 x 15
     - none
     - The four keys
   * - ``store_coarse``
     - 64
     - 0
     - Coarse occupancy of the brick, set from the keys at the store write

The entry loads at the pass edge (``store_write``) and is freed at the edge at
which the closing window of the stored brick would read the banks
(``store_release``). A write in the cycle of a release is allowed, because the
window stage takes the old keys at that edge. So
``store_full`` becomes ``store_write | (store_full & ~store_release)``. The
entry has one clock gate on ``store_write``, ORed with the core reset as every
gate is. The brick's mode, tag and bad bit travel in the hand-off entry, as for
a bank brick.

Builder pass
~~~~~~~~~~~~

A pass that goes to the store writes all pending keys of the word at once and
writes no bank. It waits only while both hand-off entries are full
(``pass_blocked``), the same rule as for any brick's last word. It ignores the
walk position, the group reach, the walk end, bank conflicts and the cycle of a
deferred clear, because it touches neither the banks nor the group and coarse
flops of either slot. For the store path:

* ``pass_write`` and the bank enables are 0, ``claim`` is 0 and ``bank_fill``
  stays
* ``pass_remaining`` is 0 unless the pass waits, so ``pass_final`` is
  ``~pass_blocked`` and ``built_set`` follows from it as now
* no clear is made and no walk position changes (``pass_last_clear`` needs
  ``bank_owned | claim``)
* the new hand-off entry has its store bit set and its token bit clear

``store_coarse[c]`` is set when some valid key reaches coarse group c on every
axis. With the key's group coordinate g on an axis (key bits 12, 9 and 6 for
x, 13, 10 and 7 for y, 14, 11 and 8 for z), the key reaches coarse coordinate
g >> 1, and also
(g >> 1) - 1 when g is even and at least 2. This is the rule by which the
builder sets a slot's coarse bits from its bank writes.

Hand-off and walk order
~~~~~~~~~~~~~~~~~~~~~~~

Stored bricks enter the same two-entry hand-off queue as bank bricks and
tokens, with a store bit in each entry (``built_store``). The walker takes
bricks from its head in brick order, so the walk, and with it the record
stream, stays in brick order. The store bit then travels with the slot bit
through the scan register, the fetch stage, the four walker queue entries, the
current entry, the issue register and the window stage's address and raw
stages.

A stored brick holds no bank slot. When the walker takes it:

* the builder does not set ``walk_taken`` or ``reach_box`` for the slot number
  in the entry, so the take condition becomes ``built_pop & ~built_token &
  ~built_store``
* the slot's coarse bits are masked, as for a token, and the store's bits are
  taken instead
* its windows raise neither ``walk_read`` nor ``slot_release``, so the walk
  positions and the bank slots' state are those of the bank bricks alone

The lanes, compactor and FIFOs see the same windows, with the same code,
mode, tag, close bit and 216-bit block, in the same order as for a bank brick.
The record port therefore sees exactly the record stream that it would see
without the store. Only the time at which later bricks reach the walker
changes, and how records are cut into beats is not specified anyway.

Walker
~~~~~~

*Take.* The scan register gets a third source. The lowest-bit search over the
64 bits and the registers after it are unchanged, so a stored brick is taken
in the cycle in which the previous brick runs out, and each step still takes
one cycle.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Condition
     - ``scan_source``
   * - ``scan_active``
     - ``scan_remaining``
   * - not active, head entry stored
     - ``store_coarse``
   * - not active, head entry in a slot
     - ``coarse_occupied`` of ``built_slot``, masked by ``~built_token``

The store's coarse bits come straight from flops, which is shorter than the
bank path, where ``coarse_occupied`` is decoded from the builder's write
registers in the same cycle.

*Fetch.* For a stored brick the fetch stage takes the window byte from the
store instead of the builder's window-occupancy logic:

   ``fetch_byte = fetch_store ? store_byte : (OR over c of fetch_select[c] & window_occupied[8c+7:8c])``

Bit d = dx + 2dy + 4dz of the byte of coarse group c is window
(2cx + dx, 2cy + dy, 2cz + dz). ``oct_store`` forms it from ``fetch_select``
and the keys:

* per axis, the one-hot coarse coordinate s[m] is the OR of the 16 bits of
  ``fetch_select`` whose coarse coordinate on that axis is m
* for a key with group coordinate g on the axis, hit[0] is s[g >> 1], and
  hit[1] is s[g >> 1] for an odd g other than 7, s[(g >> 1) - 1] for an even
  g of 2 or more, and 0 otherwise (window coordinate 7 is never used)
* ``store_byte[d]`` is the OR over the valid keys of hit_x[dx] & hit_y[dy] &
  hit_z[dz]

Window stage
~~~~~~~~~~~~

For a window with ``address_store`` set:

* ``bank_read_enable`` stays low, and so do ``walk_read`` and
  ``slot_release``
* the eight group bits are forced to 0 (``occupied_next``), so the masked bank
  words are all 0 whatever the macros hold
* ``store_read = pipe_advance & address_has_window & address_store &
  ~address_half`` loads the raw copy (``raw_store_key``, ``raw_store_valid``)
  from the store at the edge at which the banks would load their output
  registers
* ``store_release = store_read & address_close`` frees the entry at that edge

The raw copy lets the entry be freed and written again while the closing
window still waits in the raw stage through a stall. In the raw stage the store
block is formed from the raw copy and ``raw_code``, with window w = (wx, wy,
wz) and block voxel (a, b, c), each 0 to 5:

   ``store_block[a + 6b + 36c] = OR over keys k of raw_store & raw_store_valid[k] & (x_k == 4wx + 1 + a) & (y_k == 4wy + 1 + b) & (z_k == 4wz + 1 + c)``

with the voxel coordinates taken from the key (bits 12, 9, 6, 3 and 0 for x).
Each key
is decoded per axis into six one-hot bits (x_k - 4wx - 1 from 0 to 5, none
when outside), and the block takes 216 AND terms of three bits for each key
and a four-input OR. The block register then loads ``block_next | store_block``,
where ``block_next`` is the masked and reordered bank block, 0 for a stored
window. ``store_block`` is 0 for a bank window through ``raw_store``, because
the raw copy keeps the keys of the last stored window until the next one.
Forming the eight 64-bit group words instead and passing them through
the existing mask and swaps would cost about 1,150 cells more.

*Why it equals a bank read.* A bank read of window w gives the words of groups
(wx + dx, wy + dy, wz + dz), each masked by its group bit and placed by
parity, and block bit (a, b, c) is voxel (4wx + 1 + a, 4wy + 1 + b,
4wz + 1 + c). When a brick is offered its slot's group bits are exactly its
own groups (*Rebun-OCT plan*, section Bank slot sharing), so a bit is 1 exactly
when that voxel is a key of the brick, which is the store formula. The store's
coarse bits and window bytes follow the builder's reach rules in the same way.
We compared the three store formulas with the bank path written from the
frozen RTL (bank addressing, group bits, the three swaps, ``group_of`` and
``bit_of``, the builder's coarse reach and window occupancy) for 405 one-beat
bricks, the corners 0 and 32,767 among them, over every window, and they
agreed. The comparison failed as it should with the block offset or the
window 7 rule changed. It was a desk check, and the unit bench below must
repeat it on the RTL.

Schedule
~~~~~~~~

The stored brick takes the cycles of a bank brick at every step. Relative to
the pass cycle p of its only word:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Cycle
     - Bank brick (frozen RTL)
     - Stored brick
   * - p
     - Pass, bank write registers load at its end, ``built_set``
     - Pass, the store entry loads at its end, ``built_set``
   * - p + 1
     - Walker takes the brick from ``coarse_occupied`` (decoded live from the
       write registers), banks written
     - Walker takes the brick from ``store_coarse``
   * - p + 2
     - Fetch, window byte from the group flops
     - Fetch, ``store_byte`` from the keys
   * - p + 3
     - Walker queue entry, issue stage loads
     - Same
   * - p + 4
     - Window cycle 0
     - Window cycle 0

Against the plan's latency schedule:

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Cycle
     - Plan (bank window)
     - Stored window
   * - 0
     - The walker registers the window
     - Same, with ``issue_store`` set
   * - 1
     - Bank addresses registered, banks read at the end of the cycle
     - Banks not read, group bits forced to 0, raw copy of the keys loads at
       the end of the cycle, entry freed there if this is the closing window
   * - 2
     - Raw bank words in the macro output registers, with the eight group bits
     - Store block formed from the raw copy beside the macros'
       clock-to-output, bank block 0
   * - 3
     - 6x6x6 window block registered
     - Same, from ``block_next | store_block``
   * - 4 to 10
     - Lanes, queue entry, selection, crossbar, FIFO write and read,
       ``rec_valid``
     - Same

``rec_valid`` still rises in cycle 10, and by this schedule the port-side
latency of a one-beat brick sent to an idle block stays at 19 cycles against
the 24 of the
*Rebun-OCT interface*, section Latency.

Worked example
~~~~~~~~~~~~~~

The brick of the *Rebun-OCT interface*, section Modes (keys 455, 462 and 481,
one beat) goes to the store. All three keys lie in group (1, 1, 1), so the
only coarse bit is coarse group 0, and its window byte is 0xFF. The walker
issues windows 0 to 7, window 7 closes the brick, and its read frees the entry.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Window code
     - Window
     - Block bits set (a + 6b + 36c)
   * - 0
     - (0, 0, 0)
     - 172, 173, 202
   * - 1
     - (1, 0, 0)
     - 168, 169, 198
   * - 2
     - (0, 1, 0)
     - 148, 149
   * - 3
     - (1, 1, 0)
     - 144, 145
   * - 4
     - (0, 0, 1)
     - 28, 29, 58
   * - 5
     - (1, 0, 1)
     - 24, 25, 54
   * - 6
     - (0, 1, 1)
     - 4, 5
   * - 7
     - (1, 1, 1)
     - 0, 1

In window 2, for example, voxel (5, 4, 6) has the local y of 0, which the
block leaves out, as the bank read does. In submanifold mode the records are
those of the interface's example, from windows 0, 1 and 4.

Bad and dropped bricks
~~~~~~~~~~~~~~~~~~~~~~

A one-beat brick that is bad never enters the store. All its checks run on its
single beat in one cycle: packing, order within the beat (the order check
against the previous key is off at a first beat), and the mode at the first
beat. The length error cannot occur. The bad bit is therefore loaded no later
than the complete bit, ``fresh_bad`` is set when the word reaches the builder,
the keys are masked, and the brick leaves as a token with its error marker.
A brick whose first beat is good and which is found bad later has at least
two beats, so it never goes to the store and is handled as in the frozen RTL.

A dropped brick between stored bricks passes the hand-off queue in order as a
token, or gives its bank slot back. A stored brick is always good and always
sends its records. Only a core reset ends it without them.

Paths that gain a gate
~~~~~~~~~~~~~~~~~~~~~~

* Macro output through the mask and swaps into the window block register
  takes an OR with ``store_block`` (budget 670 ps).
* The walker's byte fetch into the queue entry takes the select with
  ``store_byte``.
* The walker's take adds a third input to the source select of the
  lowest-bit search.
* The builder's pass result (``pass_final`` into ``can_issue`` and the bank
  enables) takes an AND or select with the store decision. The decision is
  early, but the path is the one that row Y2 of the *Rebun-OCT design review*
  found longest.

New paths: the key buffer output into ``store_key``, ``store_valid`` and
``store_coarse`` (a reach decode of four keys, shorter than the existing pass
to the bank write registers), and the raw copy into the block register, which
runs beside the macros' 240 ps clock-to-output. None of these was timed.


Key ring and write queue
------------------------

Ring addressing
~~~~~~~~~~~~~~~

Ring word r (0 to 1,023) is row r >> 2 of buffer r mod 4 (``u_buffer_0`` to
``u_buffer_3``, names unchanged). The port writes words in beat order at
consecutive ring addresses, across brick boundaries and through the wrap from
1,023 to 0. Word w of a brick with base b is at (b + w) mod 1,024, so two
consecutive words always lie in two different buffers.

For example a brick of 8 words with base 1,020 has words 0 to 3 in buffers 0
to 3 at row 255 and words 4 to 7 in buffers 0 to 3 at row 0. A pair read of
its words 3 and 4 reads buffer 3 at row 255 and buffer 0 at row 0.

Descriptors
~~~~~~~~~~~

Up to four bricks are in the ring. Every accepted brick takes the next of four
descriptors, empty and bad bricks too, and descriptors are used in turn. The
descriptor index therefore equals the brick's tag, and the tag is not stored
again.

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - Field
     - Bits
     - Content
   * - ``descriptor_base``
     - 10
     - Ring address of word 0, set at the check of the first beat
   * - ``descriptor_count``
     - 10
     - Words written, 0 to 512
   * - ``descriptor_complete``
     - 1
     - The brick's last beat has left the write queue (written, or discarded
       past the 512th)
   * - ``descriptor_bad``
     - 1
     - The brick broke a rule, set at the check of its last beat, which is
       never later than the complete bit
   * - ``descriptor_mode``
     - 2
     - Mode sampled at the first beat

The ring's own state:

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - Register
     - Bits
     - Content
   * - ``ring_assign``
     - 10
     - Ring address of the next word, given at the check stage
   * - ``ring_free``
     - 10
     - Ring address of the oldest word not yet freed
   * - ``ring_full``
     - 1
     - All 1,024 words are taken (the two addresses are then equal)
   * - ``descriptors_used``
     - 3
     - Bricks that hold a descriptor, 0 to 4
   * - ``offer_index``
     - 2
     - Next descriptor to offer to the builder, in place of ``hand_slot``
   * - ``write_descriptor``
     - 2
     - Descriptor of the oldest beat in the write queue

These replace ``slot_busy``, ``fill_slot``, ``slot_open``, ``slot_stored``,
``slot_complete``, ``slot_bad``, ``slot_mode``, ``slot_tag`` and
``hand_slot``. A brick is offered to the builder in the cycle its first word
is written, as now.

Write queue
~~~~~~~~~~~

The queue has three places in beat order: two entries and the write stage,
which is the pin register where the checks run. The checks run once on every
beat, in the cycle after its acceptance, exactly as in the frozen RTL.

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - Place field
     - Bits
     - Content
   * - word
     - 64
     - The beat as taken from ``key_data``
   * - ring address
     - 10
     - Given at the check, from ``ring_assign``
   * - last
     - 1
     - The brick's last beat, which completes its descriptor
   * - discard
     - 1
     - A beat past the 512th, written nowhere

The write stage loads ``key_data`` whenever ``key_ready`` is high and holds
its beat while ``key_ready`` is low. When it loads, an unwritten beat in it
moves to the first free entry, for which there is always room because
``key_ready`` was high. A beat past the 512th that is not its brick's last
takes no place and no word. The brick's last beat takes a place in that case
but writes nothing, so the descriptor completes after every earlier word of
the brick has been written. From release 1.5 ``key_ready`` takes such beats
without the queue term, so the tail of an over-long brick relies on the bound
of two queued beats (review rows Z3 and Z14), and the RTL asserts it.

Each cycle the queue writes up to two places, oldest first and in order. A
place is written only when its buffer is used by no read of that cycle and
every older place is written in the same cycle. Two places of one cycle are
consecutive words and go to two buffers. The reads are known from the
builder's command registers, so the write decision comes from registers.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Builder reads this cycle
     - Oldest place at q, d = (q - r) mod 4
     - Places written
   * - None
     - any
     - Up to two
   * - One word at r
     - d = 0
     - None
   * - One word at r
     - d = 1 or 2
     - Up to two
   * - One word at r
     - d = 3
     - One
   * - Pair at r and r + 1
     - d = 0 or 1
     - None
   * - Pair at r and r + 1
     - d = 2
     - Up to two
   * - Pair at r and r + 1
     - d = 3
     - One

A builder one word behind the port reads word a - 1 while word a waits
(d = 1) and never holds a write back. Pair reads can hold the queue back for
as long as the builder has written words to read, at most 512 cycles, after
which it issues no read and the queue drains, so the queue cannot stall for
ever.

Freeing space
~~~~~~~~~~~~~

* A word is freed at the edge at which the builder reads it. The word stays
  on the macro's output until the builder takes it, because a write to that
  macro leaves ``rd_out`` as it is.
* At the builder's release (``buffer_release``, with the last read or the
  drop) the descriptor is freed, and ``ring_free`` moves to base + count of
  that descriptor, which frees the words of a dropped brick that were never
  read.
* A word and a descriptor are counted as taken from the acceptance of the beat
  that needs them, so the check stage always finds a free word. A beat past
  the 512th gives its word back at the check.

The port writes a ring word only after the builder has read and freed it, and
the builder reads a word only from the cycle after it is written, so no word
is overwritten before it is read, and no unwritten word is read.

key_ready
~~~~~~~~~

``key_ready`` stays a register at the pin, ANDed with the core's synchronized
reset. It is high in the next cycle when, counting this cycle's acceptance,
writes, reads and releases:

* the write queue holds at most two beats
* the ring has at least one free word
* the port is inside a brick, or at a boundary with fewer than four
  descriptors in use, ``config_valid`` and ``config_enable``

The register's input is a select, by this cycle's acceptance, between two
values computed from registers, so ``key_valid`` still passes only a few gates
within its 535 ps budget.

Builder reads
~~~~~~~~~~~~~

Reads always win, so ``buffer_refused`` and the builder's repeat of a refused
read go away. The builder pairs words a and a + 1 whenever both are written,
not only once the brick is whole, because two consecutive words always lie in
two buffers and a read is never refused. The ingest adds the base to the
builder's word address, which puts a 10-bit adder before the macro address
(budget 860 ps).

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Port between ``oct_ingest`` and ``oct_builder``
     - Bits
     - Change
   * - ``brick_slot``, ``buffer_slot``, ``buffer_release_slot``
     - 2
     - Descriptor index, was the slot bit
   * - ``descriptor_count_next``
     - 4 x 10
     - Words of each descriptor after this cycle's writes, in place of
       ``slot_stored`` and ``slot_writing``
   * - ``descriptor_complete``, ``descriptor_finishing``, ``descriptor_bad``
     - 4 each
     - In place of ``slot_complete``, ``slot_finishing`` and ``slot_bad``.
       A descriptor is finishing in the cycle its last beat leaves the queue
   * - ``buffer_address``
     - 9
     - Word of the brick, as now
   * - ``buffer_refused``
     - 1
     - Removed

The builder's conditions keep their form with the count after this cycle's
writes: a word is available when its address is below
``descriptor_count_next``, and a read or pair is the last when the brick is
complete or finishing and its last word is the count less one.


Interface changes
-----------------

The *Rebun-OCT interface* changes as follows when the RTL lands. The ports,
formats, record order, S and its goal, the latency bounds and the minimum
reset lengths do not change.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Section
     - Change
   * - Stream handshakes, Keys
     - ``key_ready`` is low while the core is in reset, until the core holds a
       configuration, while the write queue holds three beats, while the ring
       has no free word, and at a brick boundary while four bricks hold
       descriptors or the enable bit is 0. The sentence that ``key_ready``
       stays high from a brick's first beat to its ``key_last`` beat is
       removed. ``key_ready`` can now fall inside a brick.
   * - Back-pressure
     - The key port no longer feels back-pressure only at a brick boundary.
       It stops when the queue is full (the builder's reads hold the port's
       writes) or the ring is full (its bricks wait for the builder). A
       one-beat brick that finds the store free waits for no walk.
   * - Throughput
     - The ring lets the port run up to four bricks ahead, as far as they fit
       in 1,024 words. A brick's last word waits for the walk of its slot's
       previous brick unless it is a one-beat brick that takes the store. The
       pace of a long run of empty or dropped bricks (about 1.5 cycles a
       brick, given for two key slots) is measured again.
   * - Key errors, length
     - Beats after the 512th take no ring word and no queue place, so they
       stop the port only while the queue still holds the brick's earlier
       words.
   * - Resets
     - The core reset also empties the store, the write queue and the ring.
   * - Where requests meet
     - The key buffer row and the new rows below.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Requests on one address or resource
     - Outcome
   * - Builder read and a queued write of one key buffer in one cycle
     - The read wins. That beat and every later one wait, with no effect on
       the records. No read is ever refused.
   * - Port write and builder read of one ring word
     - Cannot happen in one cycle. The builder reads a word from the cycle
       after its write, and the port writes a word only after its previous
       content has been read and freed.
   * - Store write and store release at one edge
     - Allowed. The window stage takes the released brick's keys at that edge
       and the entry takes the new brick's keys.
   * - One-beat brick while the store is full
     - The brick takes a bank slot and is built as in the frozen RTL.
   * - Stored window and a bank write of any word
     - Cannot meet. A stored window reads no bank and moves no walk position.

The *Rebun-OCT integration notes* must then state that the key source can see
``key_ready`` fall inside a brick.


Plan changes
------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Section of the *Rebun-OCT plan*
     - Change
   * - Units and pipeline
     - ``oct_ingest`` writes through the write queue into the ring, with four
       descriptors. ``oct_builder`` writes one-beat bricks into ``oct_store``
       and pairs words whenever both are written. ``oct_walker`` takes a third
       scan source and a stored window byte. ``oct_window`` forms a stored
       window's block from the keys. The pipeline line gains the store beside
       the banks.
   * - Bank slot sharing, Pace
     - The wait of a one-key brick behind a 2,048-key walk (*Rebun-OCT design
       review*, row W2) goes for one-beat bricks while the store is free. The third place for a small
       brick is made of flops, not of a memory.
   * - Memories, key buffers
     - One ring of 1,024 words for up to four bricks. Reads win, beats wait
       in the queue. The paragraph that rejects the ring is replaced.
   * - Timing budget
     - The paths listed above.
   * - Floorplan
     - New outline, below.


Resets
------

All new registers reset synchronously at one edge, and every new clock gate
(store entry, raw copy, queue entries) has its enable ORed with the core
reset, so the minimum lengths of the *Rebun-OCT interface* (4 ``core_clk``
edges, 3 ``ring_clk`` edges) still hold. The store and the key ring are in the
core domain only.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Reset
     - Store
     - Write queue and ring
     - What the ports see
   * - ``core_rst_n`` alone
     - ``store_full``, ``store_valid``, ``store_coarse`` and every store bit of
       the hand-off, walker and window stages clear. The stored brick is
       dropped, with no record and no marker.
     - The places, descriptors, ``ring_assign``, ``ring_free``, ``ring_full``
       and the counts clear. Queued beats are lost with their brick.
     - ``key_ready`` and ``rec_valid`` fall at the assertion. ``key_ready``
       stays low until the configuration arrives. The first beat then starts
       a brick with tag 0 (descriptor 0, ring address 0).
   * - ``ring_rst_n`` alone
     - Unchanged. The stored brick keeps its mode and sends its records.
     - Unchanged, traffic continues.
     - As in the frozen RTL. The reset configuration applies from the next
       brick.
   * - Both
     - As for the core reset
     - As for the core reset
     - As for both resets in the frozen RTL

``store_key``, the raw copy and the queue words carry no reset, because each
is read only under a valid bit or count that resets. A word of the store is
read by the walker or the window stage only under a store bit, and a queue
word is written only under the queue count. The four-state check covers them.


Cost and outline
----------------

Flops, counted register by register against the frozen RTL:

.. list-table::
   :header-rows: 1
   :widths: 60 14

   * - Registers
     - Flops
   * - ``oct_store``: full bit, four valid bits, four keys, 64 coarse bits
     - 129
   * - ``oct_window``: raw copy of keys and valid bits, two store bits
     - 66
   * - ``oct_walker``: store bits of scan, fetch, four queue entries, current
       entry and issue register
     - 8
   * - ``oct_builder``: ``hold_single`` and the store bits of both hand-off
       entries
     - 3
   * - Store side
     - 206
   * - Four descriptors
     - 96
   * - Ring pointers and counts
     - 28
   * - Two queue entries (64 + 10 + 2 bits)
     - 152
   * - Write stage ring address and flags
     - 11
   * - Descriptor index, one bit more in four builder registers
     - 4
   * - Slot records removed
     - -38
   * - Ring side
     - 253
   * - Total
     - 459

The run record *Brick pipeline model* counts 441 flops. It gives the store
bit five flops, where the walker's fetch stage, its four queue entries and its
current entry need one each as well, and it leaves out ``hold_single``, the
wider descriptor index and the write stage's held address and flags.

Logic, from the record's estimate in standard cells:

.. list-table::
   :header-rows: 1
   :widths: 60 14

   * - Logic
     - Cells
   * - Store: window block from four keys
     - 1,380
   * - Store: merge into the block, group bits masked
     - 224
   * - Store: window byte for the walker's fetch
     - 150
   * - Store: third source of the scan register
     - 64
   * - Store: entry and coarse writes, control
     - 250
   * - Ring: write data and address to four macros
     - 484
   * - Ring: two read words from any buffer
     - 256
   * - Ring: addresses, descriptor compares, arbiter
     - 240
   * - Flops
     - 459
   * - Total before placement buffering
     - 3,507

About 2,070 cells and 206 flops of the store sit in the central channel (an
estimate made before placement; see *Placement of the store* for where
placement puts them). The
queue's 152 flops and the write multiplexers belong beside the key buffers,
in the buffer channel and the gap at the stream pins. Placement adds about 9%
of buffers, so the change comes to about 3,800 placed cells, and synthesis
would give about 45,700 instances.

*Start utilization.* We priced the flops as ``DFFHQNx1`` (0.2916 um²) and the
other cells at the frozen netlist's mean of 0.104 um² (its 5,417.0 um² less
5,490 flops, over its other 36,689 cells).

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Figure
     - Value
   * - Added flops, 459 x 0.2916
     - 133.8 um²
   * - Added logic, 3,048 x 0.104
     - 317.0 um²
   * - Cell area, A
     - about 5,868 um²
   * - Start utilization on the locked outline (core 121.824 x 183.600 um)
     - 53.86%, 2.01 points up
   * - Core area needed at 52%, C
     - 23,168.7 um²
   * - Die, by the floorplan stage's rule
     - 126.360 x 189.540 um (23,950.3 um²)
   * - Core, from 1.08 um
     - 124.200 x 187.380 um
   * - Start utilization on the new outline
     - 51.77%

Start utilization moves by more than 0.3 points, so the outline is sized again
at 52% and 1.5 to 1 from the netlist of the RTL at its freeze. On the locked
outline the project's floorplan check, which holds start utilization to 51.5
to 52%, would fail. The central channel takes the whole 2.376 um of width,
which makes it about 51.9 um wide and 9,726 um² against 9,093 um² now, more
than the store adds. The gap at the stream pins grows to about 23.2 um. The
die-area goal of the sign-off limits moves with the outline at that freeze.


Tests for the RTL
-----------------

The released bench (``tb/rebun_oct_tb.sv``) stays as it is for release 1.2.
The RTL of this change needs the tests below, in unit benches and a bench of
its own. Two checks of the released bench state the present key port rules
and fail by design on this RTL: ``key_ready`` falling inside a brick, and
``key_ready`` high with both key buffers full under back-pressure. The new
bench replaces them with the rules above.

* Unit bench of the window stage: for every window of one-beat bricks of one
  to four keys (random, the corners 0 and 32,767, keys at voxel coordinates 0,
  1, 30 and 31), the stored window's block equals a bank read of the same
  brick, at both lane counts and with stalls in the raw stage.
* Unit bench of ``oct_store``: coarse bits and window bytes against the
  builder's for the same keys, and the walker's assertion of no empty fetched
  byte.
* Order: segments that mix one-beat bricks with large, medium, empty and bad
  bricks, every record compared with the reference model, which knows nothing
  of the store.
* Store full: two one-beat bricks back to back (the second takes a bank
  slot), a one-beat brick whose pass falls in the cycle of the closing window
  read, and the w2 segments.
* Store decision: a one-beat brick held in the hold register by a full
  hand-off queue, and one with two keys of one bank in different groups while
  the store is full (it stays on the bank path).
* Bad one-beat bricks of each class (packing, order, mode 3) and empty bricks:
  an assertion that no bad brick is written into the store, and the error
  marker.
* Ring wrap: bricks that straddle ring address 1,023, pair reads across the
  wrap and across rows (r mod 4 = 3).
* Write arbitration: every alignment d against no read, one read and a pair,
  with assertions that no key buffer is read and written in one cycle, that no
  unread word is written and that no unwritten word is read.
* Queue full with the key port still sending: ``rec_ready`` low, the builder
  held, ``key_valid`` high throughout. No beat is lost, and ``key_ready`` is
  low exactly in the cycles after one that ended with three beats queued.
* Four descriptors: five small bricks with the builder held (the fifth waits
  at the boundary), and a 2,048-key brick behind three others that fills the
  ring inside the brick.
* Over-long bricks (600 beats, 2,049 keys): no word past the 512th, the error
  marker, and the next brick's words right after word 511.
* Core reset with a brick in the store, with one to three beats in the queue,
  across a ring wrap, and in each cycle of a store write, a store release and
  a two-write cycle, with the first beat after the reset at ring address 0 and
  tag 0.
* Configuration ring reset alone with a brick in the store: its records keep
  the brick's mode.
* Both resets at their minimum lengths from a random start, and the four-state
  check on the new registers.
* Latency: a one-beat brick into an idle block through the store (port side at
  most 24, 19 expected) and the window bound of 14.
* Throughput: the workload at both lane counts, every segment at least 95
  (the model gives 99.43 at eight lanes and 99.78 at four).
* The bank-port assertion of ``rebun_oct`` with a stored window, and an
  assertion that a stored window never enables a bank read or moves a walk
  position.


As built
--------

The RTL froze at 1eaa1f3. What the plan left open was settled as follows.

* **Count loop.** The builder follows the count after this cycle's writes.
  Placed at SS on the locked outline with the ring alone, the loop closed at
  +41.2 ps, because the placer put the builder's command registers beside the
  ingest's descriptors west of the western bank column. The registered counts
  were not needed, and the port latency of a one-beat brick stays at 19
  cycles (16 to 19 in the store and ring bench).
* **Decision at the pass and same-edge reuse.** The released bench gives
  99.60 on its lowest segment at eight lanes (sparse_submanifold) and
  ``make bench-lanes4`` 99.77 at four (slots_w3_submanifold), against the
  model's 99.43 and 99.78. Every segment is within 0.2 points of the model
  (rate 100 S / C, RTL frozen at 1eaa1f3, model with the frozen set, the
  store and the write queue):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Segment
     - RTL, ``LANES`` = 8
     - Model, 8
     - RTL, ``LANES`` = 4
     - Model, 4
   * - submanifold
     - 104.49
     - 104.50
     - 102.29
     - 102.31
   * - stride2
     - 100.24
     - 100.25
     - 99.80
     - 99.81
   * - dilating
     - 101.60
     - 101.61
     - 101.58
     - 101.59
   * - rows
     - 99.80
     - 99.81
     - 105.78
     - 105.80
   * - alternating_stride2
     - 99.84
     - 99.85
     - 99.83
     - 99.84
   * - alternating_submanifold
     - 100.73
     - 100.74
     - 101.00
     - 101.02
   * - alternating_dilating
     - 100.02
     - 100.03
     - 100.06
     - 100.07
   * - alternating_medium_stride2
     - 99.82
     - 99.83
     - 99.78
     - 99.79
   * - alternating_medium_submanifold
     - 100.20
     - 100.25
     - 100.56
     - 100.66
   * - alternating_medium_dilating
     - 101.09
     - 101.11
     - 101.28
     - 101.30
   * - slots_w2_submanifold
     - 99.79
     - 99.80
     - 99.79
     - 99.80
   * - slots_w3_submanifold
     - 99.79
     - 99.80
     - 99.77
     - 99.79
   * - slots_w5_submanifold
     - 99.80
     - 99.81
     - 99.80
     - 99.81
   * - slots_w2_stride2
     - 99.78
     - 99.79
     - 99.78
     - 99.79
   * - slots_w3_stride2
     - 99.78
     - 99.79
     - 99.77
     - 99.78
   * - slots_w5_stride2
     - 99.79
     - 99.81
     - 99.79
     - 99.81
   * - slots_w2_dilating
     - 99.80
     - 99.82
     - 99.79
     - 99.80
   * - slots_w3_dilating
     - 99.79
     - 99.80
     - 99.78
     - 99.79
   * - slots_w5_dilating
     - 99.80
     - 99.82
     - 99.80
     - 99.82
   * - planes
     - 99.73
     - 99.75
     - 100.34
     - 100.36
   * - sparse_submanifold
     - 99.60
     - 99.43
     - 99.78
     - 99.80
   * - sparse_stride2
     - 100.39
     - 100.23
     - 99.78
     - 99.80
   * - sparse_dilating
     - 106.13
     - 106.13
     - 104.17
     - 104.18

* **Longest path.** With both parts the key buffer output through the pass
  check into the read sequencer placed at -35.2 ps on the new outline. The
  sequencer now chooses its next state from registers and word counts, and
  the pass result only enables it, which placed at +5.8 ps.
* **Cost.** Synthesis gives 44,460 instances (42,195 frozen, so +2,265
  against the estimate of about 3,500 before placement buffering), 5,950
  flops (+460, the review counted 462) and 5,769.3 um² of cells (estimate
  5,842 to 5,868 um²). The outline is 125.712 x 188.568 um at 51.91%, one
  width step below the review's projection.

The RTL differs from the text above in four points:

* In release 1.4 ``key_ready`` reserves a ring word and a queue place for
  every beat that it accepts, a discarded beat past the 512th included, so
  behind a full ring such a beat waits for a free word. Release 1.5 takes the
  beats past the 512th at the full rate, as a functional ECO on the routed
  database (review row Z4).
* The write stage, which is the pin register, has its own clock gate on
  ``key_ready``, so that it holds an unwritten beat while the port stops.
* The ingest keeps its ``brick_tag`` output, equal to the descriptor index.
* The queue keeps three places, although the third is never used (row Z3).
  The unit bench of the ring asserts that no cycle ends with more than two
  beats queued.

The model checks no data and holds no bad brick, drop or reset, so those
cases rest on the unit benches, the store and ring bench and the released
bench.

Placement of the store
~~~~~~~~~~~~~~~~~~~~~~

The plan put the store's registers in the central channel beside the builder
and walker. On route_9 they had no region, and the placer spread them from
the key buffer outputs to the walker (x 37 to 88 um between the 5th and 95th
percentile, median x 66.2 um, y 14 to 92 um). Whether a region serves them
was decided at placement (run store_region): the placement stage of one
netlist and floorplan, with the latency file, margins and RC table refitted
from route_9, run without and with an inclusive region that holds the 130
registers of ``u_store`` in the central channel's western half beside the
builder and walker (x 65.5 to 90 um, y 10 to 100 um).

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Placed, at SS
     - no region
     - region
   * - Worst setup slack (ps)
     - -6.0
     - -10.8
   * - Total negative slack (ps)
     - -15.0
     - -71.6
   * - SLVT cells
     - 1,610 (3.2%)
     - 2,174 (4.3%)
   * - Nets of the store's registers
     - 276
     - 275
   * - Their half-perimeter wire length (um)
     - 5,934 (mean 21.5)
     - 8,414 (mean 30.6)
   * - Store registers, x (5th, 50th, 95th percentile, um)
     - 51.1, 66.2, 88.1
     - 65.8, 66.2, 77.0

Held in the region, the registers crowd its west edge (95% of them west of
x 77 um), as near as it lets them come to the buffer channel; the store's
nets are 42% longer in all, and placed timing and repair are worse. So the
store has no region.
The placement matches this text: its registers settle where the write keys
arrive from the buffer channel and the walker and builder read them, from
the buffer channel to the west edge of the central channel.
