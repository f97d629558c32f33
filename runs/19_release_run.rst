The ECO route in a new session after DRT-1231, and the release run of 5ce5dc9
=============================================================================

Records 17 and 18 left the ECO round's route stalled at 11 violations on the
release run's finish database, whichever net the round took the wires off
and whether or not the nets in the violations were routed again. This
round reads the logs of those routes once more, finds what they share,
changes the route's retry, runs the changed route on the release run's
build, signs the result off and starts a release run of the change.

What the stalled routes share
-----------------------------

Every stalled route in records 17 and 18 first stopped on DRT-1231 at
``u_parser.g_stage[2].held[724]/SE`` and then called the detailed router a
second time in the same OpenROAD session, after the wires of that pin's net
``net7687`` were taken off. The scratch route of record 18 that ended clean
ran as one session from the round's database, with ``net7687``'s wires
taken off before the first call. The router's progress lines show the
difference (release run of d749442, record 18)::

    first call, pass 0:   Completing 10% with 0 violations.
                          Completing 60% with 11 violations.
                          [ERROR DRT-1231] Pin u_parser.g_stage\[2\].held\[724\]$_DFF_P_/SE does not have access point
    second call, pass 0:  Completing 10% with 11 violations.
                          Completing 60% with 26 violations.
                          [INFO DRT-0199]   Number of violations = 42.
    passes 1 to 64:       [INFO DRT-0199]   Number of violations = 11.

The second call counts 11 violations from the first tenth of its work on,
before it has routed the region where they lie. The router's own copy of
the design therefore kept the wires that the stopped call had laid there,
with their shorts, and the passes never moved them. The second routing of
d749442, also in the same session, took the wires of the three nets off in
the database and gave them the same guides, and the router came to the same
11 violations at the same coordinates. Record 18 put the stall down to the
thread count and to the one-row M6 guide over the half-open ways; the
first is wrong, see below, and the second is where the stopped call's wires
lay, not why they stayed.

The change (5ce5dc9)
--------------------

``flow/eco_route.tcl`` no longer calls the detailed router again in the
same session. When a call stops on DRT-1231, the session writes the nets of
the named pins to ``eco_route_dropped.txt`` and ends with status 3. The ECO
recipe in ``mk/backend.mk`` then runs the route again as a new process (up
to three sessions, logs ``eco_route``, ``eco_route_2``, ``eco_route_3``),
and each session reads the round's database ``eco_repair.odb``, takes the
listed nets' wires off, and only then routes globally and in detail. A net
named by DRT-1231 a second time, after its wires were taken off, stops the
stage with an error.

ECO round of 5ce5dc9 on the release run's build
-----------------------------------------------

A scratch clone of 5ce5dc9 ran ``make final`` on a copy of record 18's
copy of the release run's build (07:52 to 08:49 UTC, 8 threads). Only the
ECO round ran, since the stamps matched through the finish stage. It is
not a run from a clean checkout. Its first session read the sign-off
parasitics of the finish database that record 18's stopped sign-off had
written into that build, and chose the same endpoint and made the same
repair as record 18's rounds::

    eco: worst hold endpoint u_passthru.stage1_side[53]$_DFF_P_/D, -12.9 ps
    eco: wires of net6408 removed, the resizer estimates from placement
    cells added   5 (1 at hold endpoints left by the repair, 0 at ports), resized 0, removed 0
    nets routed   19
    after repair  hold ff  WNS      2.9 ps  TNS        0.0 ps

The first routing session stopped on DRT-1231 at the same pin and handed
the net on; the second, a new process, routed clean in two passes::

    eco_route:    [ERROR DRT-1231] Pin u_parser.g_stage\[2\].held\[724\]$_DFF_P_/SE does not have access point
                  eco: DRT-1231 on net7687; the next session takes their wires off
                  Command exited with non-zero status 3
                  elapsed 1068.36 s, peak memory 32627304 KB
    eco_route_2:  eco: wires of net7687 removed after DRT-1231 in an earlier session
                  [INFO GRT-0014] Routed nets: 20
                  [INFO DRT-0199]   Number of violations = 27.
                  [INFO DRT-0199]   Number of violations = 0.
                  elapsed 1734.34 s, peak memory 33180996 KB

The first pass's 27 violations included shorts in the same stretch over
the half-open ways, which the second pass cleared, as in record 18's
scratch route. The stage's own extraction after the route read setup
+8.3 ps at SS and hold -1.7 ps at FF (``pt_in_side[55]`` into
``u_passthru.stage1_side[55]``).

The first session costs 1,068 s before DRT-1231 stops it. That time is not
saved by this change.

Sign-off of that database
-------------------------

``make signoff-command SIGNOFF_OUT=build/signoff_r7`` in the same clone
(08:50 to 09:13 UTC, beside the release run's global route)::

    SIGNOFF PASS trento_cse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table:: Sign-off of the ECO database of 5ce5dc9, against record 18's scratch database
   :header-rows: 1

   * - Figure
     - ECO of 5ce5dc9 (``net6408``)
     - Record 18, scratch (``net1123``)
   * - Verdict
     - PASS, 29 passed
     - PASS, 29 passed
   * - Setup, func, SS / TT / FF
     - +8.3 / +139.0 / +190.4 ps
     - +8.3 / +138.4 / +190.4 ps
   * - Setup, shift, SS
     - +531.9 ps
     - +532.8 ps
   * - Hold, both modes, SS / TT / FF
     - +8.3 / +6.3 / +2.0 ps
     - +9.1 / +4.4 / +0.8 ps
   * - Worst hold endpoint, TT and FF
     - ``pt_in_side[55]`` into ``u_passthru.stage1_side[55]``
     - ``pt_in_side[55]`` into ``u_passthru.stage1_side[55]``
   * - core_clk mean arrival, SS / TT / FF
     - 295.3 / 222.8 / 182.1 ps
     - 295.3 / 222.8 / 182.1 ps
   * - Port-register spread, SS / TT / FF (bar 45.45 ps)
     - 38.4 / 31.3 / 27.2 ps
     - 38.4 / 31.3 / 27.2 ps
   * - Worst clock-pin slew at TT (bar 60 ps)
     - 51.0 ps
     - 51.0 ps
   * - IR drop, VDD / VSS, at 48.21 mW
     - 1.03 / 0.92 %
     - 1.03 / 0.92 %
   * - Cells
     - 69,541
     - 69,541
   * - Routing and DRC violations
     - 0 and 0
     - 0 and 0

At SS the worst hold endpoint is ``pt_in_side[57]`` into
``u_passthru.stage1_side[57]``. The worst hold endpoints are pass-through
side inputs, whose registers hang on the late north-east branch of the
tree (record 18).

Corrections to record 18
------------------------

- Record 18 says that its scratch route ran on 7 threads and that the stall
  depends on the thread count. The route's log opens with ``[INFO ORD-0030]
  Using 8 thread(s).``, and every stage sets the thread count from the
  flow's settings (8) when it loads, so that route ran on 8 threads, as the
  stalled ones did. The thread count does not separate the clean route
  from the stalled ones; the session does.
- The ECO recipe took its stamp again into the round's report
  ``reports/eco.txt`` instead of the stamp file ``stamps/eco.sha``: after
  the round above, ``eco.txt`` held a hash and no figures, and a second
  ``make final`` would have run the round again on its own result. No
  earlier run reached that line, since every earlier ECO route failed or
  ran outside make. 73c738c writes the stamp to ``stamps/eco.sha``. The
  release run below runs 5ce5dc9, so its ``eco.txt`` is a hash too; the
  round's figures stand in its log.

Release run of 5ce5dc9
----------------------

``make signoff`` ran from a clean clone of 5ce5dc9 on 8 threads from
07:52:43 UTC, with an empty build folder. Beside it ran the scratch ECO
round and its sign-off above, from its start to 09:13 UTC (through the
global route stage); after that nothing heavy ran beside it until its
``signoff run --release`` below, which started after its sign-off.

.. list-table:: Stage times of the release run of 5ce5dc9 (elapsed, peak memory)
   :header-rows: 1

   * - Stage
     - Time
     - Peak
     - Record 18's run
   * - Views and synthesis
     - 80 s
     -
     -
   * - Floorplan and power grid
     - 99 s
     - 1.5 GB
     -
   * - Global placement
     - 534 s
     - 1.7 GB
     - 452 s
   * - Placement repair, scan stitching
     - 100 s
     - 1.3 GB
     -
   * - Clock tree
     - 620 s
     - 1.7 GB
     - 557 s
   * - Global route with repairs
     - 4,050 s
     - 2.9 GB
     - 3,852 s
   * - Recover
     - 114 s
     - 2.1 GB
     - 98 s
   * - Detailed route
     - 3,500 s
     - 32.4 GB
     - 3,209 s
   * - Finish
     - 224 s
     - 3.2 GB
     - 216 s
   * - ECO repair
     - 175 s
     - 2.7 GB
     - 109 s
   * - ECO route, first session (DRT-1231)
     - 1,069 s
     - 33.0 GB
     - 4,634 s in one session, stopped
   * - ECO route, second session
     - 1,924 s
     - 33.0 GB
     -
   * - Sign-off (``signoff run``)
     - about 25 min (11:21 to 11:46 UTC)
     -
     -
   * - Own checks, hand-off views
     - about 34 min (11:46 to 12:20 UTC)
     -
     -

The global route and recover reports equal records 17's and 18's line for
line, the detailed route went through the same counts (26228, 5107, 4015,
346, 27, 3, 3, 0), and the finish stage's DEF equals record 18's byte for
byte. The ECO round read the flow's own extraction, not sign-off's as the
scratch round above did, and chose the same endpoint, made the same five
cells' change and reported the same figures::

    eco: worst hold endpoint u_passthru.stage1_side[53]$_DFF_P_/D, -12.9 ps
    eco: wires of net6408 removed, the resizer estimates from placement
    eco: ss parasitics from build/flow/final.spef
    after repair  hold ff  WNS      2.9 ps  TNS        0.0 ps

Its route went as the scratch route's did, and its final DEF equals the
scratch round's byte for byte::

    eco_route:    [ERROR DRT-1231] Pin u_parser.g_stage\[2\].held\[724\]$_DFF_P_/SE does not have access point
                  eco: DRT-1231 on net7687; the next session takes their wires off
    eco_route_2:  [INFO DRT-0199]   Number of violations = 27.
                  [INFO DRT-0199]   Number of violations = 0.
                  routing       0 violations

Sign-off of the final database::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  record       27 of 27 items passed
    SIGNOFF PASS trento_cse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of the scratch database in the table above
(setup +8.3 / +139.0 / +190.4 ps, hold +8.3 / +6.3 / +2.0 ps, shift setup
+531.9 ps, core_clk mean 295.3 / 222.8 / 182.1 ps, port spread 38.4 / 31.3
/ 27.2 ps, clock-pin slew 51.0 ps at TT, IR 1.03 / 0.92 % at 48.21 mW,
69,541 cells). The worst setup path at SS is
``g_engine[2].u_siphash.done`` into ``events[7]``.

Own checks of the same run::

    SCAN SHIFT PASS          12650 flops on 8 chains, 0 mismatches, 0 unknown
    PASS  slvt  656 SLVT of 69541 standard cells (fill, decap and taps aside), 0.94 %, limit 25 %
    PASS  outline  die 245.106 x 188.730 um, 1.2987 to 1
    MET   insertion/core_clk/SS  aim: mean near 300 ps (270 to 330); min 251.1 mean 295.3 max 333.7 ps
    PASS  port_arrival/core_clk/SS  farthest 38.4 ps at u_passthru.stage1_side[60]$_DFF_P_/CLK (333.7 ps)
    PASS  slew/func/TT  worst clock-pin slew 51.0 ps (74.0 ps at SS, no bar)
    PASS  VDD  worst drop 9.21 mV, 1.32 % of 0.70 V at 1.25 x the workload (limit 3 %)
    PASS  VSS  worst drop 8.15 mV, 1.16 % of 0.70 V at 1.25 x the workload (limit 3 %)
    own checks passed: scan-shift four-state-final check-cells check-clock-tree check-ir

The IR check analysed 1.25 x 48.21 = 60.26 mW, of which 27.50 mW is the
SRAM estimate and 32.76 mW logic. The four-state check also caught its
three planted reset faults and its two planted scan faults.

The hand-off views were built from the same database and sign-off's
parasitics, and every read-back passed::

    read-back: 17 of 17 passed

``make signoff`` ended with exit 0 at 12:19:44 UTC, 4 h 27 min after its
start, within the five hours that the run time allows even with the
scratch runs beside its first 80 minutes.

The release
-----------

``signoff run signoff/trento_cse.toml --release --out
build/signoff_release`` on the release run's results (11:47 to 12:08 UTC,
beside the own checks and the hand-off)::

    SIGNOFF PASS trento_cse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.0 is declared at 5ce5dc9. The integration notes' generated
figures were written from this build by ``make integration-figures``.

``make handoff-faults`` in the release clone afterwards planted one fault
in a copy of each view and ran its read-back on it::

    handoff faults: 8 of 8 caught

What was not run, and what stays open
-------------------------------------

- The ECO route's first session still ends on DRT-1231 at
  ``u_parser.g_stage[2].held[724]/SE`` and costs 1,069 s. Within 1 um of
  that flop the round's database holds the finish stage's cells at the
  same places, less the fill; why the pin loses its access is not known,
  and no way to find it before the first call was tried.
- The port registers lie up to 38.4 ps from the mean arrival at SS,
  against the 35 ps aim, and the pass-through side inputs hold the least
  hold slack (+2.0 ps at FF). The north-east branch of the tree is not
  balanced (record 18).
- The global route stage with its hold repair takes 46 (record 17) to 68
  minutes (this run, with the scratch runs beside it).
- ``runs/signoff.csv`` stays as recorded from the fanout trial; the release
  run passed all 27 of its items.
