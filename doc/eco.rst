Rebun-OCT functional ECO 1
==========================

Release 1.5 changes one rule of the key port on the routed database of release
1.4. Beats past the 512th of an over-long brick take no ring word, so
``key_ready`` no longer waits on the ring for them, and they are taken at the
full rate up to ``key_last`` (*Rebun-OCT interface*, Key errors; design review
row Z4). Releases 1.5 to 1.7 made the change as a scripted stage on release
1.4's routed database. From release 1.8 the layout is synthesized from the
patched copy, so the change is part of the one layout, and the ECO stage, its
checks and ``signoff/rebun_oct_eco1.toml`` are no longer run by ``make
signoff`` or CI. They stay in the tree and run as committed at 94579cd; the
sections Gate change, Placement and routing, and Sign-off describe that
stage.

Sources
-------

The change is kept as patches that ``make eco1-src`` applies to a copy of
``rtl/`` and ``tb/unit/`` in ``build/eco1/src``. A patch must apply without
offset or fuzz, so a stale patch stops the build.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Patch
     - Change
   * - ``eco/oct_ingest.patch``
     - ORs the terms ``past_idle`` and ``past_accept`` into ``key_ready``'s
       next state, 12 lines
   * - ``eco/ring_tb.patch``
     - The key ring unit bench's ``key_ready`` model takes no word for a beat
       past the 512th, and the named test Z4 runs five times: ring full at
       beat 511 or 512, ``key_valid`` held high or with gaps, bricks of 600
       or 513 beats

The released bench and the store and ring bench state nothing about
``key_ready`` after beat 512 and pass unchanged on the patched copy. Two
benches need no patch: the reset unit bench, whose core resets inside an over-long brick expect beats past
the 512th behind a full ring only where the ECO's make rules define
``OCT_ECO1``, and ``tb/z4_top_tb.sv``, row Z4 at the top, which must pass on
the patched copy (``make eco1-z4-top``) and fail on the released RTL
(``make eco1-z4-top-base``). The layout's synthesis (``make synth``) reads
the patched copy, and ``signoff/rebun_oct.toml`` names its design file,
``eco/design.json``.

Gate change
-----------

In the netlist the D input of ``u_ingest.key_ready`` already carries the
released next state with the synchronous core reset folded in. The patch
only adds an OR term, so

.. code-block:: none

   D   = D_1.4 | (~at_boundary & ~reset & (accept ? ~key_last & A : I))
   I   = beat_valid ? ~beat_first & (count >= 511) : (count >= 512)
   A   = beat_valid ? ~beat_first & (count >= 510) : (count >= 511)

with ``count`` the register ``beat_count``, which holds at 512 once a brick
is past its 512th beat. The registers give only QN, so the cells take the
inverted state, and ``count >= 510`` and ``count >= 511`` share the AND of
bits 8 to 1. ``accept`` is taken from ``key_valid`` and the gate that drives
the ``key_ready`` port, which is the register gated by the core reset, since
the term carries ``~reset`` anyway. The 14 cells, in LVT:

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Cell
     - Master
     - Output
   * - ``eco1_count_low_n``
     - OR4x1
     - not all of ``count[4:1]``
   * - ``eco1_count_high_n``
     - OR4x1
     - not all of ``count[8:5]``
   * - ``eco1_count_mid_n``
     - OR2x2
     - not all of ``count[8:1]``
   * - ``eco1_count_top``
     - INVx1
     - ``count[9]``, that is ``count >= 512``
   * - ``eco1_count_510``
     - NAND2x1
     - ``count >= 510``
   * - ``eco1_count_511``
     - OAI21x1
     - ``count >= 511``
   * - ``eco1_check_valid``
     - INVx1
     - ``beat_valid``
   * - ``eco1_idle_past``
     - AO32x1
     - ``I``
   * - ``eco1_accept_past``
     - AO32x1
     - ``A``
   * - ``eco1_accept_n``
     - NAND2x1
     - not ``accept``, with the reset
   * - ``eco1_accept_open``
     - NOR2x1
     - ``accept & ~key_last``, with the reset
   * - ``eco1_past``
     - AO22x1
     - ``accept ? ~key_last & A : I``
   * - ``eco1_reset_n``
     - INVx1
     - ``~reset``
   * - ``eco1_ready_next``
     - AO31x2
     - the new D

Cell ``eco1_NAME`` drives net ``eco1_NAME_y``. The stage finds every net it
reads by query: the registers by name, the stream inputs through their input
buffers, and the core reset as the other input of the gate that drives the
``key_ready`` port buffer. It stops if any of them is not found exactly as
expected.

Placement and routing
---------------------

Each cell goes to the free stretch of a row nearest the cells that drive it,
and a net whose driver lies more than 10 um from ``key_ready``'s register (the
core reset's buffer tree) is joined where it passes that register. Only fill
and decap give way, and each stretch keeps one site clear on each side, so
that the pins of routed neighbours stay reachable. No other cell moves.

Every net with a new pin is routed again. As in the repair stage, the other
wires are handed to the router as special wiring, so only those nets and the
nets crossing the new cells are routed, and the stage stops on any router
marker or moved cell. The finishing stage then fills the rest of each opened
stretch, extracts, and writes the database, DEF, netlist, SDC and SPEF to
``build/eco1/final``. GDS and the hand-off views follow from there as for the
base.

Sign-off
--------

``signoff/rebun_oct_eco1.toml`` includes the same locked limits file and the
shared modes, macros, scan and crossings, runs the patched copy
(``eco/design.json``) and proves the final netlist against the patched RTL's
synthesis. Its ``[frozen]`` table starts from the base's final database and
keeps ports, placement, clock tree, pins, pin order and outline. The frozen
figures leave fill out, so the fill that gives way needs no exception. Its
goals bound the frozen figures from the patch's size:

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Figure
     - Bound
     - Reason
   * - ``cells_added``
     - 14
     - The patch's cells
   * - ``cells_removed``
     - 0
     - The patch removes no cell
   * - ``cells_moved``
     - 0
     - No placed cell moves
   * - ``nets_rerouted``
     - 40
     - The 14 new nets, the 18 existing nets that gain a pin, and up to 8
       nets crossing a new cell

At 94579cd, ``make signoff`` built the base, ran sign-off and the own checks
on it, applied the ECO, and ran sign-off on ``rebun_oct_eco1`` and the own
checks on the ECO database, which was the hand-off.
