The ECO route's second routing of stalled nets, and the release run of d749442
==============================================================================

Record 17 left the ECO round's route stalled on the release run's finish
database: after its DRT-1231 retry, 11 violations stood from the router's
second pass to its 64th, ten of them M6 shorts between ``net1123`` (the net
whose wires the round removes before its repair) and the kept wire of
``net3786``. This round changed what the route does when its passes end
with violations, ran the changed route on that database, signed the result
off, and started a release run of the change.

The change (d749442)
--------------------

``flow/eco_route.tcl`` now treats violations that the detailed router's
passes leave the way it already treated DRT-1231: every signal net named in
a violation of the route's report loses its wires, kept nets as well as new
ones, the global router routes them again, and the detailed router runs
once more, up to three times. Supply nets are left out, since their wires
are the grid's. The DRT-1231 retry keeps its own count (two). The report
parser that the first ECO session used for the route stage's report moved
into ``flow/backend.tcl``, so that both sessions read reports the same way.

The reason is in record 17's log: from the second pass on, the router
worked only the regions round its 11 markers and changed nothing there
(each pass took under a second), so more passes could not help. The two
nets routed again together on fresh global routes give the router a
different start, which more passes do not.

ECO route of d749442 on the release run's finish database
---------------------------------------------------------

A scratch clone of d749442 ran the changed second session on a copy of
record 17's ECO rerun (its first session's database, with 5 new cells and 19
nets without wires, repaired on sign-off's parasitics of the finish
database). To save the router's first attempt, which record 17 had seen stop
on DRT-1231 at ``u_parser.g_stage[2].held[724]/SE``, the copy had the wires
of that pin's net ``net7687`` removed first, as the route's own retry does.
It ran on 7 threads beside the release run below (02:07 to 02:35 UTC), so
its route is not the one that the release thread count gives.

The route ended clean by itself in two passes, so the new retry was not
exercised::

    [INFO GRT-0014] Routed nets: 20
    [INFO DRT-0199]   Number of violations = 31.
    [INFO DRT-0199]   Number of violations = 0.

The 31 of the first pass included ten M6 shorts, which the second pass
cleared. The stage took 1,644 s at a peak of 33.1 GB. Its own extraction
after the route read setup +8.3 ps at SS and hold -2.8 ps at FF, at
``pt_in_side[55]`` into ``u_passthru.stage1_side[55]``, whose new hold cell
(``eco_hold_016269``) the repair had estimated at +2.9 ps.

Sign-off of that database
-------------------------

``make signoff-command SIGNOFF_OUT=build/signoff_t6`` judged the scratch
database (02:41 to 03:00 UTC)::

    SIGNOFF PASS trento_cse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

This is the first SIGNOFF PASS of the block. It is not the sign-off that the
release asks for, since the database came from a scratch ECO route and not
from one uninterrupted ``make signoff`` of a clean checkout.

.. list-table:: Sign-off of the scratch ECO database, against the finish database of record 17's release run
   :header-rows: 1

   * - Figure
     - ECO of d749442
     - Finish, record 17
   * - Verdict
     - PASS, 29 passed
     - FAIL, 28 passed (slack)
   * - Setup, func, SS / TT / FF
     - +8.3 / +138.4 / +190.4 ps
     - +8.3 / +138.5 / +190.5 ps
   * - Setup, shift, SS
     - +532.8 ps
     - +532.8 ps
   * - Hold, both modes, SS / TT / FF
     - +9.1 / +4.4 / +0.8 ps
     - -5.4 / -3.2 / -4.4 ps
   * - Worst hold endpoint, TT and FF
     - ``pt_in_side[55]`` into ``u_passthru.stage1_side[55]``
     - ``pt_in_side[53]`` into ``u_passthru.stage1_side[53]``
   * - core_clk mean arrival, SS / TT / FF
     - 295.3 / 222.8 / 182.1 ps
     - 295.3 / 222.8 / 182.1 ps
   * - Port-register spread, SS / TT / FF (bar 45.45 ps)
     - 38.4 / 31.3 / 27.2 ps
     - 38.2 / 31.2 / 27.2 ps
   * - Worst clock-pin slew at TT (bar 60 ps)
     - 51.0 ps
     - 51.0 ps
   * - IR drop, VDD / VSS, at 48.21 mW
     - 1.03 / 0.92 %
     - 1.03 / 0.92 %
   * - Cells
     - 69,541
     - 69,536
   * - Routing and DRC violations
     - 0 and 0
     - 0 and 0

The farthest port register is ``u_passthru.stage1_side[60]`` at every
corner, and the pass-through side registers also hold the thinnest hold
slack: their clock comes late against the mean arrival that the port
budgets are written to, so the input paths into them have the least room.
A probe on sign-off's SS timing script of that database (OpenSTA's
``report_checks -format full_clock_expanded`` on the sign-off libraries,
database and SPEF; not a check) shows where their clock loses time. Both
registers below hang on leaf buffers with 24 registers, and the paths
share the root, the trunk and the top buffer (106.1 ps):

.. list-table:: Clock arrival at SS on sign-off's extraction, cumulative, at the output of each level
   :header-rows: 1

   * - Level
     - ``stage1_side[60]`` at (195.5, 173.6) um
     - ``stage1_side[28]`` at (161.7, 163.3) um
   * - Repeater below the top
     - 144.5 ps
     - 139.8 ps
   * - Level 3 (6 and 4 loads)
     - 182.6 ps
     - 167.3 ps
   * - Repeater below level 3
     - 223.5 ps
     - 198.5 ps
   * - Level 2
     - 259.2 ps
     - 228.8 ps
   * - Level 1 (7 and 4 loads)
     - 302.6 ps
     - 264.7 ps
   * - Leaf buffer (BUFx4, 24 registers)
     - 356.0 ps
     - 314.9 ps

The 41 ps between them build up over every level from level 3 down, each
stage of the first branch 4 to 10 ps slower, from longer wires and
fuller nets; the leaf buffer adds only 3 ps of it. The tree builds its
levels by cluster and places no delay to balance branches, so the branch
to the far corner stays late. This is the cause of the spread over the
35 ps aim and of the thin hold of the pass-through side inputs; it is not
changed in this round.

The FF hold slack of +0.8 ps is thin. The round repairs hold to a 2 ps
margin on placement estimates of the changed nets, and reported +2.9 ps at
FF after its repair; the routed wires took the worst endpoint to +0.8 ps on
sign-off's extraction and to -2.8 ps on the flow's own.

Release run of d749442
----------------------

``make signoff`` ran from a clean clone of d749442 on 8 threads from
01:59:08 UTC, with an empty build folder. Beside it ran the scratch ECO
route and sign-off above, then the scratch database's own checks and
hand-off views, up to 12 threads in all.

.. list-table:: Stage times of the release run of d749442 (elapsed, peak memory)
   :header-rows: 1

   * - Stage
     - Time
     - Peak
     - Record 17's run
   * - Global placement
     - 452 s
     - 1.7 GB
     - 336 s
   * - Clock tree
     - 557 s
     - 1.7 GB
     - 474 s
   * - Global route with repairs
     - 3,852 s
     - 2.9 GB
     - 2,764 s
   * - Recover
     - 98 s
     - 2.1 GB
     - 96 s
   * - Detailed route
     - 3,209 s
     - 32.7 GB
     - 2,908 s
   * - Finish
     - 216 s
     - 3.2 GB
     - 201 s
   * - ECO repair
     - 109 s
     - 2.7 GB
     - 113 s
   * - ECO route
     - 4,634 s, stopped
     - 33.3 GB
     - 2,616 s, failed

The longer times are those of the load beside the run. The results were
not changed by it: the global route and recover reports equal record 17's
line for line, the detailed route went through the same counts
(26228, 5107, 4015, 346, 27, 3, 3, 0), and the finish stage's DEF equals
record 17's byte for byte.

The ECO repair, on the flow's own extraction, made the same changes and
reported the same figures as record 17's rerun on sign-off's::

    eco: wires of net1123 removed, the resizer estimates from placement
    cells added   5 (1 at hold endpoints left by the repair, 0 at ports), resized 0, removed 0
    nets routed   19
    before repair hold ff  WNS     -8.1 ps  TNS      -10.0 ps
    after repair  hold ff  WNS      2.9 ps  TNS        0.0 ps

Its route stopped on DRT-1231 at the same flop pin, routed again with
``net7687`` and stalled at 11 violations (42, then 11 for 43 passes), as in
record 17. The new second routing then took the wires off the three signal
nets in them::

    eco: 11 routing violations on 3 nets, route again 1 of 3
    eco: wires of core_clk_root_leaf_44 removed after routing violations
    eco: wires of net1123 removed after routing violations
    eco: wires of net3786 removed after routing violations
    [INFO GRT-0014] Routed nets: 3

and its detailed route ended with the same 11 violations at the same
coordinates (13, then 11 for 44 passes; the two reports are equal byte for
byte). The global router had given the three nets the same guides, so the
detailed router found the same routes. The run was stopped at 05:41 UTC,
3 h 42 min after its start, in the pin access of the second such routing,
since it could only repeat; no sign-off judged any of its databases. The
scratch route above, on 7 threads, had routed the same 20 nets clean, so
the stall depends on the thread count's partition of the block and is not
a fault of the two nets' space.

The cause lies one step earlier. ``net1123``, which feeds
``u_passthru.stage1_data[492]``, was chosen as the worst hold endpoint
before any parasitics had been read, so it is an endpoint of no
consequence: the repair left it as it was, and only the round's own
removal of its wires put it among the nets to route. Chosen on the
extracted parasitics, it is ``net6408`` into
``u_passthru.stage1_side[53]`` (-12.9 ps on the flow's extraction), the
endpoint that sign-off found short in record 17. 23d59b5 chooses it so, and
takes the second routing out again.

ECO round of 23d59b5 on the release run's build
-----------------------------------------------

With no time left in the session for another release run, ``make
signoff`` of 23d59b5 ran in a scratch clone on a copy of the release run's
build folder (06:00 to 06:38 UTC, 8 threads). The stamps, which hash every
input, matched through the finish stage, so only the ECO round ran. It is
not a run from a clean checkout. The round chose its net on the extracted
parasitics as intended::

    eco: worst hold endpoint u_passthru.stage1_side[53]$_DFF_P_/D, -12.9 ps
    eco: wires of net6408 removed, the resizer estimates from placement
    cells added   5 (1 at hold endpoints left by the repair, 0 at ports), resized 0, removed 0
    nets routed   19
    after repair  hold ff  WNS      2.9 ps  TNS        0.0 ps

Its route stopped on DRT-1231 at the same flop pin, routed again with
``net7687``, and stalled once more at 11 violations (38, then 11 for 43
passes; 3,041 s at 33.0 GB)::

    Error: eco_route.tcl, 78 11 routing violations remain, see build/flow/reports/eco_drc.rpt

Ten are again M6 shorts, now between ``net6408`` and the kept ``net3577``
at y = 172.4 um, at the same ten x positions as before (119.7 to 155.6 um,
one every 3.9 to 4.0 um), and the eleventh is the same spacing between
VDD and ``core_clk_root_leaf_44`` on M3. ``net3577`` is
``addr_in[6]`` of the three half-open ways, as ``net3786`` is their
``wd_in[63]``, and both have an M6 segment from x = 118.9 to 156.6 um over
the ways. The rerouted net in each case is a long one that crosses the
same stretch. So the stall is not a property of one net: a new route
across the ways shorts against a kept M6 wire of the ways' shared inputs,
the short is marked at fixed points about 4 um apart along it, and the
router's passes do not move either wire. The make target then started
sign-off on the finish stage's database, equal to record 17's, whose
verdict is known (SIGNOFF FAIL, slack); it was stopped at 06:38 UTC.

A probe ran the round's global route once more on a copy of that
repair's database (8 threads, ``net7687`` without wires as after the
retry) and wrote its guides (``write_guides``); it was stopped in the
detailed route. The guide of ``net6408`` is one GCell row on M6, from
x = 110.6 to 194.9 um at y = 172.14 to 172.71 um, with M1 to M5 only at
its two pins, while the finish stage's route of the same net ran on M4 at
y = 178.0 um. Both of its pins lie in that row, as both pins of
``net1123`` lie in the row of ``net3786``'s M6 segment. So the round's
global route sends the long net straight along the row that already holds
a kept M6 wire over the ways, and the detailed router, held to the guide,
keeps its short there. The marked points, 3.9 to 4.0 um apart, are seven
GCells (0.57 um) apart, the size of the detailed router's work regions.
This is read from the guides and the reports; no fix was tried.

What was not run
----------------

- No ``make signoff`` from a clean checkout passed; the one of d749442 was
  stopped in its ECO route, and 23d59b5 was run only from the release run's
  build, through its ECO route.
- No ``signoff run --release``, since no release run signed off.
- No fix of the ECO route's stall over the half-open ways. What is known:
  it comes at the release thread count and not on 7 threads; the marked
  points are fixed; both the new and the kept net routed again give the
  same routes; the round's global route gives the new net a one-row M6
  guide along the kept wire.
- The clock branch to the north-east corner is not balanced.

Later correction
----------------

Run record *The ECO route in a new session after DRT-1231, and the release
run of 5ce5dc9* corrects this record: the scratch ECO route above ran on 8
threads, not 7 (its log opens with ``Using 8 thread(s).``), and what sets
the clean route apart from the stalled ones is that it ran as one session
from the round's database, where each stalled route called the detailed
router a second time in the session that DRT-1231 had stopped.
