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
