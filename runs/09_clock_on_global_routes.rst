Clock tree balanced on global routes
====================================

Record 07 left the routed core_clk tree spread from 315 to 752 ps, where the
tree stage had estimated 375 to 425 ps on placement wires. Its worst branch
was ``clknet_2_2_0_u_parser.last_clk``: one BUFx12 at (117, 66) um driving
eight leaf buffers from (111, 67) to (199, 44) um, across three half-open
SRAMs, with a slew of 731 ps at SS at its far loads. Those loads clock the
``load_segment`` registers east of the SRAMs, at 754 ps. Each of the other
slow clock nets likewise has a few loads far from its driver.

Global-route estimates see the same spread, so the tree is now repaired and
balanced at global route, before detailed routing, on those estimates.

Experiments
-----------

All start from the stitched database of record 07 (1e06030), on 4 threads,
and are judged on global-route parasitics at SS before any timing repair.
Arrivals are the core_clk arrivals at the registers' clock pins.

.. list-table::
   :header-rows: 1

   * - Tree
     - Setup SS (ps)
     - Hold SS, FF (ps)
     - Registers' clock arrival (ps)
   * - as in record 07
     - -318.9
     - -259.6, -235.4
     - 350 to 700
   * - buffers every 40 um along the tree's wires (``-distance_between_buffers``)
     - -271.3
     - -232.7, -210.3
     - 350 to 650
   * - record 07's tree, global route again in a new session
     - -281.1
     - -265.2, -238.5
     - 375 to 675
   * - that, with the far loads of 19 slow clock nets split off
     - -266.5
     - -133.8, -94.3
     - 350 to 550
   * - then leaves delayed to the 95th percentile (487.7 ps), three rounds
     - -254.4
     - -97.3, -62.8
     - 450 to 550, 7,670 of 12,394 in 500 to 525
   * - branches delayed instead, as high in the tree as each can take it
     - -260.7
     - -94.4, -63.9
     - 425 to 525, 8,201 of 12,394 in 475 to 500

A slow net is one whose loads see more than 80 ps at SS. Its loads more than
30 um from the driver get a BUFx12 of their own at their centroid. A branch
is delayed by BUFx4 cells ahead of its input, one for each 20 ps that the
latest register below it is early against the target. The target is the
95th percentile of the leaves' mean arrivals, taken in the first round and
kept; at the 90th percentile and taken again each round, it crept from 479
to 522 ps in three rounds.

Delaying leaves alone took 4,100 buffers and pushed registers later than
the clock gate above them. Setup repair at global route then stopped at
-95.3 ps, on the gate ``u_handoff.u_record_out_gate.u_icg``, whose enable
now had less of the cycle. Delaying branches took 584 buffers, and a gate
whose registers are all early is delayed with them.

With leaves balanced, setup repair at global route took the worst slack from
-260.5 to -95.3 ps (2,461 failing endpoints, 1,314 cells resized, 57
buffers), so the tree stage's placement estimates are no longer the last
word on timing. Record 06 had dropped repair at global route because the
tree it repaired against was not the tree that routing gave.

Flow changes
------------

- The tree stage asks for a buffer every 40 um along the tree's wires.
- The global-route stage splits slow clock nets, balances both trees by
  branch in up to three rounds with incremental global routing, fixes the
  new clock cells in place, and then runs ``repair_design``, setup repair
  (half of the failing endpoints, 20 ps margin) and hold repair (10 ps
  margin) on global-route parasitics.
- The finish stage no longer runs the router's own DRC check of the whole
  block, which took the stage to 48 GB. The router's count after its last
  pass and sign-off's deck stand in for it.

Runs of the stages
------------------

The stages from the tree on were run in the clone of the release build, on
8 threads, from the stitched database of record 07.

The tree stage (90fb5b4) ended at +11.3 ps setup at SS and +6.0 ps hold at
FF on placement estimates, with 78,753 cells, 23,543 of them buffers.

The first global-route stage (ea194ea) routed in about 16 minutes with no
overflow. Before any repair it read -355.8 ps setup at SS and -168.0 ps
(SS) and -187.9 ps (FF) hold. It split 30 slow clock nets, and stopped in
the first balance round::

    [ERROR GRT-0183] Net core_clk_balance_1_23423712: heap underflow during 3D maze routing.
    [WARNING EST-0165] Exception during parasitic update: GRT-0183.
    [ERROR EST-0104] inconsistent parasitics state
    Error: grt.tcl, 48 EST-0104

The experiments, on a tree built without buffers along its wires, did not
meet this error. The tree builder gives its upper nets a non-default rule,
and the same error on a clock net has gone away elsewhere once that rule was
taken off, so every clock net now takes the default rule before the global
route (72d28d9).

The second global-route stage (72d28d9) routed in 9.5 minutes with no
overflow, took the rule off 141 clock nets, and read -423.3 ps setup at SS,
-185.3 ps (SS) and -180.8 ps (FF) hold before any repair. It split 30
slow clock nets and balanced core_clk to 531.9 ps with 571 buffers in the
first round. The incremental route that followed, after legalization had
moved 7,840 um of cells in all, was still maze routing 35 minutes later
(``GlobalRouter::endIncremental``, ``FastRouteCore::mazeRouteMSMD``), and
was stopped. Each ``global_route`` call sets the router's extra iterations,
to 50 unless it names them, and the experiments' incremental routes had
been short. The incremental routes now take ten extra iterations and leave
any overflow to the detailed router (b2d50d4).

The whole global-route stage of cbf4960, split, balance and repairs, was
also run on the experiments' global route, whose tree had no buffers along
its wires and no repair at the tree stage (4 threads, routes read back from
the database, 27 minutes). It split 19 nets, added 436, 114 and 32 balance
buffers in its three rounds, and then:

.. list-table:: Experiments' tree, global-route parasitics (ps)
   :header-rows: 1

   * - Step
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - global route
     - -281.1
     - -114.5
     - -265.2
     - -238.5
   * - split and balanced
     - -260.7
     - -34.6
     - -92.1
     - -63.6
   * - ``repair_design`` (220 buffers on 170 nets), setup repair (1,130
       resized, 33 buffers), hold repair (2,091 buffers, +2.9 % area)
     - -1.7
     - +121.0
     - +11.6
     - +6.8

It ended with 72,175 cells (16,979 buffers, 1.1 % SLVT) and 10,519.5 um2,
and core_clk latencies of 383 to 526 ps at SS. The one setup miss left is
a clock-gating check, from ``u_parser.last_stage[447]`` to the gate ``u_parser.g_stage[0].u_stage_gate.u_icg``. These
are estimates before detailed routing. Record 07 had read -431.6 ps at this
point, and -483.7 ps once routed.

The third run (b2d50d4) passed the incremental route's arguments as one
word and stopped on STA-0562 after its global route. The fourth (cbf4960)
routed in 9 minutes, split 30 nets and balanced core_clk in two rounds (571
and 47 buffers), each incremental route ending with overflow left to the
detailed router (GRT-0115). In the third round, every ``insert_buffer``
rerouted its nets at once under the default fifty extra iterations, which
``global_route -start_incremental`` had set, and after 20 minutes in that
maze routing the run was stopped. Both ends of each incremental route now
take the same ten iterations (62e5bd9).

The fifth run (62e5bd9) got through all three rounds (571, 47 and 5
buffers) in 26 minutes after its 9.6-minute global route. Each incremental
route ended with overflow left over (GRT-0115), and the tree came out worse
than it went in::

    setup ss      WNS   -646.1 ps  TNS  -397717.3 ps
    hold ff       WNS   -326.1 ps  TNS  -118502.3 ps
    core_clk latency at SS 418.0 to 906.8 ps (u_parser.g_stage[2].held[494])

against -423.3 ps setup and -180.8 ps hold at FF before the split. The
overflow that the incremental routes now allow appears to send some clock
nets far round, which the experiments' routes, read back from the database
with no overflow, did not show; this has not yet been traced net by net.
The run was stopped at the start of its timing repair. The global-route
stage has therefore not yet produced a database on the release build's
tree, and nothing with the new tree has been routed in detail. Routing the
clock nets once more from scratch after the balance, in place of
incremental routes with overflow allowed, is the next thing to try.

The sixth run, on the next commit, left no overflow and showed the same
growth of the tree's late end, from 649 to 953 ps. The cause was the
balance's step, not the overflow (`Clock-gate clones and the global-route
stage on the release placement <10_gate_clones.rst>`_).
