release_16
==========

Release 1.6 adds the tests that release 1.5 left open and keeps its hand-off.
No input of a flow stage or of the ECO stage changed, so route_11's databases
and sign-off stand. The figures below come from three kinds of run:

* ci_577 is ``make ci`` through ``.ci/run`` on a clean clone of 577ca05 with
  an empty HOME and an empty build folder (``env -i``), 22 steps passing, 0
  failing, 1,117 s. It runs every new test and its spoiled copies.
* The patched benches outside CI (``make eco1-unit``, ``make
  eco1-bench-store``, ``make eco1-bench-lanes4``) ran at four threads on a
  build whose patched copy came from 1cf8e69.
* The mutant draws on both copies, the four-lane bench and the four-lane
  synthesis ran at four threads on clean clones of 28271df, whose RTL,
  patches of the RTL and locked bench are those of this release.

Tests at the ingest and at the top
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Test
     - Passes on
     - Fails on (the named line)
   * - Key ring bench, write-order check and test Z19 (review row Z19)
     - released RTL (``make unit``) and patched copy (``make eco1-ring``);
       the case met 2 times with single reads and 6 with pairs, one brick in
       five over-long in the random run
     - ``discard_held``: "write order FAIL cycle 10628: one read at d = 3:
       words written 1, discarded places passed 0, expected 1 and 1";
       ``read_loses``: "pair read at d = 3: words written 2"
   * - Key ring bench, test Z17 (144 core resets inside an 800-beat brick)
     - both copies
     - ``full_kept``: "Z17 FAIL: beat 300 taken, reset after a delay of 1
       for 4 edges, ring full, builder held"; patched ``past_in_reset``:
       "Z17 FAIL: beat 510 taken, reset after a delay of 2 for 4 edges"
   * - Reset bench, test Z17 at the top (15 core resets, five of them in
       row Z4's state)
     - both copies, "15 cases: PASS"
     - ``full_kept_top`` and patched ``past_lost``: "Z17 FAIL: beat 512
       taken, reset 1 cycles later, store full, rec_ready low, ring full"
   * - Z4 top bench (``tb/z4_top_tb.sv``)
     - patched copy: 88 beats past the 512th in 88 cycles behind a full
       ring, 2,815 records checked
     - released RTL: "Z4 FAIL: key_ready low at beat 513 of the 600-beat
       brick in cycle 1648 (ring full, rec_ready low, 0 of beats 513 to 600
       taken in 1000 cycles)"
   * - Store and key ring bench, test=empty_runs (review row S6)
     - released RTL at both lane counts (26 of 26 runs in ci_577), patched
       copy 26 of 26; empty and dropped bricks 1.003 cycles a brick at eight
       lanes and 2.005 at four, 99.75% of the pace
     - walker holding each token: "6400 bricks in 19215 cycles, 33.31% of
       the pace, under 95" and 66.57% at four lanes

A copy that writes a second place ahead of a blocked oldest place passes the
ring bench, because row Z3 shows that case never occurs. A reset bench spoil
that only the new test catches was not found: the ring bench also fails both.

Mutants and coverage
--------------------

``signoff run --only lock,design,bench,mutants,coverage`` on each
configuration, each with its own ``--out`` (the released RTL's draw again in
ci_577, with the same survivors):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * -
     - released RTL
     - patched copy
   * - mutants, all
     - 26 of 30
     - 26 of 30
   * - mutants, control
     - 18 of 20, one equivalent
     - 17 of 20, one equivalent
   * - coverage, lines and branches
     - 99.37%, 98.57%
     - 99.37%, 98.57%
   * - survivors
     - 2, 10, 25, 28, 93, 104
     - the same, 105 for 104, and 95 in the patch

``make mutant-survivors`` (ci_577) makes each survivor again on a copy:

.. code-block:: text

   KILLED  base_2 by store: MISMATCH cycle 262: group 64: store_coarse 0000000004000102, expected 0000000000000102 for keys 4111
   KILLED  base_10 by ring: MISMATCH cycle 5: buffer 1 enabled (write 0 row 0) with no read or write due, read mask 0000, 0 places, 0 written
   KILLED  base_25 by decision: shared slot with a deferred clear: FAIL
   KILLED  base_28 by window8: ... Assertion failed in window_tb.dut: stored window read the banks or moved a walk position
   KILLED  base_93 by decision: MISMATCH cycle 3192: hold register: the one-beat brick was held for 0 cycles with the hand-off queue full
   MISS  base_104: ring passes the mutant
   KILLED  eco1_95 by z4_top: Z4 FAIL: key_ready low at beat 513 of the 600-beat brick in cycle 1648 (ring full, rec_ready low, 88 of beats 513 to 600 taken in 132 cycles)
   MISS  eco1_105: ring passes the mutant

The patched copy's 2, 10, 25, 28 and 93 are killed by the same lines. The
uncovered points on both copies all lie in the write queue's second entry,
where mutant 104 sits. The sby proof (``make formal-queue``, ``make
eco1-formal-queue``) shows that entry never holds a beat and that no cycle
ends with three beats queued, and it fails on the copy with one write a cycle
("failed assertion ... ingest_queue.sv:128 ... step 9"). It assumes the
builder's read rules and models the clock gates as enables, and that mutant
104 then changes no output rests on the entry being read only under its
valid bit, which is not proved. Mutant 104 stays a listed miss.

Runs at four lanes
------------------

* ``make synth-lanes4``: 44,876 instances with the 16 macros, 5,867 flops,
  53 clock gates and 5,791.1 um² of cells, against 44,460, 5,950, 55 and
  5,769.3 um² at eight lanes from the same flow. Why four lanes come out
  larger was not looked into, and the four-lane netlist was not timed.
* ``make bench-lanes4``, now every run of the bench: 12 of 12 pass on the
  released RTL and on the patched copy, ``rate_pct`` 99.77,
  ``latency_cycles`` 23 (the limit is 24). ``signoff`` cannot run this,
  because its bench may not override a parameter and the design file has no
  key for one.

Not run: coverage, mutants and gate simulation at four lanes; timing,
equivalence and gate simulation of the four-lane netlist.
