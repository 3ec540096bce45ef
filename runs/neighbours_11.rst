neighbours_11
=============

The net estimate misses the specification's nine in ten (79.0% of the 6,695
nets over 20 um within 10% on route_10 and route_11's base). Three attempts
worked on the estimate side: the occupancy model, via counts and parallel
runs, and refits of table and model on route_5 and route_9. This run measures
the cause on the routing side before any flow run, to learn whether a routing
rule that fixes the track neighbourhood of the upper layers could bring the
extraction close enough to the estimate.

No stage was run. ``make net_neighbours`` and ``make net_neighbours_bad``
ran in route_11's clone, with ``scripts/net_neighbours.py`` and the rules of
``flow/rc.mk`` copied in and route_11's extraction and database held as they
were (``make -o``). ``scripts/net_neighbours.py`` read route_11's base
database (final ODB
MD5 9bb1f723, byte for byte route_10's) and the files of route_11's
``rc_check``: the extraction per net, the global-route estimate with the
table in force (fitted on route_9) and the occupancy model in force (fitted
on route_9). The two targets took 68 s.

The neighbourhood
-----------------

For every routed wire along its layer's direction, the script finds the
wires of other nets, and the power straps, on the next track (edge to edge
within the layer's spacing at the minimum pitch). The routed lengths equal
the extraction file's for every net, which the script checks.

.. code-block:: text

   layer         um  one side   both  next free  over macro  beside there  misses   hits
                            %      %          %           %             %   one %  one %
   M2         25006      37.4    5.7       42.0         0.0           0.0    41.2   37.1
   M3         78659      74.2   27.0       15.6         0.0           0.0    73.3   74.4
   M4         59914      68.4   24.1       14.8         0.0           0.1    56.9   70.2
   M5         77188      68.2   24.1       16.9        10.1          47.6    67.6   68.5
   M6         23243      44.3    8.3       16.3        41.5          49.9    48.3   41.4
   M7         24011      54.8   15.0       13.7        13.9          40.1    61.3   49.2

M6 and M7 carry a third of M5's length, half of it beside another wire. The
share differs little between the nets that the check misses and those it
keeps. What differs from net to net is how much of each net's length has a
neighbour, and that the global route cannot know.

What it explains
----------------

Each case below is a least-squares fit weighted to relative error, fitted and
judged on the 6,693 of those nets that have an estimate, so it bounds what an estimate of that form can
reach on this run. The present model's own terms, refitted the same way, read
79.3%.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 18 18

   * - Known to the estimate
     - within 10%
     - misses
     - of the 1,404 misses now within
     - fitted on one half, judged on the other
   * - Present terms, refitted
     - 79.3%
     - 1,383
     - 95
     - 77.5%
   * - Share of each net's M5 to M7 length beside a wire, on the next track or the one after
     - 90.8%
     - 616
     - 958
     - 85.9%
   * - The same, next track only (what a spacing rule fixes)
     - 90.6%
     - 628
     - 952
     - 86.1%
   * - Routed M5 to M7 wires (length, layer and neighbours)
     - 91.4%
     - 577
     - 1,003
     - 86.5%
   * - Next track only, on M6 and M7 alone
     - 85.8%
     -
     -
     - 83.7%
   * - Next track only, on M5 alone
     - 84.5%
     -
     -
     - 80.5%
   * - Share beside a wire on every layer, M2 to M7
     - 95.2%
     - 319
     - 1,220
     - 90.7%

The neighbourhood on M5 to M7 explains two thirds of the misses. Only with
all three layers does the bound pass 90%, and then only in-sample: fitted on
one half of the die and judged on the other it reads 86.1%. A rule on fewer
nets (the crossbar's, or those over the macro columns) can only do less than
a rule on every net.

A spacing rule, simulated
-------------------------

A fit on every routed wire and via (97.0% in-sample) prices each um beside a
wire. With a spacing rule on every M5 to M7 wire, that price comes off the
extraction and the wires move one track out:

.. code-block:: text

   price of one um beside a wire, in the table's C per um: M5 one 0.477 both 0.347 next free 0.149
     M6 one 0.500 both 0.546 next free 0.084 M7 one 0.353 both 0.378 next free 0.058
   net capacitance with the rule: mean -7.9%
   judged by the present terms fitted on the run without the rule: 62.6%
   judged by the present terms fitted again on the rule's own capacitance (in-sample): 88.4%

The rule lowers every affected net's capacitance by about 8%, so a model
fitted on route_11, as the out-of-sample judgement asks, would read about 63%.
Fitted again on the rule's own extraction, in-sample, it reads 88.4%. On M6
and M7 alone the rule moves the capacitance by 2.4% and reaches 84.3% fitted
again.

Track capacity says the same. At route_11's global route M5 is at 29.6% of
its capacity and M3 at 46.8%, against 7.3% on M6 and 7.4% on M7. A rule that
keeps the next track free roughly doubles each wire's demand on M5, where the
macro columns are already the crowded cells, while the layers with room
(M6, M7) bound the figure at 85.8%.

Decision
--------

No rule of this kind reaches nine in ten as the criterion is judged (out of
sample, on the final database): the bound is 86.1% with every M5 to M7 wire
under the rule and 83.7% with M6 and M7 alone. No scratch route was made. The
target stays listed in ``signoff/pending`` with this fourth attempt, and the
hand-off stays release 1.5.

Not checked: the bound uses same-layer neighbours only (a wire above or
below is in the occupancy terms, not here); the spacing rule is simulated
from one run's fitted prices, not routed, and a routed rule would also move
the guides and lengths; every figure comes from route_11's base alone.
``make net_neighbours_bad`` shows the script stopping when the two files come
from different databases (M6 lengths doubled: "routed lengths
of 2357 nets differ").
