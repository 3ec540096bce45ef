ECO routing on route_5b
=======================

route_5b left two router markers at sign-off after the ECO stage of 25235af,
which had reported none. We traced both, fixed the stage, and compared the
fixed stage with the router's own incremental path on the same input:
route_5's detailed route (``route/11_droute.odb``), whose ECO changes 7 cells
and 12 nets. Each scheme ran ``make eco finish gds`` in a clone of f7d3df0 on
a hard-linked copy of route_5b's build folder with everything from
``12_eco.odb`` on removed, so only the ECO, finishing and GDS stages ran.
``flow/stages/floorplan.tcl`` in the clones was taken from 25235af, because
212bf20 changed a comment in it and its checksum would have rerun placement.
Each result then went through ``signoff run --only routing,drc,timing``.

Cause
-----

Both markers lie against a router patch (a ``RECT`` in the DEF) of a net
that the stage had shielded. The stage copied each kept net's wire into
special wiring through the wire path iterator, which returns the paths and
vias but not the patches, so the router never saw them.

* Corner spacing on M4 at (87.462 to 87.493, 57.624 to 57.648) um.
  ``_18874_`` was shielded, and its patch (87.437 to 87.462, 57.648 to
  57.672) extends its M4 wire east. ``_33905_`` was in the crossing set (its M7
  trunk at x = 85.97 um crosses a guide of ``net9723``). Its wires stayed in
  place, but the router moved its M4 patch from the west side of its via
  (87.461 to 87.516) to the east side (87.525 to 87.580), which opened a
  corner of 31 by 24 nm against the hidden patch. Before, the two patches ran
  side by side 24 nm apart, which is legal.
* Corner spacing on M5 at (71.976 to 72.000, 100.787 to 100.819) um.
  ``net9346`` was shielded, with a patch (72.000 to 72.024, 100.819 to
  100.837) under its VIA45. ``net9338`` was in the crossing set (its M2 wire at
  (55.7, 96.3) um lies in a guide of ``net11704``) and was rerouted here. Its
  old M5 patch ran up to 100.820 beside the hidden one, and its new route
  turns to M6 with its M5 end at 100.787, 24 by 32 nm from the hidden patch's
  corner.

Neither spot lies within 4 um of a guide of the 12 rerouted nets. The router
most likely changed both crossing nets there because their old shapes, legal
against the real patches, broke corner spacing against the copies without
them. That was not traced inside the router. The six marker sites of
route_5 (15 markers) also each lie at a patch (for example
``u_bank_2.read_data[57]`` on M4 at 62.060 to 62.109, 93.840 to 93.864 um),
so the earlier reading, that the router spaces special wiring by rules
without end-of-line and corner spacing, is not needed to explain them. The
route_5 sites were checked for the patch only, not for which net was
shielded. route_5's detailed route holds 96,672 patches on its signal and
clock nets.

Fix
---

``wire_boxes`` now adds each patch to the copy. The decoder gives a patch's
layer and origin, and its offsets are read from the wire's opcode stream,
because the decoder's ``getRect`` returns them by reference. The stage stops
if the two counts differ; with the wrong opcode (13 for 14) it stopped on
``_18874_`` (2 patches, 0 found). With the patches in place, the crossing set
could go back to the nets crossing a changed cell (117 on route_5b), which is
the scheme kept. With route_5b's crossing set, the router's first pass
reported 137 markers with the patches and 167 without them.

Incremental path
----------------

``global_route -start_incremental``, the edits, ``odb::dbWire_destroy`` on the
12 nets, ``global_route -end_incremental`` and ``detailed_route``, with every
other wire left as ordinary wiring, and a rerun with the wires of any net in a
DRT-1231 removed. OpenROAD 26Q2 raised no DRT-1231 on route_5b. The markers on
read-back remain: the first pass reported 282 (36 metal spacing on M1 and 104
on M2 among them), the second 145 and the third 144, still 136 metal spacing
on M1 and M2, and the fourth 0, after the router had moved 136 nets that the
ECO never touched. Sign-off's check had passed those same wires in route_5b,
where they were kept unchanged. Each pass loads and checks the whole die's
wiring (430,253 um, against 4,819 um of open wiring in the kept scheme), and
the first two took 462 s and 552 s. ``detailed_route`` has no option that
limits it to the changed area (``help detailed_route``).

Results
-------

Sign-off figures are from ``signoff run --only routing,drc,timing``. Setup is
the functional mode at SS and hold at FF. "Released" counts the nets whose
wires the router was free to change, and "changed" those whose wires differ
afterwards, patches included. The three new runs shared the machine with
each other and other jobs, so their stage times only rank them.

.. list-table::
   :header-rows: 1

   * - figure
     - route_5b (25235af)
     - patches, guide crossing set
     - patches, cell crossing set (kept)
     - incremental path
   * - router markers / deck markers
     - 2 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - nets released
     - 3,712
     - 3,712
     - 129
     - 12 destroyed, about 50,000 open
   * - nets changed
     - 12 + 29 (patches not compared)
     - 12 + 16
     - 12 + 9
     - 12 + 136
   * - first router pass, markers
     - 167
     - 137
     - 104
     - 282
   * - ECO stage time (s)
     - 1,238
     - 1,958
     - 630
     - 1,772
   * - setup SS / hold FF (ps)
     - +23.5 / +5.3
     - +23.5 / +5.3
     - +23.4 / +5.3
     - +23.6 / +5.3

All three new runs route clean. The cell crossing set is kept: it leaves 129
nets open to the router and changes 21, and takes a third of the time of the
others. The incremental path destroys fewer wires but leaves every wire open,
and it moved 136 untouched nets to clear the markers on read-back. The full
reroute stays as the fallback for markers after the ECO's route. The
committed stage was rerun alone (``make eco``, 562 s) and wrote a DEF
identical to the kept run's.

The stage's summary now also gives ``nets released``:

.. code-block:: text

   cells changed 7
   nets routed 12
   nets crossing changed cells 117, rerouted by the router 9
   nets released 129
   clock skew delay buffers 0
   every net routed again 0
   violations 0

Sign-off's routing check now fails only on the pending row for Corner_Spacing,
under which nothing fails, so that row must go when the best database is
rebuilt with this stage.

Commands
--------

In each clone, with ``build`` linked to its own copy of route_5b's build
folder and the scheme's ``flow/stages/eco.tcl``:

.. code-block:: text

   make eco finish gds
   signoff run signoff/rebun_oct.toml --only routing,drc,timing --out OUT -j 4

The route_5b column comes from its own ECO log and sign-off report. The
markers were traced with OpenROAD Tcl and Python on ``11_droute.odb``,
``12_eco.odb`` and ``13_finish.odb``, with DEF written from the first two and
sign-off's ``nets.def`` of route_5 and route_5b.

Not run
-------

* The other sign-off groups (LVS, antennas, power, IR, function) on these
  databases. DRC ran on the deck's default draw of windows only.
* Finishing and sign-off on the committed stage's own rerun, which wrote the
  same DEF as the kept run.
* Sign-off's routing check notes that nets with a non-default rule were held
  to the LEF's spacing. The shield copies shapes only, so the router does not
  see a kept net's non-default spacing either. Not checked.
