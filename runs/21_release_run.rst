The release run of release 1.1 (6020a72)
========================================

This record covers ``make signoff`` from a clean clone of 6020a72 with an
empty build folder, on 8 threads, which built release 1.0's database, ran
release 1.1's ``scan_out`` ECO on it (record 20) and signed off both, and
the ``signoff run signoff/trento_cse_scan_out.toml --release`` that
followed on its results. Nothing else ran on the machine during the make
run until 01:21 UTC, when the ``--record`` run of trento_cse (see below)
started beside its own checks and hand-offs.

The run
-------

A clone of 6020a72 whose ``build`` links to an empty folder under
``/var/cache`` ran ``make signoff`` uninterrupted from 22:16 to 01:42 UTC
(3 h 26 min 35 s, exit status 0, peak 34.4 GB). The summary that the
target prints at its end::

    == signoff_1.0
    SIGNOFF PASS trento_cse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    == signoff_1.1
    SIGNOFF PASS trento_cse-scan_out: 30 passed; not applicable: antenna, rebuilt, levels, faults
    == own_checks_1.0
    own checks passed: scan-shift four-state-final check-cells check-clock-tree check-ir
    == own_checks_1.1
    release 1.1 own checks passed: eco-scan-shift eco-four-states eco-check-cells eco-check-clock-tree eco-check-ir
    == handoff_1.0
    read-back: 17 of 17 passed
    == handoff_1.1
    build/eco_scan_out/handoff/trento_cse.lef: every pin and obstruction as in release 1.0's build/handoff/trento_cse.lef
    release 1.0: passed
    release 1.1: passed

.. list-table:: Parts of the run (from the stage logs and the files' times)
   :header-rows: 1

   * - Part
     - Time (UTC)
     - Elapsed
     - Peak memory
   * - Views, synthesis, floorplan, grid, placement, scan stitch
     - 22:16 to 22:24
     - 8 min (global placement 291 s)
     - 1.7 GB (global placement)
   * - Clock tree
     - 22:24 to 22:30
     - 393 s
     - 1.7 GB
   * - Global route with its repairs, recovery
     - 22:30 to 23:06
     - 2,075 s and 79 s
     - 2.9 GB
   * - Detailed route
     - 23:06 to 23:47
     - 2,514 s
     - 32.5 GB
   * - Finish
     - 23:47 to 23:50
     - 159 s
     - 3.2 GB
   * - Release 1.0's ECO round: repair, first routing session (lost to DRT-1231), second session
     - 23:50 to 00:27
     - 104 s, 738 s, 1,328 s
     - 32.9 GB
   * - Release 1.1's ECO, alone: gates, route
     - 00:27 to 00:51
     - 29 s, 1,349 s
     - 34.4 GB
   * - Both sign-offs, side by side
     - 00:51 to 01:13
     - 22 min
     - not measured here (11.0 GB for the later --record run of release 1.0)
   * - Own checks of both releases, beside both hand-offs
     - 01:13 to 01:42
     - 30 min (own checks 01:13 to 01:23 and 01:23 to 01:37, hand-offs 01:13 to 01:29 and 01:29 to 01:42)
     -

Release 1.0 took 2 h 10 min to its final database, against 3 h 28 min
in record 19's release run, which had a scratch ECO round and a sign-off
beside it for its first 80 minutes: global route took 35 minutes (68
there) and detailed route 42 (58 there). Release 1.0's ECO round chose the
same endpoint and repair
(``u_passthru.stage1_side[53]``, -12.9 ps; ``net6408``; 5 cells), its
first routing session stopped on DRT-1231 at
``u_parser.g_stage[2].held[724]/SE`` again and handed ``net7687`` on, and
the second session routed clean in two passes (27, 0). Its final DEF and
netlist are byte-equal to those of record 19's release run.

Release 1.1's ECO made the change that record 20 designed and planned::

    cells added   8 (scan_out gates), resized 0, moved 0, removed 0
    fill removed  8 under the gates: FILLER_694_2124 ... FILLER_694_2256
    scan_en       net7611 from load_slew7619
    nets routed   17: cts_port_buffer_net_78 ... scan_out_gated_7
    [INFO DRT-0199]   Number of violations = 52.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 0.

No pin lost its access, so the route ran in one session. The ECO's DEF is
byte-equal to that of record 20's first ECO run.

Sign-off of both releases
-------------------------

Both sign-offs ran side by side on the run's own databases. The [frozen]
table of trento_cse-scan_out starts at this run's release 1.0 final
database, and every kept item showed 0 changes: ports, pins, pin order,
outline, placement, clock tree, M8 and M9. The goals planned in record 20
were met exactly: cells_added 8 (at most 8), cells_moved 0, cells_removed 0
and nets_rerouted 17 (at most 17); cells_resized was 0. Both passed
``record`` against ``runs/signoff.csv`` (27 of 27 items for
trento_cse-scan_out).

.. list-table:: Sign-off figures of the release run
   :header-rows: 1

   * - Figure
     - Release 1.0 (trento_cse)
     - Release 1.1 (trento_cse-scan_out)
   * - Verdict
     - PASS, 29 passed
     - PASS, 30 passed
   * - Setup, func, SS / TT / FF
     - +8.3 / +139.0 / +190.4 ps
     - +8.3 / +139.0 / +190.5 ps
   * - Setup, shift, SS / TT / FF
     - +531.9 / +629.8 / +682.2 ps
     - +532.1 / +629.8 / +682.3 ps
   * - Hold, both modes, SS / TT / FF
     - +8.3 / +6.3 / +2.0 ps
     - +10.4 / +6.3 / +2.1 ps
   * - Worst hold endpoint, SS and FF
     - ``pt_in_side[57]``, ``pt_in_side[55]`` into the pass-through side registers
     - ``pt_in_side[60]``, ``pt_in_side[55]`` into the pass-through side registers
   * - core_clk mean arrival at SS, port spread at SS
     - 295.3 ps, 38.4 ps
     - 295.3 ps, 38.4 ps
   * - Worst clock-pin slew at TT
     - 51.0 ps
     - 51.0 ps
   * - Power, IR drop VDD
     - 48.21 mW, 1.03 %
     - 48.21 mW, 1.03 %
   * - Cells placed, cell area
     - 69,541, 9,915.2 um2
     - 69,549, 9,915.9 um2
   * - Timed endpoints, vias
     - 56,394, 749,393
     - 56,386, 749,470
   * - Routing and DRC violations
     - 0 and 0
     - 0 and 0

Every figure equals record 20's on the scratch build, so the slack moves
that ``make eco-slack-moves`` listed there hold for this run as well; it
was not run again. The eight timed endpoints fewer are the ``scan_out``
bits, constant in functional mode now.

Own checks of release 1.1
-------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``eco-scan-shift``
     - PASS, 8 of 8 chains (1,792 or 1,793 flops on core_clk, 100 on fab_clk), 0 mismatches, 0 unknown
   * - ``eco-four-state``
     - PASS on the ECO's final netlist: every ``scan_out`` bit known and 0 at all 4,501 / 60 / 3,894 / 60 / 1,105 samples after the reset of both domains, while ``core_rst_n`` is low, after the core reset, while ``fab_rst_n`` is low and after the fabric reset
   * - ``eco-four-state-base``
     - PASS, since the same run on release 1.0's final netlist failed at ``scan_out outside shift`` alone: 3,422 samples unknown and 29,159 bits at 1 after the reset of both domains, and bits at 1 in every later part (362, 26,232, 386, 6,586)
   * - ``eco-check-cells``
     - PASS: 656 SLVT of 69,549 standard cells (0.94 %), utilization 55.97 %, outline 1.2987 to 1
   * - ``eco-check-clock-tree``
     - PASS on sign-off's parasitics of the ECO: port registers within 38.4 / 31.3 / 27.2 ps at SS / TT / FF (bar 45.45 ps), clock-pin slew 51.0 ps at TT
   * - ``eco-check-ir``
     - PASS at 1.25 x 48.21 = 60.26 mW: 1.32 % VDD (9.21 mV at ``place6137``), 1.16 % VSS (8.15 mV)

Release 1.0's own checks passed on its database too: scan shift,
four-state, cells, clock tree and IR.

Hand-off of release 1.1
-----------------------

``make eco-handoff`` built the views from the ECO's database and all 17 read
back (``build/eco_scan_out/handoff/MANIFEST.txt``). The LEF abstract is
byte-equal to release 1.0's of the same run, which is byte-equal to record
19's, so every pin and obstruction is the same. The logical netlist, the
models and the SDCs are byte-equal to those of record 20's scratch run, and
the SPEFs differ from them only in the ``*DATE`` line. The models compare
5,152 port slacks with the flat block and the functional SDCs 5,156, all
within their bounds (1.0 ps and 0.01 ps).

``make eco-handoff-faults`` ran after ``make signoff`` on this run's views
(01:47 to 01:50 UTC)::

    handoff faults: 8 of 8 caught
    LEF comparison: CAUGHT the LEF with a pin moved

``make integration-figures INTEGRATION_RELEASE=1.1`` wrote the integration
notes' generated tables from this run's release 1.1 files. The generator
gained the ``--release`` option for this, with tests on the fixture
build: it reads release 1.1's files when they are there, and fails when it
finds only release 1.0's or when the ECO's report judged another database.

signoff run --release
---------------------

``signoff run signoff/trento_cse_scan_out.toml --release --out
build/signoff/release_1.1`` on the results of the run (01:46 to 02:06
UTC)::

    PASS  frozen       8 of 8 items passed, 241 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS trento_cse-scan_out: 30 passed; not applicable: antenna, rebuilt, levels, faults

It took 19 min 5 s at a peak of 11.8 GB, beside the ``--record`` run of
trento_cse-scan_out and ``make eco-handoff-faults``. Its report is marked
as a release run, with no check left out.

runs/signoff.csv
----------------

``signoff run --record`` of both configurations on the run's results, from a
second clone of 6020a72 that shares the build folder, each with its own
``--out``: trento_cse 01:21 to 01:37 UTC (16 min 11 s, peak 11.0 GB,
SIGNOFF PASS, 28 passed, ``record`` not applicable while recording), and
trento_cse-scan_out 01:42 to 02:01 UTC (18 min 41 s, peak 12.2 GB,
SIGNOFF PASS, 29 passed, ``record`` not applicable while recording). Both
rewrote ``runs/signoff.csv`` byte for byte as it was, recorded on the
build of record 19's release run and on record 20's scratch ECO run, so
the file is unchanged and its rows now stand for this run's figures too.

Not run
-------

``make eco-slack-moves`` was not run again, since every sign-off figure of
both releases equals record 20's. The stage logs of release 1.0 were not
compared line by line with record 19's; its final DEF and netlist were. The GDS streams carry the date, so the
GDS of this run was not compared byte for byte with record 20's; the DEFs
were.
