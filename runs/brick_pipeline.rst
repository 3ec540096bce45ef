Brick pipeline model
====================

The throughput goal is a pace, so a cycle count that misses it says little
about which wait to remove. We wrote a cycle model of the brick pipeline
(``model/brick_pipeline.py``) that follows route_4c's RTL register by
register: the key port with its registered ``key_ready`` and two key slots
released by the builder, the builder's read sequencer with refused reads, the
hold register and its bank-conflict passes, the bank slot claim at the first
write, the walk position of each slot, the last word's waits, the walker's
coarse scan, fetch, four-entry queue and issue stage, the window stages on
``pipe_advance`` and the compactor's two-entry queue. Data matter only
through the key words, the occupied windows and their record counts, which
the model takes from the case files and the reference model. It reads the
bench's own segments with the bench's repeat rule and computes S as the
*Rebun-OCT interface*, section Throughput, defines it::

   python3 model/brick_pipeline.py                      # route_4c's RTL, both lane counts
   python3 model/brick_pipeline.py --changes group_reach,handoff_queue,two_words --stats
   python3 model/brick_pipeline.py --search             # every combination, about 95 s on 4 workers

Calibration
-----------

Bench C comes from route_4c's RTL under the new S (``test=workload``, and the
four-lane build of the same bench). Every segment lies within 0.65 points of
rate, and all but six within 0.3. The model reads a little fast on the
alternating segments (up to 47 cycles) and on the sparse segments at eight
lanes (49 cycles of 7,494). These residues were not traced.

================================ ======= ======= ======= ======= ======= =======
Segment                              C 8   model    rate     C 4   model    rate
================================ ======= ======= ======= ======= ======= =======
submanifold                         9883    9876   93.54    8909    8906  102.07
stride2                             8509    8502   83.96    8157    8154   99.19
dilating                           10133   10132  101.60   10868   10867  101.58
rows                                8567    8566   99.80    7919    7918  105.78
alternating_stride2                 9714    9685   96.25   10010    9963   94.50
alternating_submanifold            10700   10668   89.08   11019   10987   88.70
alternating_dilating                9719    9702   92.07    9809    9790   92.16
alternating_medium_stride2          7072    7071   99.34    7629    7622   95.44
alternating_medium_submanifold      8726    8715   86.53    9977    9971   89.23
alternating_medium_dilating         8952    8950  101.07    9186    9185  101.28
slots_w2_submanifold               10402   10377   67.21   10538   10513   66.49
slots_w3_submanifold                7479    7478   99.79    7480    7479   99.77
slots_w5_submanifold                9482    9469   78.93    9532    9519   78.60
slots_w2_stride2                    7532    7507   89.76    7596    7595   89.22
slots_w3_stride2                    7226    7225   99.78    7250    7249   99.77
slots_w5_stride2                    7703    7690   93.87    7776    7749   93.39
slots_w2_dilating                  11462   11461   61.87   11645   11644   61.02
slots_w3_dilating                   7578    7577   99.79    7579    7578   99.78
slots_w5_dilating                  10114   10101   74.99   10205   10178   74.39
planes                              7177    7175   99.50    7278    7266   99.95
sparse_submanifold                  7493    7444   98.59    7403    7402   99.78
sparse_stride2                      7494    7445   99.37    7403    7402   99.78
sparse_dilating                     8729    8716  105.76    9038    9037  104.17
================================ ======= ======= ======= ======= ======= =======

Changes
-------

Each change sits behind its own flag, and all 64 combinations were run.

* ``early_offer`` (row W2 of the *Rebun-OCT design review*): the last word no
  longer waits for the end of the slot's previous walk. The brick waits in
  its slot, and the walk's release clears the groups above its last group.
* ``group_reach`` (row W5): once the walker has taken a slot's brick, a key
  outside the box of groups that the brick's coarse groups can read is
  written at once. Clears inside the box above the position are deferred to
  the release.
* ``handoff_queue``: two built bricks wait for the walker, and a last word
  waits only while both entries are full.
* ``two_words``: the builder reads words a and a+1 of one brick in one cycle
  from the slot's two buffers, up to eight keys and eight bank writes a pass.
  It pairs words only once the port has written the brick's last word. Pairing
  whenever both words are written gave the same figures in every segment,
  because within a brick the port writes one of the slot's two buffers in
  every cycle.
* ``ring``: the four key buffers as one ring of 1,024 words, word w in buffer
  w mod 4, with at most four bricks in the ring.
* ``follow``: the walker takes the brick being built and scans coarse group c
  once every group that coarse groups 0 to c can read is final. It takes the
  brick only once its last beat has passed the port's checks, because the
  records of a bad brick must never leave. Taking it at the claim, before the
  checks, gave 96.07 in stride2 at eight lanes, and the checks cost 2.7 points
  of that.

Model rate with each change alone, and with the chosen set alone and with
``follow`` beside it:

================================ ======== ======== ======== ======== ======== ======== ======== ======== ========
Segment, LANES = 8               route_4c       W2       W5       HQ       2W       RG       FW   chosen      +FW
================================ ======== ======== ======== ======== ======== ======== ======== ======== ========
submanifold                         93.61    93.61    93.61    99.31   100.45    93.60    98.89   101.14   103.05
stride2                             84.03    84.03    84.03    89.45    90.51    84.01    88.78    92.13    93.34
dilating                           101.61   101.61   101.61   101.61   101.61   101.61   101.63   101.61   101.63
rows                                99.81    99.81    99.81    99.81    99.81    99.81    99.84    99.81    99.84
alternating_stride2                 96.54    96.54    96.58    96.54    98.05    96.53    97.51    98.07    98.54
alternating_submanifold             89.35    89.35    89.38    89.35    94.30    89.32    91.51    94.32    95.25
alternating_dilating                92.23    92.23    92.23    92.23    95.72    92.19    96.38    95.72    96.99
alternating_medium_stride2          99.35    99.35    99.35    99.35    99.80    99.48    99.41    99.80    99.86
alternating_medium_submanifold      86.64    86.64    89.46    86.64    94.36    86.65    91.41    96.02    98.24
alternating_medium_dilating        101.09   101.09   101.09   101.09   101.11   101.09   101.13   101.11   101.13
slots_w2_submanifold                67.37    67.37    67.37    67.37    80.38    67.37    67.37    80.38    80.38
slots_w3_submanifold                99.80    99.80    99.80    99.80    99.80    99.80    99.83    99.80    99.83
slots_w5_submanifold                79.04    79.04    99.64    79.04    88.15    79.05    80.76    99.64    99.67
slots_w2_stride2                    90.06    90.06    90.06    90.06    94.60    90.03    90.06    94.60    94.60
slots_w3_stride2                    99.79    99.79    99.79    99.79    99.79    99.79    99.82    99.79    99.82
slots_w5_stride2                    94.03    94.03    99.63    94.03    96.75    94.04    94.66    99.63    99.66
slots_w2_dilating                   61.88    61.88    61.88    61.88    76.35    61.94    61.88    76.35    76.35
slots_w3_dilating                   99.80    99.80    99.80    99.80    99.80    99.80    99.83    99.80    99.83
slots_w5_dilating                   75.08    75.08    99.65    75.08    85.64    75.09    77.10    99.65    99.67
planes                              99.53    99.53    99.75    99.53    99.75    99.60    99.67    99.75    99.76
sparse_submanifold                  99.23    99.23    99.39    99.23    99.07    99.23    99.39    99.07    99.15
sparse_stride2                     100.03   100.03   100.19   100.03    99.87   100.03   100.19    99.87    99.95
sparse_dilating                    105.92   105.92   106.02   105.92   105.92   105.92   106.02   105.92   105.97
================================ ======== ======== ======== ======== ======== ======== ======== ======== ========

================================ ======== ======== ======== ======== ======== ======== ======== ======== ========
Segment, LANES = 4               route_4c       W2       W5       HQ       2W       RG       FW   chosen      +FW
================================ ======== ======== ======== ======== ======== ======== ======== ======== ========
submanifold                        102.10   102.10   102.10   102.10   102.31   102.10   102.33   102.31   102.33
stride2                             99.23    99.23    99.23    99.23    99.81    99.22    99.84    99.81    99.84
dilating                           101.59   101.59   101.59   101.59   101.59   101.59   101.61   101.59   101.61
rows                               105.80   105.80   105.80   105.80   105.80   105.80   105.82   105.80   105.82
alternating_stride2                 94.94    94.94    94.98    94.94    97.21    94.82    96.45    97.23    97.99
alternating_submanifold             88.96    88.96    88.99    88.96    94.25    88.93    92.53    94.27    96.37
alternating_dilating                92.34    92.34    92.34    92.34    95.92    92.29    96.59    95.92    97.26
alternating_medium_stride2          95.53    95.53    96.31    95.53    97.98    95.58    96.98    98.39    98.89
alternating_medium_submanifold      89.28    89.28    91.88    89.28    97.06    89.30    95.20    98.72   101.02
alternating_medium_dilating        101.30   101.30   101.30   101.30   101.30   101.30   101.32   101.30   101.32
slots_w2_submanifold                66.65    66.65    66.65    66.65    79.87    66.58    66.65    79.87    79.87
slots_w3_submanifold                99.79    99.79    99.79    99.79    99.79    99.79    99.81    99.79    99.81
slots_w5_submanifold                78.71    78.71    99.64    78.71    87.94    78.71    80.41    99.64    99.67
slots_w2_stride2                    89.23    89.23    89.23    89.23    94.14    89.37    89.23    94.14    94.14
slots_w3_stride2                    99.78    99.78    99.78    99.78    99.78    99.78    99.81    99.78    99.81
slots_w5_stride2                    93.72    93.72    99.63    93.72    96.58    93.72    94.62    99.63    99.66
slots_w2_dilating                   61.03    61.03    61.03    61.03    75.69    61.09    61.03    75.69    75.69
slots_w3_dilating                   99.79    99.79    99.79    99.79    99.79    99.79    99.82    99.79    99.82
slots_w5_dilating                   74.58    74.58    99.65    74.58    85.31    74.55    76.58    99.65    99.67
planes                             100.11   100.11   100.36   100.11   100.36   100.11   100.36   100.36   100.37
sparse_submanifold                  99.80    99.80    99.80    99.80    99.80    99.80    99.80    99.80    99.80
sparse_stride2                      99.80    99.80    99.80    99.80    99.80    99.80    99.80    99.80    99.80
sparse_dilating                    104.18   104.18   104.18   104.18   104.18   104.18   104.18   104.18   104.18
================================ ======== ======== ======== ======== ======== ======== ======== ======== ========

Causes
------

* ``two_words`` gives the most, up to 13 points (slots_w2_submanifold),
  because a builder no faster than the key port never makes up a wait.
* ``group_reach`` lifts the w5 segments from 75 to 99.6, because the high
  brick no longer waits for the low brick's walk.
* ``handoff_queue`` lifts stride2 from 84.03 to 89.45 alone. Empty bricks in
  the mixed workload finish while the walker has not taken the brick before
  them.
* ``early_offer`` changes nothing, because the brick after the waiting one
  takes the other slot, whose brick is walked later still.
* ``ring`` gains at most 0.13 points alone and loses up to 4.4 beside the
  others, because the port's write then meets one of the builder's two reads
  in half the cycles.
* The w2 segments stay under 95 with every combination, at 76.35 in dilating
  mode at eight lanes and 75.69 at four. The two bank slots bind. A large
  brick and two one-key bricks are three bricks in flight, and the next large
  brick can take a slot only behind the walk of the second one-key brick,
  whose last word waits for the whole walk of the large brick. Both one-key
  bricks fall into group 7, so they cannot share a slot. A third place for a
  small brick would be needed, and none of the sixteen memories provides one.

Choice
------

No combination reaches 97, or 95, in every segment. We chose
``group_reach``, ``handoff_queue`` and ``two_words``, which give 92.13 in
stride2 at eight lanes and 94.27 in alternating_submanifold at four, and 95
or more in every other segment except w2. ``follow`` beside them adds 1.2
points in stride2 (93.34) and would still miss there. It puts a live coarse
copy and a 9-bit compare into the walker's one-cycle scan step, which is on
a critical path, so it was left out. ``early_offer`` and ``ring`` give
nothing. None of the three chosen changes adds a memory or a memory port,
and the key buffers still hold two full bricks. In stride2 the key port is
refused for want of a free key slot and words wait on groups behind the
walk, so the key slots and the bank slots bind there.

RTL against the model
---------------------

The RTL change (commit "Builder: two words a cycle once a brick is whole")
gives the bench figures below (``test=workload``, both lane counts), against
the model with the chosen set. Every segment lies within 0.5 points.

================================ ======= ======= ======= ======= ======= ======= ======= =======
Segment                              C 8   model    rate   model     C 4   model    rate   model
================================ ======= ======= ======= ======= ======= ======= ======= =======
submanifold                         9145    9141  101.09  101.14    8889    8888  102.29  102.31
stride2                             7758    7754   92.09   92.13    8107    8106   99.80   99.81
dilating                           10133   10132  101.60  101.61   10868   10867  101.58  101.59
rows                                8567    8566   99.80   99.81    7919    7918  105.78  105.80
alternating_stride2                 9549    9534   97.92   98.07    9752    9728   97.00   97.23
alternating_submanifold            10124   10106   94.15   94.32   10389   10368   94.08   94.27
alternating_dilating                9357    9348   95.63   95.72    9436    9425   95.80   95.92
alternating_medium_stride2          7040    7039   99.79   99.80    7403    7400   98.35   98.39
alternating_medium_submanifold      7871    7864   95.93   96.02    9020    9017   98.69   98.72
alternating_medium_dilating         8950    8949  101.09  101.11    9186    9185  101.28  101.30
slots_w2_submanifold                8710    8697   80.26   80.38    8786    8773   79.75   79.87
slots_w3_submanifold                7479    7478   99.79   99.80    7480    7479   99.77   99.79
slots_w5_submanifold                7525    7511   99.46   99.64    7533    7519   99.46   99.64
slots_w2_stride2                    7160    7147   94.43   94.60    7200    7199   94.12   94.14
slots_w3_stride2                    7226    7225   99.78   99.79    7250    7249   99.77   99.78
slots_w5_stride2                    7272    7258   99.44   99.63    7303    7289   99.44   99.63
slots_w2_dilating                   9290    9289   76.34   76.35    9389    9388   75.68   75.69
slots_w3_dilating                   7578    7577   99.79   99.80    7579    7578   99.78   99.79
slots_w5_dilating                   7625    7611   99.46   99.65    7632    7618   99.46   99.65
planes                              7160    7159   99.73   99.75    7249    7248  100.34  100.36
sparse_submanifold                  7493    7456   98.59   99.07    7403    7402   99.78   99.80
sparse_stride2                      7494    7457   99.37   99.87    7403    7402   99.78   99.80
sparse_dilating                     8725    8716  105.81  105.92    9038    9037  104.17  104.18
================================ ======= ======= ======= ======= ======= ======= ======= =======

Not checked: the model checks no data, so the safety of the box, the
deferred clears and the pairing rests on the RTL's bench and review. Bad and
dropped bricks are not modelled, since the sustained segments hold none.

Fourth attempt
--------------

The chosen set leaves two limits, the bank slots in the w2 segments and the
key slots in stride2 and the alternating segments. The model now has a flag
for a change at each of them, on top of ``group_reach``, ``handoff_queue``
and ``two_words``. The six earlier flags keep their behaviour, and their figures
above are unchanged.

* ``small_store``: a store in flops for one brick of one key beat (K = 1
  beat, D = 1 entry). The builder reads such a brick as usual and writes its
  keys into the store instead of a bank slot, so it claims no slot and
  leaves the walk positions alone. It is handed off in order, so its walk and
  records follow the previous brick. The port marks a slot complete with
  its last word, so the builder knows the size at the brick's first read.
  A one-beat brick that
  finds the store full takes a bank slot as before. The entry is freed when
  the walker reads the brick's closing window. At the window read the four
  keys are registered at the edge at which the banks load their output
  registers, and the window's words are formed from them in the next cycle
  beside the macros' clock-to-output, so a stored window costs exactly the
  cycles of a bank read.
* ``build_ahead``: stored bricks wait in the store instead of the two-entry
  hand-off queue, so a large brick's last word no longer waits while stored
  bricks fill that queue. The walk order stays brick order.
* ``write_queue``: the ring of the ``ring`` flag, in which the builder's
  reads always win. The port's beats wait in a queue of three (the write stage and two
  more), and each cycle up to two of them are written in order into buffers
  that no read of that cycle uses. ``key_ready`` falls while the queue is
  full. The builder pairs words whenever both are written.

*Critical path.* ``--stats`` now traces every cycle of C back from the last
record beat. In each cycle the path sits on one brick at the walker, the
builder or the key port. At the walker a window in the issue register counts
as walk (records while the compactor holds the stage, issue for a token), a
taken brick not yet issued as coarse scan and a built brick not yet taken as
hand-off. Otherwise the path moves to the builder, where a pass held behind a
walk that still issues moves it to that walk, and the same hold after the
walk has issued counts as clears (claim before the brick's first write). A
pass held for the queue counts as hand-off, an extra pass for two groups of
one bank as build passes, and reading a brick that is all in the buffers as build. A brick
still arriving moves the path to the port, where an accepted beat counts as
key beats, a beat accepted but not yet written as port checks and a refused
first beat as key slot. The path stays at the port through a refusal, and
the brick that held the slot is classified separately. The model checks
that the causes sum to C, and a run with the drain count off by one fails
that check.

The cycles per brick with the chosen set are below. The sum equals C per
brick in every case, and S per brick is given for comparison.

================ ========== ========== ========== ==========
Cause            stride2, 8 alt_sub, 8 stride2, 4 alt_sub, 4
================ ========== ========== ========== ==========
key beats            122.23     192.48      17.25     187.12
key slot              12.48      12.81       0.00      15.50
port checks            0.02       0.02       0.03       0.02
build                  0.65       0.65       0.06       1.62
claim                  0.00       0.00       0.00       0.00
clears                 0.00       0.00       0.00       0.00
hand-off               0.00       0.00       0.00       0.00
coarse scan            0.04       0.04       0.06       0.08
issue                  0.02       0.00       0.25       0.00
walk                  23.85       2.29     235.31       8.46
records                2.00       2.04       0.00       2.98
drain                  0.25       0.21       0.34       0.21
sum, C               161.54     210.54     253.31     216.00
S                    148.83     198.58     252.84     203.63
================ ========== ========== ========== ==========

Apart from the work itself, the key slot is the largest cause, and it
accounts for the whole gap between C and S (12.7 cycles a brick in stride2,
12.0 in alternating_submanifold at eight lanes). The named per-brick costs
(port checks, claim, clears, hand-off, coarse scan, issue) add at most 0.34
cycles a brick together. At four lanes stride2 is held by the walker alone
(99.81). The refused beats are held by a brick that the builder is still
reading after a wait behind a walk (3.90 of the 12.48 in stride2, 11.56 of
12.81 in alternating_submanifold) or that still waits behind the walk of its
bank slot's previous brick (7.96 and 0.93). The key slots bind because the
bank slots bind. ``write_queue`` removes the key slot cause, because the ring
holds up to four bricks when they fit in its 1,024 words, and with the queue
its reads are never refused.

*Sizes.* We swept K over 1, 2, 4 and 8 beats and D over 1, 2 and 4 entries.
With ``write_queue`` the lowest segment at eight lanes is 99.43 for K = 1 and
D = 1, 99.36 for D = 2 (alternating_dilating, since two stored bricks then
fill the hand-off queue) and 99.62 for D = 4. K = 2, 4 and 8 give 99.11 to
99.75. A larger store lifts only the sparse segments, whose bricks of two to
four beats it then takes as well, by at most 0.35 points. The bricks that
held the other segments all have one beat. A store that made a one-beat brick
wait for its entry instead of taking a bank slot fell to 79.59 in
slots_w2_dilating with one entry and the write queue. A queue of two left stride2 at 95.22, as
did one write a cycle with a queue of three, and four or eight entries gave
the figures of three.

Lowest segment of each combination, the chosen set included:

====================== ======= ================================ ======= ================================
Changes                  L = 8 Segment                            L = 4 Segment
====================== ======= ================================ ======= ================================
chosen                   76.35 slots_w2_dilating                  75.69 slots_w2_dilating
+SS                      92.13 stride2                            97.34 alternating_dilating
+BA                      76.35 slots_w2_dilating                  75.69 slots_w2_dilating
+SS+BA                   92.13 stride2                            97.34 alternating_dilating
+WQ                      83.93 slots_w2_dilating                  82.77 slots_w2_dilating
+SS+WQ                   99.43 sparse_submanifold                 99.78 slots_w3_stride2
+BA+WQ                   83.93 slots_w2_dilating                  82.77 slots_w2_dilating
+SS+BA+WQ                99.43 sparse_submanifold                 99.78 slots_w3_stride2
====================== ======= ================================ ======= ================================

``build_ahead`` acts only with the store, and with one entry it changes no
figure. Each segment with the chosen set, with each change and with both:

================================ ======== ======== ======== ======== ======== ========
Segment                          chosen 8    +SS 8    +WQ 8 +SS+WQ 8 chosen 4 +SS+WQ 4
================================ ======== ======== ======== ======== ======== ========
submanifold                        101.14   101.14   104.50   104.50   102.31   102.31
stride2                             92.13    92.13   100.25   100.25    99.81    99.81
dilating                           101.61   101.61   101.61   101.61   101.59   101.59
rows                                99.81    99.81    99.81    99.81   105.80   105.80
alternating_stride2                 98.07    99.61    99.85    99.85    97.23    99.84
alternating_submanifold             94.32    99.46    99.72   100.74    94.27   101.02
alternating_dilating                95.72    97.06    98.69   100.03    95.92   100.07
alternating_medium_stride2          99.80    99.80    99.83    99.83    98.39    99.79
alternating_medium_submanifold      96.02    96.02   100.25   100.25    98.72   100.66
alternating_medium_dilating        101.11   101.11   101.11   101.11   101.30   101.30
slots_w2_submanifold                80.38    99.46    95.69    99.80    79.87    99.80
slots_w3_submanifold                99.80    99.80    99.80    99.80    99.79    99.79
slots_w5_submanifold                99.64    99.64    99.81    99.81    99.64    99.81
slots_w2_stride2                    94.60    99.44    99.79    99.79    94.14    99.79
slots_w3_stride2                    99.79    99.79    99.79    99.79    99.78    99.78
slots_w5_stride2                    99.63    99.63    99.81    99.81    99.63    99.81
slots_w2_dilating                   76.35    99.48    83.93    99.82    75.69    99.80
slots_w3_dilating                   99.80    99.80    99.80    99.80    99.79    99.79
slots_w5_dilating                   99.65    99.65    99.82    99.82    99.65    99.82
planes                              99.75    99.75    99.75    99.75   100.36   100.36
sparse_submanifold                  99.07    99.43    99.07    99.43    99.80    99.80
sparse_stride2                      99.87   100.23    99.87   100.23    99.80    99.80
sparse_dilating                    105.92   106.13   105.92   106.13   104.18   104.18
================================ ======== ======== ======== ======== ======== ========

``small_store`` and ``write_queue`` together give the best figure of all
eight combinations in every segment, at both lane counts. Every segment then
reaches 96 at eight lanes, the lowest being sparse_submanifold at 99.43,
which runs at the walker's pace. In the segments that missed 96 before, the
critical path now holds only key beats, the walk and the drain, apart from
0.2 cycles a brick.

* With the store alone stride2 stays at 92.13, because the workload has no
  one-beat brick with windows and its key slots still bind.
* With the write queue alone the w2 segments stay under 96 (83.93 in
  dilating mode), because the one-key brick still takes the bank slot behind
  the large brick's walk.
* ``early_offer``, ``follow`` and ``ring`` beside the new flags were run for
  reference (64 combinations). ``ring`` adds nothing to ``write_queue``,
  which contains it, and ``early_offer`` with ``follow`` lifts the lowest
  segment from 99.43 to 99.65.

*Cost.* The store holds D x K x 4 keys x 15 bits = 60 flops, with 4 key
valid bits, one full bit and the brick's 64 coarse bits, which the builder
sets from the keys as it does for a slot. The window stage registers a copy
of the keys and their valid bits at the bank read (65 flops), so that the
entry can be freed while the closing window waits in the raw stage, and
five flops carry the store flag (two hand-off entries, the scan register and
the issue and address stages). That is 199 flops. The ring replaces the two
slot records (about 31 flops) with four descriptors of a 10-bit base, a
10-bit count and 4 flag bits (96 flops) and adds 25 flops of pointers and
counts. The queue adds two entries of 64 data bits, a 10-bit address and two
flags (152 flops), so the ring side adds 242 flops. Together that is 441 flops, 8.0% of the
design's 5,490.

================================================ ======
Logic, estimated in standard cells                Cells
================================================ ======
Store: window block from four keys                1,380
Store: merge into the block, group bits masked      224
Store: window byte for the walker's fetch           150
Store: third source of the scan register             64
Store: entry and coarse writes, control             250
Ring: write data and address to four macros         484
Ring: two read words from any buffer                256
Ring: addresses, descriptor compares, arbiter       240
Flops                                               441
Total before placement buffering                  3,489
================================================ ======

The store forms only the 216 bits of the window block (each key's offset in
the window decoded per axis, and 216 AND terms of four keys), which equal the
masked and reordered bank words. Forming all eight 64-bit words would add
about 1,150 cells. With the buffering that placement adds in this design
(about 9%), the change comes to about 3,800 placed cells, 7.7% of 49,800. Two
paths gain one gate: the macro output through the mask and swaps into the
block register takes an OR with the stored block, and the walker's one-cycle
step takes an OR with the stored window byte. Neither was timed.

Not checked: the model checks no data, so the store's block, the ring's
order and the queue's writes rest on review. Bad bricks are not modelled, and
a one-beat bad brick is a token, so it never reaches the store. The model
reads up to 0.5 points fast against the RTL, which leaves the lowest segment
well above 96. The cell counts are an estimate, not a synthesis.

::

   python3 model/brick_pipeline.py --changes group_reach,handoff_queue,two_words --stats \
       --segment stride2 --segment alternating_submanifold
   python3 model/brick_pipeline.py --changes group_reach,handoff_queue,two_words --search \
       --vary small_store,build_ahead,write_queue                  # about 20 s
   python3 model/brick_pipeline.py --changes group_reach,handoff_queue,two_words --search \
       --vary early_offer,ring,follow,small_store,build_ahead,write_queue   # about 100 s
   python3 model/brick_pipeline.py --changes group_reach,handoff_queue,two_words --search \
       --vary small_store,build_ahead,write_queue --store-beats 2 --store-depth 4
