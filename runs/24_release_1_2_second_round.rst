Release 1.2 signed off: a second ECO round on sign-off's parasitics
=====================================================================

Record 23's release layout failed sign-off at one item: hold at FF, -0.3 ps
at ``pt_in_data[485]`` into ``u_passthru.stage1_data[485]``. The ECO round
had judged that input on the finish stage's extraction and left it alone;
after the round's route its net read a third lighter. This record runs the
round a second time, on sign-off's parasitics of that layout, as ``make
final`` does when they have changed, and signs the result off.

How a build reaches this layout
-------------------------------

The ECO stage's stamp covers sign-off's parasitics
(``build/signoff/trento_cse/parasitics/*.spef``), so ``make signoff`` run a
second time on a build whose first sign-off failed runs the round again on
sign-off's own extraction, and then signs off its result. This layout is
that second call: record 23's release layout (b59a164's round on record
22's routed database), then the round of 09e8c1b on record 23's sign-off
parasitics. 09e8c1b's round differs from b59a164's only in counting a clock
leaf that stays over the slew limit at its largest size, which did not
occur in the first round, so a clean build at this commit gives the same
first round.

Second round (09e8c1b)
----------------------

A clone at 09e8c1b with its build under ``/var/cache`` held copies of the
release layout's flow folder, views and sign-off parasitics (SS and FF).
``make final`` found the ECO stamp changed and ran the round, on 8 threads:

.. list-table:: Second round, 8 threads (from the stage logs)
   :header-rows: 1

   * - Stage
     - Elapsed
     - Peak memory
     - Result
   * - ECO round: repair
     - 370 s
     - 2.9 GB
     - 1 leaf sized, 3 leaves counted over the limit at their largest size; 1 endpoint under the floor with sign-off's offsets; 1 cell added, 1 resized, 11 nets to route; 0 endpoints left under the floor
   * - ECO round: route
     - 3,831 s
     - 34.0 GB
     - 53, 3, 3, 0 violations after the passes from the first on, no DRT-1231; setup +10.1 ps at SS, hold +4.5 ps at FF, +17.0 ps at SS (flow's extraction)

The round's log::

    eco: clock leaf clock_gate_clone_17 stays at 73.5 ps, the largest of its ladder
    eco: clock leaf clock_gate_clone_37 ICGx4_ASAP7_75t_L -> ICGx5_ASAP7_75t_L, worst load slew at SS 80.6 -> 69.7 ps
    eco: clock leaf clock_gate_clone_39 stays at 75.1 ps, the largest of its ladder
    eco: clock leaf clock_gate_clone_101 stays at 76.8 ps, the largest of its ladder
    eco: core_clk at ff: reference key_current[0]$_SDFF_PN0_/CLK here, u_regs.counter[269]$_SDFFE_PP0N_/CLK at sign-off, input hold offset +4.7 ps
    eco: 1 hold endpoints miss with sign-off's input offsets (inputs under 5 ps)
    eco: hold round 1, 1 endpoints
    eco: 0 hold endpoints still miss with sign-off's input offsets after the repair

The one endpoint was ``u_passthru.stage1_data[485]``, which got a delay
cell. ``clock_gate_clone_37`` read 80.6 ps at SS on sign-off's extraction
and had read under 73 ps on the flow's, in the first round. The three
leaves left over 73 ps at SS were already at ICGx5; sign-off reads their
pins within 60 ps at TT (below).

Sign-off
--------

``make signoff`` in the clone first stopped at the command: ``SIGNOFF
ERROR: ... holds files that signoff did not write; give another --out``,
because sign-off's folder held only the copied parasitics. They were moved
out of the build, and ``make signoff-command`` then ran (15:53 to 16:33
UTC, beside the own checks)::

    PASS  slack        36 of 36 items passed, 330 s
    SIGNOFF PASS trento_cse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table:: Worst slack on sign-off's extraction of the second round's layout (ps)
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF
     - Hold SS / TT / FF
   * - func
     - +10.1 / +130.5 / +181.6
     - +12.1 / +9.7 / +4.5
   * - shift
     - +526.3 / +619.9 / +675.5
     - +12.1 / +9.7 / +4.5

Setup at TT and FF is the worse of register and output-port setup, as in
record 23. The worst hold at FF is now inside the block
(``u_halfopen.head[21]`` into the write data of a hand-off queue SRAM,
+4.5 ps); the worst input is ``pt_in_side[18]`` at +4.8 ps, and
``pt_in_data[485]`` holds +13.4 ps. Clock-pin slew at TT was 57.9 ps at most
(``engine_message[149]``, a register of ``clock_gate_clone_17``), against
58.6 in record 23. The port registers lie within 32.0 ps of the mean
arrival at SS (limit 45.45). IR drop 1.02 % on VDD and 0.94 % on VSS at the
workload's 48.27 mW; 69,607 cells placed, 9,916.4 um2; 0 DRC markers of the
deck, 0 routing violations, LVS clean.

Own checks
----------

On the second round's final database and netlist, within the first ``make
signoff`` call:

- ``make scan-shift``: PASS, 8 of 8 chains, 0 mismatches.
- ``make four-state-final``: PASS on the RTL and the netlist, every planted
  fault caught.
- ``make check-cells``: PASS, 923 SLVT of 69,607 cells (1.33 %), outline
  1.2987 to 1.
- ``make check-clock-tree``: PASS; clock-pin slew at TT 57.9 ps at most;
  ``core_clk`` insertion 264.6 to 336.1 ps at SS (mean 304.1); the port
  registers within 32.0 ps of the mean arrival at SS, their spread (63.5 ps
  at SS, 49.9 at TT, 42.7 at FF) over the check's 30 ps aim, which is no
  bar. Within the first ``make signoff`` call it may have read sign-off's
  folder while the command was replacing it, so it was run again once
  ``make signoff-command`` had passed; both runs gave these figures.
- ``make check-ir`` failed there on the missing sign-off report and was run
  again once ``make signoff-command`` had passed: PASS, 1.31 % on VDD and
  1.19 % on VSS at 1.25 times the workload (1.04 % and 0.95 % at the
  workload).

Release and record runs
-----------------------

Once the command had passed, two runs went side by side on the same final
database (16:40 to 17:39 UTC, beside the hand-off), each with its own
``--out``, at 13b8dc8, whose ``signoff/pending`` is empty:

- ``signoff run signoff/trento_cse.toml --release --out
  build/signoff/release_1.2``: ``SIGNOFF PASS trento_cse: 29 passed; not
  applicable: frozen, antenna, rebuilt, levels, faults``, its record check
  passing 27 of 27 items against release 1.1's figures.
- ``signoff run signoff/trento_cse.toml --record --out
  build/signoff/record_1.2``: ``SIGNOFF PASS trento_cse: 28 passed; not
  applicable: frozen, antenna, rebuilt, levels, faults, record``. It
  rewrote the trento_cse rows of ``runs/signoff.csv``, which are committed
  with this record.

Both reported the same slack figures as the command's run above.

Hand-off
--------

``make handoff`` on the final database and sign-off's parasitics (16:40 to
about 17:40 UTC, 4 threads, beside the runs above): ``read-back: 17 of 17
passed``. The timing models match the flat block within 0.001 ps at every
port at SS, TT and FF, and the written SDCs give the block's own port
slacks within 0.01 ps. ``make handoff-faults`` then ran each read-back
on a planted bad copy of its view: ``handoff faults: 8 of 8 caught``.

The integration notes' generated figures (``doc/integration_figures.inc``)
were written again from this build with ``make integration-figures``.

Not run
-------

- A full clean build from synthesis at this commit: the layout starts from
  record 22's routed database, whose stage inputs are unchanged, and a clean
  build reaches it only by calling ``make signoff`` twice.
- Why ``net7170`` read a third lighter after record 23's round was not
  traced; the second round's delay cell made the question moot for this
  layout, not for the flow.
