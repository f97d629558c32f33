Release 1.2 again: the ECO round times input budgets as sign-off does, and sizes slow clock leaves
===================================================================================================

Record 22's layout of release 1.2 failed sign-off at two items: hold at
FF (-3.1 ps at 13 pass-through data inputs), which the flow's ECO round did
not see, and clock-pin slew at TT (60.8 ps on 6 pins, against 60). This
record finds both causes, mends the ECO round and lays the block out again
from record 22's routed database (the detailed route stage's output, whose
inputs are unchanged).

Why the ECO round saw no hold miss
----------------------------------

The SDC counts every port budget from the mean clock arrival at the
registers: ``at_mean_arrival`` returns ``-clock core_clk -reference_pin P``
for the register P nearest the mean at every corner that the session has
loaded. Sign-off times one corner a session, so at FF it takes the register
nearest FF's mean. The flow's sessions load SS and FF together, and take
the register whose larger distance from the two means is least. The two
can differ, and the reference register's early arrival is where every input
path's hold timing starts.

Two OpenROAD sessions on record 22's final database with sign-off's
parasitics showed it (a probe script, not kept):

.. list-table:: Reference register of ``core_clk`` and the hold of ``pt_in_data[496]`` at FF
   :header-rows: 1

   * - Session
     - Reference register
     - Its early clock arrival at FF
     - Hold slack at FF
   * - Sign-off, FF alone
     - ``u_handoff.queue_second_data[74]``
     - 175.5 ps
     - -3.1 ps
   * - Flow, SS and FF
     - ``key_current[0]``
     - 180.3 ps
     - +1.7 ps

The data path and the capture clock (219.6 ps at
``u_passthru.stage1_data[496]``) were the same in both; the 4.8 ps between
the reference arrivals is the whole disagreement. It holds for every path
that starts at an input port, and only for those.

The ECO round now finds, for each clock and each loaded corner, the
register that sign-off would take (the same rule, with that corner alone)
and charges the difference of the two early arrivals to every hold path
from an input port. Endpoints that miss on that reckoning get a delay cell
of their own, as the round's hold mend already did for endpoints that
repair_timing leaves. Output ports are not reckoned this way, since the
round buffers no output port for hold; their hold passed at sign-off.

Why six clock pins were slow
----------------------------

The six pins over 60 ps at TT hang on two leaves that each drive 24
registers: ``clock_gate_clone_17`` (ICGx4, ``engine_message[146]`` to
``[149]``) and ``core_clk_root_leaf_buffer_34`` (BUFx4,
``pt_out_data[431]`` and ``[443]``). The tree stage sizes a leaf by its
register count, and the global-route stage splits a clock net only when a
load sees more than 80 ps at SS; these were 79.9 and 80.8 ps at SS, just
under it. On sign-off's extraction, the TT slew of the clock pins over
60 ps at SS was at most 0.777 of their SS slew.

Trying sizes in place on the TT extraction (a probe script, not kept):

.. list-table:: Worst load slew at TT and latest arrival, by leaf cell
   :header-rows: 1

   * - Leaf
     - Cell
     - Worst slew
     - Latest clock arrival
   * - ``clock_gate_clone_17``
     - ICGx4 (as built)
     - 60.8 ps
     - 255.0 ps
   * -
     - ICGx5
     - 55.0 ps
     - 253.7 ps
   * -
     - ICGx6p67DC
     - 46.4 ps
     - 244.9 ps
   * - ``core_clk_root_leaf_buffer_34``
     - BUFx4 (as built)
     - 60.6 ps
     - 285.4 ps
   * -
     - BUFx6f
     - 47.1 ps
     - 271.5 ps

One size up mends the slew and moves the clock little. The ECO round now
sizes every clock leaf whose loads see more than 73 ps at SS one LVT size
up (ICGx2 to ICGx5, BUFx2 to BUFx6f) until they do not, which keeps them
under 57 ps at TT by that ratio. The tree stage fixes clock cells in place,
so the round frees a resized leaf for legalization and fixes it again.

A trial on record 22's database
-------------------------------

The first session of the mended round ran on a copy of record 22's final
database with sign-off's SS and FF parasitics. It sized 7 leaves (worst
load slew at SS 84.0 to 71.1 ps), found sign-off's reference registers
(``core_clk``: +5.2 ps at SS and +4.7 ps at FF against the flow's), and
listed the same 13 pass-through inputs that sign-off had failed. Its
legalization then stopped (DPL-0033): the tree stage had fixed the clock
cells (FIRM), so the wider leaves overlapped their neighbours. Freeing the
resized leaves for the legalization mended it; the session then added 13
delay cells and ended at +3.4 ps of hold at FF on the flow's reckoning.

First run (fea5ae5)
-------------------

The clone of record 22 (its build under ``/var/cache``) moved to
fea5ae5, which changes only ``flow/eco.tcl``. Sign-off's folder of record 22
was moved aside, and the finish stage's database was deleted, so that
``make signoff`` ran the finish stage again from the same routed database
and then the round on the flow's own extraction, as a clean build does.

.. list-table:: First run, 8 threads (from the stage logs)
   :header-rows: 1

   * - Stage
     - Elapsed
     - Peak memory
     - Result
   * - Finish
     - 318 s
     - 3.2 GB
     - setup -11.7 ps at SS, hold -1.7 ps at FF (flow's extraction), as in record 22
   * - ECO round: repair
     - 309 s
     - 2.9 GB
     - 6 leaves sized, 21 inputs missing with sign-off's offsets; 27 cells added (14 by the mend), 7 resized, 3 swapped in threshold, 164 nets to route
   * - ECO round: route
     - 4,099 s
     - 37.4 GB
     - 0 violations, no DRT-1231; setup +9.5 ps at SS, hold +3.4 ps at FF

Before sign-off, a session on the routed database and the flow's new
extraction counted the endpoints that miss with sign-off's offsets (the
round's own reckoning, now fully extracted): one,
``u_passthru.stage1_side[44]``, short by 0.1 ps. Sign-off then read
(about 03:46 to 04:27 UTC)::

    fail hold/func/FF: -8.6e-05 ns (at least 0), pt_in_side[44] to u_passthru.stage1_side[44]$_DFF_P_/D; 1 of 26851 endpoints miss, by 8.6e-05 ns in all

and every other item passed, clock-pin slew at TT among them (58.6 ps at
most, at ``engine_message[675]``); the only other failure was the pending
row of the slew, which no longer matched a miss. Worst slack: setup +9.5 /
+139.9 / +186.8 ps and hold +5.1 / +4.5 / -0.1 ps at SS / TT / FF. The
offsets thus account for the whole of record 22's disagreement, to 0.1 ps.
What the round left was its estimate: the routed wires of the changed nets
took more than its 2 ps margin at that input, and 11 more pass-through
inputs ended within 2 ps at FF.

b59a164 therefore judges a path from an input port against a floor of
5 ps, with sign-off's offsets, rather than 0, and reports the endpoints
that still miss after the repair. These paths carry hundreds of ps of setup
slack.

The release layout (b59a164)
----------------------------

The clone moved to b59a164, whose stage inputs differ from fea5ae5's only
in ``flow/eco.tcl``. The first run's sign-off folder was moved aside, and
the finish stage's database was deleted again, so that ``make final`` ran
the finish stage from the same routed database and then the round, once,
on the flow's own extraction, as a clean build of b59a164 does from the
detailed route stage's output. A CI run of b59a164 ran beside it until
05:14 UTC.

.. list-table:: Release layout, 8 threads (from the stage logs)
   :header-rows: 1

   * - Stage
     - Elapsed
     - Peak memory
     - Result
   * - Finish
     - 444 s
     - 3.2 GB
     - as in the first run
   * - ECO round: repair
     - 427 s
     - 2.9 GB
     - the same 6 leaves sized; 49 endpoints under the floor with sign-off's offsets; 55 cells added (42 by the mend), 7 resized, 3 swapped in threshold, 289 nets to route; 0 endpoints left under the floor
   * - ECO round: route
     - 5,014 s
     - 41.1 GB
     - 129, 83, 5, 2, 2, 0 violations after the passes from the second on, no DRT-1231; setup +10.1 ps at SS, hold +3.8 ps at FF, +15.5 ps at SS (flow's extraction)

The 7 resized cells are the 6 clock leaves (``clock_gate_clone_11``,
``17``, ``34``, ``39`` and ``101`` to ICGx5, ``core_clk_root_leaf_buffer_34``
to BUFx5) and one other cell, as in record 22's round. The round's log::

    eco: core_clk at ff: reference key_current[0]$_SDFF_PN0_/CLK here, u_result.context_held[408]$_DFF_P_/CLK at sign-off, input hold offset +5.0 ps
    eco: 49 hold endpoints miss with sign-off's input offsets (inputs under 5 ps)
    eco: hold round 1, 42 endpoints
    eco: 0 hold endpoints still miss with sign-off's input offsets after the repair

Sign-off of the release layout
------------------------------

``make signoff`` was given ``--release --record`` for the command, which
refused the pair (``SIGNOFF ERROR: CI and releases compare figures with the
record; write it in a run of your own``), so the own checks ran on without
a report. Two runs then went side by side on the final database from 06:18
UTC: ``signoff run signoff/trento_cse.toml --record`` into sign-off's usual
folder and ``signoff run signoff/trento_cse.toml --release --out
build/signoff/release_1.2``. Both failed at hold at FF alone, on one
endpoint::

    FAIL  slack        34 of 36 items passed, 801 s
            fail hold/func/FF: -0.000286 ns (at least 0), pt_in_data[485] to u_passthru.stage1_data[485]$_DFF_P_/D; 1 of 26851 endpoints miss, by 0.000286 ns in all
            fail hold/shift/FF: -0.000286 ns (at least 0), pt_in_data[485] to u_passthru.stage1_data[485]$_DFF_P_/D; 1 of 26843 endpoints miss, by 0.000286 ns in all

.. list-table:: Worst slack on sign-off's extraction of the release layout (ps)
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF
     - Hold SS / TT / FF
   * - func
     - +10.1 / +130.5 / +181.3
     - +10.8 / +5.0 / -0.3
   * - shift
     - +526.4 / +619.9 / +675.8
     - +10.8 / +5.0 / -0.3

Clock-pin slew at TT was 58.6 ps at most (``engine_message[675]``). No
other endpoint holds less than 2 ps at FF: the 42 delay cells of the round
lifted the pass-through inputs that record 22 and the first run had within
2 ps. The worst hold at SS and TT is also ``stage1_data[485]``.

The path of ``stage1_data[485]``, timed at FF alone on the first run's
database with its sign-off parasitics and on the release layout with its
own (a probe script, not kept), differs in one net alone:

.. list-table:: ``pt_in_data[485]`` to ``u_passthru.stage1_data[485]`` at FF
   :header-rows: 1

   * - Layout
     - Reference register, early clock
     - Net ``net7170`` (``place7177`` to the register): load, wire delay
     - Hold slack
   * - First run
     - ``u_regs.counter[396]``, 175.5 ps
     - 22.3 fF, 24.0 ps (slew 85.8 ps at D)
     - +10.2 ps
   * - Release layout
     - ``u_regs.counter[276]``, 175.5 ps
     - 15.6 fF, 13.3 ps (slew 51.5 ps at D)
     - -0.3 ps

The round did not change ``net7170``, and its route in the release
layout's DEF is the same as in record 22's final DEF. Its load fell by a
third between the layouts; why was not traced. The round judged the input
before its route, on the finish stage's extraction, and left it alone with
at least the 5 ps floor. A second round on sign-off's parasitics, which
``make final`` runs when they are newer than the database, would see it,
but it was not run in this session.

The ``--record`` run ended ``SIGNOFF FAIL trento_cse (not signed off): 27
passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels,
faults, record`` (06:18 to 07:28 UTC beside the other run and the own
checks), and the ``--release`` run ``SIGNOFF FAIL trento_cse (not signed
off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt,
levels, faults``, its record check passing 27 of 27 items against release
1.1's figures. The ``--record`` run rewrote ``runs/signoff.csv`` in the
clone; that file was set back and is not committed, so the record still
holds release 1.1's figures, which a signed-off release will replace.

Own checks
----------

On the release layout's final database and netlist:

- ``make scan-shift``: PASS, 8 of 8 chains, 0 mismatches.
- ``make four-state-final``: PASS on the RTL and the netlist, every
  ``scan_out`` bit known and 0 outside shift, and every planted fault
  caught, the open gate among them (``scan_out[2]`` at 1 in 8,025 of 9,620
  samples).
- ``make check-cells``: PASS, 923 SLVT of 69,606 cells (1.33 %), outline
  1.2987 to 1.
- ``make check-clock-tree``: PASS. ``core_clk`` insertion 264.6 to 336.0 ps
  at SS (mean 304.1), clock-pin slew at TT 58.6 ps at most, every port
  register within 5 % of the period of the mean; the port registers'
  spread (63.3 ps at SS, 49.8 at TT, 42.7 at FF) misses the check's 30 ps
  aim, which is no bar.
- ``make check-ir`` (run again once the ``--record`` run's report
  existed; within ``make signoff`` it had failed on the missing report):
  PASS, 1.31 % on VDD and 1.19 % on VSS at 1.25 times the workload.

The hand-off failed within ``make signoff`` for the same reason (no
sign-off parasitics yet), was started again at 07:30 UTC after
``check-ir``, and had not finished when this record was written.

A second round
--------------

``make final`` in a second clone, whose build holds a copy of the release
layout and sign-off's parasitics of it, ran the round again, as the
Makefile does when sign-off's parasitics are newer than the database. It
stopped in its first minutes on the clock leaves: on sign-off's extraction
three leaves already at ICGx5 read 73.5 to 76.8 ps at SS, over the round's
73 ps limit, while sign-off read every clock pin within 58.6 ps at TT.
09e8c1b counts such a leaf in the log instead, which changes nothing in the
first round (every leaf met the limit there). The round was started again
at 07:35 UTC on 09e8c1b; it had not finished when this record was written.

Not run
-------

- A second round through its route and a sign-off of it.
- The hand-off to its end (above), ``make handoff-faults`` and the
  integration figures
  (``make integration-figures``), which stay those of release 1.1.
- A full clean build from synthesis: the release layout starts from record
  22's routed database, whose stage inputs are unchanged.
