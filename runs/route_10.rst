route_10
========

route_10 is the release run of 1.4: a clean clone of 5ae9acf with an empty
build folder, ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``. It carries
the RTL and released bench of release 1.3 (frozen at 1eaa1f3, unchanged) and
three changes of flow input, each judged before the run on route_9's files:
the router's V1 and V2 cut spacing (7be513b), and the expected clock
latency, stage margins and RC table refitted from route_9 (5a1da22). The
store's placement was decided at placement and needs no change (5ae9acf).

Judged before the run
---------------------

**Refits (run refit_9).** In a scratch folder that read route_9's netlist,
databases, sign-off SPEF and report, with the files of be05d3d:
``make clock_latency DRIFT_RUN=route_9``, then ``make margins
DRIFT_RUN=route_9 DRIFT_POOL=route_7=FOLDER`` (guard ``worst``, floor kept),
then ``make rc_fit RC_RUN=route_9``, each with ``THREADS=4``. Figures before
and after are in the *Rebun-OCT flow package* (Pre-route RC table, Stage margins).

* Latency file: 5,955 clock pins, all named as at sign-off (route_9 had
  applied route_6's file: 5,381 of 5,888 register and macro pins from it,
  507 at the mean, 51 names missing). The key buffers' late latency moves by
  -47.3, -51.3, -44.2 and -76.3 ps.
* Margins: synthesis 274 -> 279 ps; placement 125, clock tree 33, global
  route 40 ps kept (measured 73, 22, 26 ps).
* RC table: M6 C 0.1445 -> 0.1531 fF/um, M7 0.1816 -> 0.1769, other
  layers within 1.5%, resistance unchanged.

**Router cut spacing (run v1_spacing).** route_9's global route database
detailed-routed again in its own folder with the V1 and V2 cut spacing of
its technology raised in the database before the router starts (the flow
makes the same change in the technology LEF), eight threads, the flow's
router settings.

.. list-table::
   :header-rows: 1

   * - figure
     - route_9 (18 nm)
     - 23 nm
     - 30 nm
   * - markers after passes 0 to 4
     - 20,379, 3,973, 3,419, 163, 11
     - 22,437, 5,535, 4,889, 202, 9
     - 100,506, 59,391, then stopped
   * - passes to 0 markers
     - 8
     - 6
     -
   * - stage time (s)
     - 1,522
     - 1,495
     - 
   * - V1 cuts
     - 179,773
     - 179,771
     -
   * - pins without an access point
     - 0 of 4,031
     - 0 of 4,031
     - 0 of 4,031

A first 23 nm run at three threads, beside the 30 nm run, was stopped after
its first pass (22,437 markers, the same as at eight threads) and run again
at eight threads for the time.

**Store placement and refits at placement (run store_region).** A scratch
checkout of the files of 5a1da22 with the router spacing at 30 nm (the
value was then still under trial; it changes only the grid's rail vias
before routing), ``make groute THREADS=8`` (1,461 s), and a copy of it whose
placement stage held the 130 store registers in an inclusive region in the
central channel (x 65.5 to 90 um, y 10 to 100 um), ``make place``.

.. list-table::
   :header-rows: 1

   * - figure
     - route_9
     - no region
     - region
   * - placement WNS / TNS (ps)
     - -59.7 / -3,703.7
     - -6.0 / -15.0
     - -10.8 / -71.6
   * - SLVT after placement
     - 2.5%
     - 3.2%
     - 4.3%
   * - latency file: pins from it, at the mean
     - 5,381, 507
     - 5,888, 0
     - 5,888, 0
   * - store nets, half-perimeter length (um)
     - 5,801 (275 nets)
     - 5,934 (276 nets)
     - 8,414 (275 nets)
   * - clock tree WNS (ps), hold
     - +9.1, +14.7
     - +5.0, +14.7
     -
   * - global route WNS (ps), hold SS / FF
     - +11.5, +28.2 / +6.1
     - +17.8, +23.3 / +7.1
     -
   * - global route overflow, routing use
     - 0, 24.94%
     - 0, 24.97%
     -

The region makes placement worse and the store's nets longer, so the store
has no region (*Small-brick store and key ring*, Placement of the store). With
overflow 0 and setup met at the tree stage and at global route, the refits
went into the release run.
