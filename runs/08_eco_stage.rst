ECO stage on the first routed database
======================================

The ECO stage repairs the routed block's last timing misses in two
OpenROAD sessions. The first (``flow/eco.tcl``) reads ``final.odb`` with its
extracted parasitics, repairs setup and hold, legalizes the new and resized
cells with every other cell locked, removes the wires of every net whose
pins changed or moved, and writes ``eco_repair.odb``. The second
(``flow/eco_route.tcl``) routes those nets globally and in detail, fills the
rows, checks the result and writes ``final.odb``, ``final.def``,
``final.v``, ``final.spef`` and ``reports/eco.txt`` again. ``make`` streams
the GDS afterwards, as it does for the finish stage.

Run: both sessions by hand on 4 threads, on copies of the finish stage's
``final.odb`` and ``final.spef`` from record 07's build, with the functional
constraints::

    FLOW_OUT=build/eco_dev FLOW_SDC=constraints/trento_cse_func.sdc \
      openroad -no_init -no_splash -threads 4 -exit -log build/eco_dev/logs/eco.log flow/eco.tcl
    FLOW_OUT=build/eco_dev FLOW_SDC=constraints/trento_cse_func.sdc \
      openroad -no_init -no_splash -threads 4 -exit -log build/eco_dev/logs/eco_route.log flow/eco_route.tcl

Why no round had completed
--------------------------

``repair_timing`` switches its parasitics source to ``detailed_routing``
whenever ``design_is_routed`` holds, that is, whenever every net of two or
more pins has wires. With that source the resizer builds each net that it
buffers from the global router's routes, and it opens incremental global
routing for the nets that it changes. A routed database read from disk has
no global routes. With a global route run first, the resizer stopped on a
net whose three pins share one routing cell, whose route reaches one pin
only (RSZ-0074 in record 07). Without one, the router's callbacks meet the
first resize with no routes at all, which is the crash. How the router
builds routes for nets that have wires was not examined further, since the
fix below does not depend on it. Small runs on the routed database
confirmed the switch:

.. list-table::
   :header-rows: 1

   * - Session
     - Result
   * - all wires kept, no global route, ``repair_timing -setup``
     - the session ended with signal 11 after 101 s, as in record 07
   * - wires of one net (``_12439_``) removed first
     - ``design_is_routed`` 0 instead of 1; setup repair ran without
       RSZ-0074 or a crash until it was stopped at iteration 692, WNS -483.7
       to -321.1 ps
   * - as above, with no estimate before ``read_spef``
     - EST-0027 and 1,001 RSZ-0075 (``makeBufferedNet failed``): without an
       estimate the resizer has no parasitics source and buffers nothing
   * - ``remove_fillers`` after ``estimate_parasitics``
     - ``[ERROR EST-0104] inconsistent parasitics state`` at the start of the
       repair
   * - ``mend_hold`` after the hold repair
     - signal 11 right after the first ``insert_buffer``, at the next read
       of a path end found before it

So the first session takes the wires off one net, the one at the worst hold
endpoint, which hold repair changes anyway. The resizer then estimates the
nets that it changes from placement, and every other net keeps its
extracted parasitics. Fill is removed before the estimate, and the
leftover hold endpoints are mended by a copy of ``mend_hold`` that reads all
its endpoints before it inserts any cell. The wires of all other nets stay
in the database, so the second session needs no patch: it reads the first
session's database and routes only the nets without wires.

The LVT and SLVT views of every cell differ only in their implant layers
(the LEFs were compared cell by cell), so a threshold swap keeps its cell's
place and wires. Such cells stay locked, and their nets are not routed
again.

Setup repair works down the worst tenth of the failing endpoints. Capped at
3,000 iterations it held the worst slack at -254.6 ps from iteration 280 to
1,550, while a trial capped at 40 reached -183.9 ps, mostly by the
threshold swaps of its last phase. The cap is now 600 iterations.

The round
---------

The first session completed in 472 s at a peak of 3.2 GB:

.. list-table:: Changes
   :header-rows: 1

   * - Item
     - Count
   * - cells added
     - 5,209 (24 buffers by setup repair, 5,167 by hold repair, 18 at
       endpoints that it left)
   * - cells resized
     - 85, and 1,078 threshold swaps in place
   * - cells removed
     - 4 buffers
   * - cells moved by legalization
     - only new and resized cells (31,239 um in all, at most 35.6 um);
       HPWL +6 %
   * - nets to route again
     - 14,841 of 85,883

.. list-table:: Slack on OpenROAD's extraction of the finish stage's database, with placement estimates for the changed nets (ps)
   :header-rows: 1

   * - Figure
     - Before
     - After repair and legalization
   * - setup WNS, SS
     - -483.7
     - -139.3
   * - setup TNS, SS
     - -461,093.8
     - -143,308.0
   * - hold WNS, FF
     - -301.8
     - -77.6
   * - hold TNS, FF
     - -87,194.4
     - -796.1
   * - hold WNS, SS
     - -294.1
     - -0.2

SLVT rose from 0.5 % to 1.9 % of the cells, and cell area from 10,780.9 to
11,312.9 um2.

The routing session's global route took 93 s for the 14,841 nets and left
4,945 overflows after ten extra iterations. Its usage of 6.45 %, against
33 % at the flow's global route, suggests that it counts only those nets
and charges none of the wires that stay, so that the guides run through
regions that those wires fill. An earlier attempt with the flow's hundred
extra iterations was stopped after 31 minutes without an end, which is why
the stage now allows congestion and leaves it to the detailed router. After
8.5 minutes of pin access, the detailed route's first pass took 40 minutes
on 4 threads at a peak of 34.4 GB and ended::

    [INFO DRT-0199]   Number of violations = 38714.

That is as many as the flow's first pass from scratch (39,389 in record 07),
mostly shorts and end-of-line spacing on M2 to M6, and the wire stood at
1,045,081 um against 979,669 um before the round. The second pass took 38
minutes, at a peak of 35.4 GB, and left 9,688 violations, where the flow's
left 9,415. Fifteen minutes into the third pass, at 8,074 violations, the
router stopped on a net that the round had not touched (``_13468_``, two
cells 0.4 um apart, its wires as the finish stage left them)::

    [ERROR DRT-1231] Pin u_regs.counter\[397\]$_SDFFE_PP0N_/D does not have access point
    eco: wires of _13468_ removed after DRT-1231 on u_regs.counter\[397\]$_SDFFE_PP0N_/D

The stage's retry took that net's wires off and routed globally again, but
the router writes its wires to the database only when it ends, so the
retry would have routed all 14,842 nets from the start. The session was
ended there, after 6,720 s at a peak of 36.2 GB, since the machine's memory
was then needed for another detailed route of the block.

Misses
------

- No round has completed end to end. ``final.odb``, ``final.spef`` and
  ``reports/eco.txt`` were not written again, the slack after routing and
  the DRC count are open, and the stage has not yet been seen to pass.
- DRT-1231 on an untouched net costs the whole detailed route, since the
  retry starts again from nothing. The pins without access points should be
  found before the route, or the routed wires kept.
- The ECO's global route appears to charge none of the kept wires (record
  16 shows that it does), and a
  round that changes 18 % of the nets costs as much detailed routing as the
  first route (about two hours on 4 threads before the stop). Fewer changes
  a round, or guides that see the kept wires, are needed before the stage
  fits in a make run.

Weak points
-----------

- Hold repair spent 5,174 ``HB4xp67`` delay cells, in chains of about four.
  Most chains end on scan paths: 592 at the tree stage's scan hold buffers
  and about 500 at scan inputs, against 180 at data inputs, since the
  capturing registers' clock comes late (record 07). Legalization moved
  some of these cells 35 um from their endpoints.
- The retry on DRT-1231 found the pin's net and took its wires off, but its
  second detailed route has never run.
- Like the finish stage, the round runs no separate rule check of the LEF
  after routing (the router's own check peaked at 48 GB there). The
  detailed router's violation count must be 0, or the session fails before
  it writes anything.

Failure checks on bad inputs
----------------------------

Each check of the two ECO sessions was fed an input made to fail it, with
``scripts/eco_probe/run.sh``, which takes the routed database as its
argument (here a copy of the release build's ``final.odb``) and works in
``build/eco_probe``. The first session's checks ran on that database. The
second session's checks ran on a small block of five cells, which
``scripts/eco_probe/small_block.tcl`` floorplans, places and writes as
``eco_repair.odb`` without wires, with the fault that ``PROBE_FAULT``
names and a one-clock SDC of its own. A full detailed route of our block
was never run. Without a fault, the small block passed every check of the
second session and stopped only at the scan chain trace (``scan_in[0] is
missing or unconnected``), since it has no chains. The whole run took
5.5 minutes at a peak of 1.4 GB, 3 of them in the small block's route with
the overlapping cells.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Error line
     - Exit
   * - parasitics (first session)
     - no ``final.spef`` beside a fresh copy of ``final.odb``
     - ``no parasitics extracted from .../eco_probe/final.odb``
     - 1
   * - parasitics (first session)
     - a ``final.spef`` one hour older than the database
     - ``no parasitics extracted from .../eco_probe/final.odb``
     - 1
   * - routed state after the wires of one net go (first session)
     - the net at the worst hold endpoint (``_12439_``) marked special by
       ``scripts/eco_probe/special_hold_net.tcl``, which the routed-design
       test skips
     - ``_12439_ lost its wires, yet the design still reads as routed``
     - 1
   * - detailed route failed (second session)
     - an output folder without ``reports/``, so that the router can't
       write its marker file
     - ``detailed route failed: ODB-0269``, after ``[ERROR ODB-0269]
       Unable to open .../reports/eco_drc.rpt to write markers``
     - 1
   * - routing violations remain (second session)
     - one buffer placed on top of another, so that pins of two nets short
     - ``2 routing violations remain, see .../reports/eco_drc.rpt``, two
       M1 shorts after the 64 iterations
     - 1
   * - nets not routed (second session)
     - a signal net with two pins marked special and left without wires,
       which both routers skip
     - ``unrouted net d`` and ``1 nets are not routed``
     - 1

Note that ``eco.tcl`` also takes sign-off's ``SS.spef`` and ``FF.spef``
from ``build/signoff/trento_cse/parasitics``, which exist. They are newer
than the release build's ``final.odb`` itself, so a copy that kept the
database's time would have read them and passed. The probe's copy is
newer than both, so they were skipped and the check was reached. The
check compares file times only, so a newer SPEF of another database
passes it too, and so did a header-only ``final.spef`` (the error on the
routed state came after it).

The error line of a failing session is printed on the console alone. The
file written by ``-log``, which is the stage log that ``make`` keeps, ends
at the last tool message before it, so the reason for a failed stage must
be read from make's output.

Two checks were not provoked:

- The antenna check can't fail in this kit. The ASAP7 technology and cell
  LEFs carry no antenna rules and the library has no antenna cell, so
  ``check_antennas`` reports 0 net and 0 pin violations on every layout.
- ``DRT-1231 names ... no connected pin``, and the third failed attempt
  after DRT-1231, were not reached. The router raises DRT-1231 inside a
  routing window when none of a pin's access points lies in it. On a port
  it would name ``PIN/<port>``, which ``findITerm`` does not find, so the
  check would fire. Two small inputs were tried without effect: a port of
  the small block under obstructions on its layer and the layers beside
  it (the route kept 5 to 15 violations and was stopped after 600 s) and
  the same port moved down to M1 (routed cleanly). The one DRT-1231 seen
  on our block came 15 minutes into the third pass of the full ECO route.
