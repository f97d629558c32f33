Sign-off of the fanout trial, and the clock gates' size rule
=============================================================

Record 16 ended with a fanout limit of 48 before routing (39fb161), tried
through detailed route and finish in a clean build, but never signed off.
This round ran the trial's ECO round and sign-off, found one miss that the
limit did not touch, fixed its cause in the tree stage and started the
release run on the fix.

ECO round and sign-off of the fanout trial
------------------------------------------

The trial's build was made at 274bca9 with the flow files of 39fb161 in the
working tree (``flow/backend.tcl``, ``flow/config.tcl`` and
``flow/load.tcl`` byte for byte equal to those of 0beff0b). Its checkout was
then moved to 0beff0b, whose ECO round lifts the fanout limit, and ``make
final`` ran the ECO round on the finish stage's database (19:56 to 20:28
UTC, 8 threads). The stages before it were not run again: their stamps,
which hash every input, matched.

The round's repair read the flow's extraction of the routed database::

    before repair setup ss WNS     12.8 ps  TNS        0.0 ps
    before repair hold ff  WNS     -3.8 ps  TNS       -3.8 ps
    after repair  setup ss WNS     12.8 ps  TNS        0.0 ps
    after repair  hold ff  WNS      0.4 ps  TNS        0.0 ps

It found 3 slew violations, no setup violation and 4 hold endpoints, and
inserted 3 hold buffers (10 nets to route). Its detailed route ended with 0
violations, and took 1,790 s and 32.9 GB for those 10 nets, since it runs
its passes over the whole block.

``make signoff-command`` then judged the trial's final database (20:29 to
20:46 UTC)::

    SIGNOFF FAIL trento_cse (not signed off): 25 passed; failed: slack, clocks, electrical, record

Slack and electrical failed only on their pending rows::

    fail pending/*: nothing fails under the pending row trento_cse:slack: remove the row
    fail pending/*: nothing fails under the pending row trento_cse:electrical: remove the row

``record`` failed on record 11's figures (cell area, power, setup slack,
endpoints, wire length, and the die aspect ratio missing). The one real
miss was the clock-pin slew at TT::

    fail slew/func/TT: 61.621 ps (at most 60), u_result.context_held[465]$_DFF_P_/CLK; 11 of 12650 pins over

.. list-table:: Sign-off of the fanout trial's final database, against the renamed database of record 16
   :header-rows: 1

   * - Figure
     - Trial
     - Record 16, renamed
   * - Setup, func, SS / TT / FF
     - +12.8 / +127.6 / +178.8 ps
     - -9.2 / +119.7 / +167.6 ps
   * - Setup, shift, SS
     - +532.8 ps
     - +520.1 ps
   * - Hold, both modes, SS / TT / FF
     - +9.5 / +8.2 / +3.7 ps
     - +8.9 / +6.0 / +2.1 ps
   * - Slew and capacitance over Liberty's limits
     - none (worst slew 314.6 ps at SS against 320)
     - 39 pins at FF, 4 at TT
   * - core_clk mean arrival, SS / TT / FF
     - 296.3 / 223.5 / 182.7 ps
     - 308.7 / 235.0 / 193.1 ps
   * - Port-register spread, SS / TT / FF (bar 45.45 ps)
     - 39.0 / 31.8 / 27.7 ps
     - 31.2 / 23.7 / 19.3 ps
   * - Worst clock-pin slew at TT (bar 60 ps)
     - 61.6 ps, 11 pins over
     - 57.5 ps
   * - Power at the workload
     - 48.23 mW
     - 48.24 mW
   * - IR drop, VDD / VSS
     - 1.05 / 0.92 %
     - 1.13 / 1.01 %
   * - Cells
     - 69,525
     - 68,420
   * - Routing and DRC
     - 0 violations, LVS clean
     - 0 violations, LVS clean

The fanout limit closed both of record 16's misses: the worst setup path
now runs from ``g_engine[2].u_siphash.done`` to ``resolved_data[70]`` with
+12.8 ps, and no pin is over the slew limit.

``make own-checks`` on the same database: scan shift, four-state, cells and
IR passed (IR at 1.25 times the workload: 1.34 % VDD and 1.16 % VSS at
60.28 mW, 27.50 mW of it the SRAM estimate). The clock-tree check failed on
the same pin and figure as sign-off (61.6 ps at TT), so the two agree to the
0.1 ps that they print.

The clock gates' size rule
--------------------------

The 11 pins over the bar are the 11 registers of one clock gate clone,
``clock_gate_clone_427``, an ICGx2 at (175.9, 83.4) um whose registers span
33.2 um (half perimeter). A pass of OpenSTA over sign-off's TT extraction of
the trial's final database (``scripts/clock_leaf_slew.tcl``, which reads
the libraries, database and SPEF that sign-off's TT timing script names)
read the worst clock-pin slew on the net of every clock gate and leaf buffer
(830 drivers), grouped here by cell and register count:

.. list-table:: Worst clock-pin slew at TT by leaf driver and register count, fanout trial
   :header-rows: 1

   * - Driver
     - Registers
     - Nets
     - Worst slew
   * - ICGx2
     - 1 to 6
     - 39
     - 35.1 ps
   * - ICGx2
     - 9
     - 2
     - 25.7 ps
   * - ICGx2
     - 10
     - 6
     - 53.8 ps
   * - ICGx2
     - 11
     - 8
     - 61.6 ps
   * - ICGx4
     - 12 to 24
     - 478
     - 51.4 ps
   * - BUFx2
     - 1 to 11
     - 35
     - 45.8 ps
   * - BUFx4
     - 12 to 24
     - 67
     - 45.1 ps

The tree stage gave the weaker gate to every cluster under 12 registers, a
rule set from placement estimates. On routed wires an ICGx2 with 10 or 11
registers over 30 to 38 um is at the bar: four of the 14 such nets are over
55 ps. The tree stage now gives an ICGx2 only under 10 registers (1ed7d1b),
so the 14 nets get an ICGx4, whose worst net in the trial carried 24
registers at 51.4 ps. The leaf buffers keep their rule, since their worst
net is 14 ps under the bar. The rule changes the tree, so the release run
has to build everything from the tree stage on again.

Record of the trial's figures
-----------------------------

``runs/signoff.csv`` was recorded from the trial: ``signoff run
signoff/trento_cse.toml --record`` on its final database, with the slack and
electrical rows removed from ``signoff/pending``, in its own output folder
(21:01 to 21:17 UTC)::

    N/A   record       25 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL trento_cse (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The release run below is judged against that record: its main figures must
lie within 2 % of the trial's (a slack within 18.2 ps), which the gate
size rule should leave them, since it changes 14 of 533 clock gates.

Release run of 0beff0b, stopped
-------------------------------

A release run of 0beff0b started at 19:55:04 UTC in a clean clone, before
the trial's sign-off had found the slew miss. Its stamps through the scan
stitch equal the trial's, so its stages computed the same databases, and
its global route took 2,641 s. It was stopped at 21:00 in detailed route,
since it could only repeat the trial and its miss.

Release run of 1ed7d1b
----------------------

``make signoff`` from a clean clone of 1ed7d1b, with an empty build folder,
from 21:20:48 UTC, on 8 threads. Beside it ran CI in a clean clone (21:20
to 21:32) and, from 00:18, the ECO round below.

.. list-table:: Stage times and peak memory
   :header-rows: 1

   * - Stage
     - Wall time
     - Peak memory
     - Record 16
   * - Synthesis, with the SRAM views
     - 63 s
     - 0.4 GB
     - 63 s
   * - Floorplan, grid
     - 12 s, 64 s
     - 0.5 GB, 1.5 GB
     - 13 s, 80 s
   * - Global placement
     - 336 s
     - 1.7 GB
     - 418 s
   * - Placement, scan stitch
     - 66 s, 6 s
     - 1.3 GB, 0.3 GB
     - 72 s, 6 s
   * - Clock tree
     - 474 s
     - 1.7 GB
     - 206 s
   * - Global route with repairs
     - 2,764 s
     - 2.9 GB
     - 3,629 s
   * - Recover
     - 96 s
     - 2.1 GB
     - 83 s
   * - Detailed route
     - 2,908 s
     - 32.7 GB
     - 2,741 s
   * - Finish
     - 201 s
     - 3.2 GB
     - 179 s
   * - ECO round, repair and route
     - 113 s, 2,616 s (failed)
     - 2.7 GB, 33.3 GB
     - 103 s, 1,796 s
   * - Sign-off of the finish stage's database
     - 1,322 s
     -
     -

The tree stage gave the 14 clusters of 10 or 11 gated registers an ICGx4
(``ICGx4`` 492, ``ICGx2`` 41, against 478 and 55 in the trial). Global
route read -24.0 ps of setup before repair and inserted 654 hold buffers,
and the recover stage ended at +20.2 ps of setup and +15.0 ps of hold at
FF, the trial's figures within 0.2 ps. The detailed route ended clean by
itself in eight passes::

    26228  5107  4015  346  27  3  3  0

On the flow's extraction of the routed database setup read +8.3 ps at SS
and hold -8.1 ps at FF. The ECO round found no slew or capacitance miss,
yet its electrical repair, which works to a 10 % margin, found 4 nets
within it and buffered one net of 43 loads::

    eco: 0 slew and capacitance violations
    [INFO RSZ-0034] Found 4 slew violations.
    [INFO RSZ-0038] Inserted 1 buffers in 4 nets.
    cells added   6 (1 at hold endpoints left by the repair, 0 at ports), resized 0, removed 0
    cells swapped 0 in threshold, moved 0, reconnected 43
    nets routed   89

With the hold buffers that made 89 nets to route again among the kept
wires, most of them in the dense region of engine 0's message registers
around (127 to 140, 38 to 58) um. The round's detailed route first stopped
on a pin without access point, then ran again and stalled::

    [ERROR DRT-1231] Pin u_parser.g_stage\[2\].held\[724\]$_DFF_P_/SE does not have access point
    eco: wires of net7687 removed after DRT-1231 on u_parser.g_stage\[2\].held\[724\]$_DFF_P_/SE
    Number of violations: 623 274 261 259 259 ... 259 (64 passes)
    Error: eco_route.tcl, 59 259 routing violations remain, see build/flow/reports/eco_drc.rpt

The most frequent nets in the 259 violations are ``net6013``, the 43-load
net (25), one the round created (18) and ten of
``g_engine[0].u_siphash.load_message``. The ECO stage failed, and sign-off
judged the finish stage's database, as the target is written to do::

    PASS  electrical   13 of 13 items passed, 156 s
    FAIL  slack        30 of 36 items passed, 164 s
            fail hold/func/SS: -0.005376 ns (at least 0), pt_in_side[53] to u_passthru.stage1_side[53]$_DFF_P_/D; 1 of 26818 endpoints miss, by 0.005376 ns in all
    PASS  clocks       16 of 16 items passed, 1319 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF FAIL trento_cse (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults

So the finish database misses on one hold endpoint alone, an input port of
the pass-through by 5.4 ps at SS, 3.2 ps at TT and 4.4 ps at FF, in both
modes, and passes every electrical item without the buffer that broke the
round. Its figures lie within 2 % of the trial's record, and the clock-pin
slew is down to 51.0 ps at TT.

.. list-table:: Sign-off of the finish database, release run of 1ed7d1b, against the trial
   :header-rows: 1

   * - Figure
     - Release run, finish database
     - Trial, ECO database
   * - Setup, func, SS / TT / FF
     - +8.3 / +138.5 / +190.5 ps
     - +12.8 / +127.6 / +178.8 ps
   * - Setup, shift, SS
     - +532.8 ps
     - +532.8 ps
   * - Hold, both modes, SS / TT / FF
     - -5.4 / -3.2 / -4.4 ps (one endpoint)
     - +9.5 / +8.2 / +3.7 ps
   * - core_clk mean arrival, SS / TT / FF
     - 295.3 / 222.8 / 182.1 ps
     - 296.3 / 223.5 / 182.7 ps
   * - Port-register spread, SS / TT / FF (bar 45.45 ps)
     - 38.2 / 31.2 / 27.2 ps
     - 39.0 / 31.8 / 27.7 ps
   * - Worst clock-pin slew at TT (bar 60 ps)
     - 51.0 ps
     - 61.6 ps
   * - Power at the workload
     - 48.21 mW
     - 48.23 mW
   * - IR drop, VDD / VSS
     - 1.03 / 0.92 %
     - 1.05 / 0.92 %
   * - Cells
     - 69,536
     - 69,525

The ECO round now runs its electrical repair only when the extraction
shows a miss (ad0501a), since on a routed block a repair within the margin
rebuilds whole nets, and on this database sign-off found no electrical miss
without it.

ECO round of ad0501a on the release run's finish database
---------------------------------------------------------

The round ran again at ad0501a in a scratch clone, on a copy of the release
run's build folder with sign-off's parasitics of the finish database (00:18
to 01:02 UTC, 8 threads, beside the release run's own checks and
hand-off). It read sign-off's extraction this time, found no electrical
miss, skipped the electrical repair and left 19 nets to route::

    eco: ss parasitics from build/signoff/trento_cse/parasitics/SS.spef
    eco: 0 slew and capacitance violations
    [INFO RSZ-0046] Found 5 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4 hold buffers.
    cells added   5 (1 at hold endpoints left by the repair, 0 at ports), resized 0, removed 0
    nets routed   19
    after repair  hold ff  WNS      2.9 ps  TNS        0.0 ps

Its detailed route stopped on the same pin as the release run's, then ran
again and stalled at 11 violations (42, then 11 in every later pass), and
the stage failed after 2,549 s at 33.1 GB::

    [ERROR DRT-1231] Pin u_parser.g_stage\[2\].held\[724\]$_DFF_P_/SE does not have access point
    Error: eco_route.tcl, 59 11 routing violations remain, see build/flow/reports/eco_drc.rpt

Ten of the 11 are shorts between ``net1123`` and ``net3786`` on M6 at
y = 149.5 um, one every 4 um from x = 119.7 to 155.6 um, and the last is a
spacing between VDD and a clock leaf net on M3. The same ten shorts are
among the release run's 259. ``net1123`` is the net whose wires the round
removes on purpose, the net of the worst hold endpoint, so that the resizer
stays on placement estimates; it is a two-pin net of 59 um, routed again
beside the kept M6 wire of ``net3786``. The trial's round removed the wires
of another net and routed clean. The pin without access point is on a flop
that neither round changed, which points at the round's pin access on the
kept wires rather than at its new cells.

So the change of ad0501a took the round's stalled violations from 259 to
11, and two causes remain, neither fixed in this round: the net that loses
its wires before the repair, and the pin access on a routed block. No
sign-off has judged an ECO database of this release run.

What was not run
----------------

- No ``make signoff`` of ad0501a or later from a clean checkout.
- No ``signoff run --release``, since no database signed off.
- ``make handoff-faults`` on the release run's build; the planted-fault
  figures in the integration notes stay those of record 11's database.
