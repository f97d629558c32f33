Runs
====

Each run of the flow that decided something has a short record beside this
file. Slack is setup slack at the SS corner with the functional SDC's 5 % OCV
derates and clock uncertainty, and hold is over SS and FF. TNS is in ps
except where sign-off gives it in ns. Until the clock
tree is built the clocks are ideal, with a 50 ps slew at every clock pin.
Figures that rest on the fakeram views or on the specification's SRAM power
are estimates.

.. list-table::
   :header-rows: 1

   * - Record
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - `First synthesis <01_first_synthesis.rst>`_
     - synthesis, 4 to 6 engines
     -
     -
     -
     -
     -
     - 22,841 (4 engines, cells and macros)
   * - `Power grid at floorplan <02_power_grid_floorplan.rst>`_
     - grid, IR drop 1.87 % VDD, 1.44 % VSS at 80 mW
     -
     -
     -
     -
     -
     - 45,792 core
   * - `Pass-through crossing <03_crossing_study.rst>`_
     - global route of the crossing on the floorplan
     -
     -
     -
     - 0 on M2 to M7
     -
     -
   * - `Placement at 909 ps <04_placement_909ps.rst>`_
     - detailed placement
     - +0.9
     - 0.0
     - -17.3 (ideal clocks)
     -
     -
     - 9,048 cells, 54.08 % utilization
   * - `Placement at 909 ps <04_placement_909ps.rst>`_, rerun on c6d9f81
     - detailed placement
     - +3.7
     - 0.0
     - -19.5 (ideal clocks)
     -
     -
     - 9,052 cells, 54.09 % utilization
   * - `Clock tree <05_clock_tree.rst>`_
     - clock tree, then global route
     - +3.2
     - 0.0
     - +9.0 (FF), +12.6 (SS)
     - 0 at global route
     -
     - 10,409.5 cells
   * - `Timing on global-route estimates <06_global_route_estimates.rst>`_
     - global route of the tree of record 05, and repair on it
     - -188.3 before repair, -242.9 after
     - -110,936.6 before repair
     - -112.4 (FF)
     - 0
     -
     - 10,806.8 cells after repair
   * - `First route to GDS and sign-off <07_first_route.rst>`_
     - detailed route, fill, GDS, full ``signoff run``
     - -483.7 (sign-off's extraction)
     - -466.6 ns over 2,600 endpoints
     - -301.8 (FF), -294.1 (SS)
     - 0
     - 0 (router), 0 judged by the deck
     - 10,780.9 cells, 57.86 % utilization
   * - `ECO stage on the first routed database <08_eco_stage.rst>`_
     - ECO repair session complete; its detailed route stopped in the third pass (DRT-1231)
     - -139.3 after repair (placement estimates for changed nets)
     - -143,308.0
     - -77.6 (FF) after repair
     - 4,945 at the ECO's global route, allowed
     - 9,688 after the second pass
     - 11,312.9 cells after repair
   * - `Clock tree balanced on global routes <09_clock_on_global_routes.rst>`_
     - global route with clock repair and balance, setup and hold repair (the experiments' route)
     - -1.7 (global-route estimates)
     - -1.7
     - +6.8 (FF), +11.6 (SS)
     - 0 at the first global route
     -
     - 10,519.5 cells
   * - `Clock-gate clones and the global-route stage <10_gate_clones.rst>`_
     - global route of the release build on acc185b, with clones, balance, and setup and hold repair
     - -236.4 (global-route estimates)
     - -3,050.3
     - -22.5 (FF), -17.8 (SS)
     - 0 (no whole route again needed)
     -
     - 10,648.9 cells
   * - `Clock-gate clones and the global-route stage <10_gate_clones.rst>`_, repair again after hold repair
     - slew, setup and hold repair on 72deef4
     - -38.9 (global-route estimates)
     - -1,483.6
     - -5.2 (FF), +13.9 (SS)
     - 0
     -
     - 10,786.2 cells
   * - `Clock-gate clones and the global-route stage <10_gate_clones.rst>`_, detailed route
     - detailed route stopped in its 43rd pass, no database written
     -
     -
     -
     -
     - 1 (a short on M2) from pass 37 on
     -
   * - `Detailed route, finish and sign-off of the cloned tree <11_route_and_signoff.rst>`_, detailed route and finish
     - 41 passes (c3bd88d), fill, GDS
     - -79.6 (flow's extraction)
     - -4,920.7
     - -9.3 (FF), +1.1 (SS)
     -
     - 1 (the M2 short)
     - 10,786.2 cells
   * - `Detailed route, finish and sign-off of the cloned tree <11_route_and_signoff.rst>`_, sign-off of the finish database
     - SIGNOFF FAIL: routing and lvs (the short), record; open: slack, clocks, electrical
     - -79.6 (func, SS)
     - -5,025
     - -9.3 (FF), -0.6 (TT)
     -
     - 1 short
     - 10,786 cells
   * - `Detailed route, finish and sign-off of the cloned tree <11_route_and_signoff.rst>`_, ECO round
     - threshold swaps, upsizing, hold repair, 20 port buffers; 3,846 nets routed again in 7 passes (214b41b)
     - -33.6 (flow's extraction)
     - -371.9
     - +3.3 (FF), +12.0 (SS)
     - 0
     - 0
     - 10,834.1 cells
   * - `Detailed route, finish and sign-off of the cloned tree <11_route_and_signoff.rst>`_, sign-off of the ECO database
     - SIGNOFF OPEN: 25 passed; open: slack, clocks, electrical
     - -33.6 (func, SS)
     - -418
     - +3.0 (FF), +12.0 (SS)
     -
     - 0
     - 10,834 cells
   * - `South edge opened: the half-open ways in the north band <12_floorplan_alternative.rst>`_
     - global route with repairs and the recover stage, ways in the north band (against the release build on the same netlist)
     - -69.0 before repair, -22.2 after, -12.5 after recover (global-route estimates)
     - -2,886.2 before repair, -37.2 after, -15.4 after recover
     - +15.7 (SS), -0.3 (FF); +17.3, +10.0 after recover
     - 0 at the first global route
     -
     - 10,343.6 cells after repair
   * - `Clock-tree check against sign-off <14_clock_check_agreement.rst>`_
     - the project's clock-tree check on record 11's ECO database, beside sign-off's figures
     -
     -
     -
     -
     -
     -
   * - `Clock tree rebuilt <13_clock_tree_rebuilt.rst>`_
     - tree stage and a global route of each trial tree, no repair
     -
     -
     -
     -
     -
     -
   * - `Release run of the rebuilt block <15_release_run.rst>`_, global route and recover
     - ``make signoff`` from a clean clone of b0c5df4, through the recover stage
     - -30.1 before repair, +18.1 after, +20.0 after recover (global-route estimates)
     - -573.7 before repair, 0 after
     - +22.6 (SS), +7.4 (FF); +10.0 (FF) after recover
     - 0
     -
     - 9,591.1 cells
   * - `Release run of the rebuilt block <15_release_run.rst>`_, detailed route
     - six passes, ended clean by itself
     - -4.1 (flow's extraction)
     - -6.2
     - +4.0 (FF), +14.0 (SS)
     -
     - 0
     - 9,591.1 cells
   * - `Release run of the rebuilt block <15_release_run.rst>`_, sign-off of the finish database
     - SIGNOFF FAIL: clocks (its empty pending row), record; open: slack, electrical
     - -4.1 (func, SS)
     - -6.2
     - +1.2 (FF), +11.7 (SS)
     -
     - 0
     - 9,591 cells
   * - `Repeaters on the clock trunk, and the ECO round's global route <16_release_run.rst>`_, global route
     - global route with repairs, 1,635 hold buffers, 3,629 s
     - +20.0
     - 0
     - +12.8 (FF)
     - 0
     -
     - 9,813.7 cells
   * - `Repeaters on the clock trunk, and the ECO round's global route <16_release_run.rst>`_, ECO round
     - detailed route clean in seven passes, ECO route clean in five
     - -16.0 before, +9.4 after (flow's estimates)
     - -259.4 before
     - +7.1 (FF)
     - 0
     - 0
     - 9,817.4 cells
   * - `Repeaters on the clock trunk, and the ECO round's global route <16_release_run.rst>`_, sign-off of the run
     - SIGNOFF FAIL, 18 passed: 30 repeater nets named like their buffers
     - -11.7 (func, SS, partial parasitics)
     -
     -
     -
     - 0
     - 9,817 cells
   * - `Repeaters on the clock trunk, and the ECO round's global route <16_release_run.rst>`_, sign-off with the names mended
     - SIGNOFF FAIL, 26 passed: record; open: slack, electrical
     - -9.2 (func, SS)
     - -70.3
     - +2.1 (FF), +8.9 (SS)
     -
     - 0
     - 9,817 cells
   * - `Sign-off of the fanout trial, and the clock gates' size rule <17_release_run.rst>`_, ECO round of the trial
     - 3 hold buffers, ECO route clean, 1,790 s
     - +12.8 (flow's estimates)
     - 0
     - +0.4 (FF)
     - 0
     - 0
     - 9,914.4 cells
   * - `Sign-off of the fanout trial, and the clock gates' size rule <17_release_run.rst>`_, sign-off of the trial
     - SIGNOFF FAIL, 25 passed: clocks (61.6 ps at TT), record, two empty pending rows
     - +12.8 (func, SS)
     - 0
     - +3.7 (FF), +9.5 (SS)
     -
     - 0
     - 9,914 cells
   * - `Sign-off of the fanout trial, and the clock gates' size rule <17_release_run.rst>`_, release run of 1ed7d1b
     - detailed route clean in eight passes; ECO route stalled at 259 violations
     - +8.3 (flow's estimates, routed)
     - 0
     - -8.1 (FF)
     - 0
     - 259 (ECO route)
     - 9,914.8 cells
   * - `Sign-off of the fanout trial, and the clock gates' size rule <17_release_run.rst>`_, sign-off of its finish database
     - SIGNOFF FAIL, 28 passed: slack (one hold endpoint)
     - +8.3 (func, SS)
     - 0
     - -4.4 (FF), -5.4 (SS)
     -
     - 0
     - 9,915 cells
   * - `Sign-off of the fanout trial, and the clock gates' size rule <17_release_run.rst>`_, ECO round of ad0501a on that database
     - 5 cells, 19 nets; ECO route stalled at 11 violations
     - +8.3 (sign-off's extraction)
     - 0
     - +2.9 (FF, estimates)
     - 0
     - 11 (ECO route)
     - 9,915 cells
   * - `The ECO route's second routing of stalled nets, and the release run of d749442 <18_release_run.rst>`_, ECO route of d749442 on record 17's ECO repair
     - ECO route clean in two passes, 1,644 s (7 threads, scratch)
     - +8.3 (flow's extraction, routed)
     - 0
     - -2.8 (FF)
     - 0
     - 0
     - 9,915 cells
   * - `The ECO route's second routing of stalled nets, and the release run of d749442 <18_release_run.rst>`_, sign-off of that database
     - SIGNOFF PASS, 29 passed (scratch database, not a release run)
     - +8.3 (func, SS)
     - 0
     - +0.8 (FF), +9.1 (SS)
     -
     - 0
     - 9,915 cells
   * - `The ECO route's second routing of stalled nets, and the release run of d749442 <18_release_run.rst>`_, release run of d749442
     - finish equal to record 17's; ECO route stalled at 11 violations, again at 11 after the second routing; stopped
     - +8.3 (flow's extraction, routed)
     - 0
     - -8.1 (FF)
     - 0
     - 11 (ECO route)
     - 9,914.8 cells
   * - `The ECO route's second routing of stalled nets, and the release run of d749442 <18_release_run.rst>`_, ECO round of 23d59b5 on the release run's build
     - net chosen on the extraction; ECO route stalled at 11 violations (net6408 against kept net3577 on M6)
     - +8.3 (flow's extraction, routed)
     - 0
     - +2.9 (FF, estimates)
     - 0
     - 11 (ECO route)
     - 9,915 cells
   * - `The ECO route in a new session after DRT-1231, and the release run of 5ce5dc9 <19_release_run.rst>`_, ECO round of 5ce5dc9 on the release run's build
     - ECO route clean in its second session (27, 0) after DRT-1231 ended the first (scratch)
     - +8.3 (flow's extraction, routed)
     - 0
     - -1.7 (FF, flow's extraction)
     - 0
     - 0
     - 9,915 cells
   * - `The ECO route in a new session after DRT-1231, and the release run of 5ce5dc9 <19_release_run.rst>`_, sign-off of that database
     - SIGNOFF PASS, 29 passed (scratch database, not a release run)
     - +8.3 (func, SS)
     - 0
     - +2.0 (FF), +8.3 (SS)
     -
     - 0
     - 9,915 cells
   * - `The ECO route in a new session after DRT-1231, and the release run of 5ce5dc9 <19_release_run.rst>`_, release run of 5ce5dc9
     - SIGNOFF PASS, 29 passed; own checks passed; hand-off 17 of 17 read back; ``--release`` PASS
     - +8.3 (func, SS)
     - 0
     - +2.0 (FF), +8.3 (SS)
     - 0 (ECO)
     - 0
     - 9,915 cells
   * - `The scan_out ECO of release 1.1 on release 1.0's routed database <20_scan_out_eco.rst>`_, ECO on the build of record 19's release run
     - 8 gates added, 17 nets routed again, clean in three passes (52, 6, 0) (scratch)
     - +8.3 (flow's extraction, routed)
     - 0
     - -1.7 (FF, flow's extraction)
     - 0
     - 0
     - 9,916 cells
   * - `The scan_out ECO of release 1.1 on release 1.0's routed database <20_scan_out_eco.rst>`_, sign-off of that database
     - SIGNOFF PASS for trento_cse-scan_out, 29 passed, after ``--record`` (scratch database, not a release run)
     - +8.3 (func, SS)
     - 0
     - +2.1 (FF), +10.4 (SS)
     -
     - 0
     - 9,916 cells
   * - `The release run of release 1.1 (6020a72) <21_release_run.rst>`_, release 1.0 in it
     - SIGNOFF PASS, 29 passed; own checks passed; hand-off 17 of 17 read back; final DEF byte-equal to record 19's
     - +8.3 (func, SS)
     - 0
     - +2.0 (FF), +8.3 (SS)
     - 0 (ECO)
     - 0
     - 9,915 cells
   * - `The release run of release 1.1 (6020a72) <21_release_run.rst>`_, release 1.1 in it
     - SIGNOFF PASS for trento_cse-scan_out, 30 passed, [frozen] 0 changes, 8 cells added, 17 nets routed again; own checks passed; hand-off 17 of 17 read back; ``--release`` PASS
     - +8.3 (func, SS)
     - 0
     - +2.1 (FF), +10.4 (SS)
     - 0 (ECO)
     - 0
     - 9,916 cells
   * - `Release 1.2: the scrubber that waits for segments, and the scan_out gates built in the stitch <22_release_1_2.rst>`_
     - final database; sign-off FAIL at hold at FF and clock-pin slew at TT
     - +9.2
     - 0
     - -3.1 (FF, 13 endpoints), +2.1 (SS)
     - 0 (ECO)
     - 0
     - 9,914 cells
   * - `Release 1.2 again: the ECO round times input budgets as sign-off does, and sizes slow clock leaves <23_release_1_2_eco_budgets.rst>`_, first run (fea5ae5)
     - final database; sign-off fails at hold at FF alone (1 endpoint); clock-pin slew at TT 58.6 ps
     - +9.5
     - 0
     - -0.1 (FF, 1 endpoint), +5.1 (SS)
     - 0 (ECO)
     - 0
     - 9,915 cells
   * - `Release 1.2 again <23_release_1_2_eco_budgets.rst>`_, release layout (b59a164)
     - final database; sign-off and ``--release`` FAIL at hold at FF alone (1 endpoint); clock-pin slew at TT 58.6 ps
     - +10.1
     - 0
     - -0.3 (FF, 1 endpoint), +10.8 (SS)
     - 0 (ECO)
     - 0
     - 9,916 cells
   * - `Release 1.2 signed off <24_release_1_2_second_round.rst>`_, second ECO round (09e8c1b) on record 23's layout
     - final database; SIGNOFF PASS, and with ``--release``; clock-pin slew at TT 57.9 ps
     - +10.1
     - 0
     - +4.5 (FF), +12.1 (SS)
     - 0 (ECO)
     - 0
     - 9,916 cells

The flow that CI runs, ``make flow-ci`` from synthesis through global
placement, took 504 s on 8 threads from an empty build folder, with a peak of
1.7 GB (global placement 357 s, the power grid 68 s).

``signoff.csv`` holds the main figures of a full sign-off run of each
configuration, as ``signoff run CONFIGURATION --record`` wrote them, and the
sign-off check ``record`` holds later runs to them. The rows of trento_cse
were recorded on release 1.2's release layout (run record *Release 1.2
signed off: a second ECO round on sign-off's parasitics*), in a
``--record`` run of its own beside the ``--release`` run; both passed. The
rows of trento_cse-scan_out, release 1.1's ECO configuration, were recorded
on the ECO's first run on release 1.0's build (run record *The scan_out ECO
of release 1.1 on release 1.0's routed database*), and ``--record`` of that
configuration on the results of the release run of 6020a72 (run record *The
release run of release 1.1 (6020a72)*) wrote its rows again, byte for byte.
