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
