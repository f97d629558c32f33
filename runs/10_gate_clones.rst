Clock-gate clones and the global-route stage on the release placement
=====================================================================

Record 09 ended with a global-route stage that, on the release build's own
tree, made timing worse than it found it. Four causes were found on that
placement and each was fixed before the next run. All runs here are on the
release build's placement (the stitched database of 1e06030's flow, which
no later commit has changed), on 8 threads, and the figures are at SS on
global-route parasitics unless a corner is named.

Hold buffers from the tree stage
--------------------------------

The tree stage had repaired hold on placement estimates and inserted
10,530 hold buffers (78,753 cells). At global route the tree's arrivals
differ from those estimates by up to 300 ps, so the buffers sat on the
wrong paths, and the stage read -423.3 ps of setup and -180.8 ps of hold at
FF before any repair. The tree stage now repairs setup alone, and hold is
first repaired at global route (141fd0c). The tree stage then ended at
+22.9 ps of setup on placement estimates with 64,027 cells.

Balance step
------------

The next run (141fd0c) balanced core_clk to 734.7 ps in three rounds (587,
29 and 10 buffers), and its arrivals went from 327 to 649 ps before the
split to 613 to 953 ps after the balance, with setup at -291.4 ps and hold
at FF at -159.8 ps. The balance had assumed 20 ps for each BUFx4, where
Liberty gives 30.6 ps at SS for one BUFx4 driving another at the smallest
load, so the branches that needed most delay got half as much again. No
incremental route of that run left overflow, so record 09's reading that
the overflow sent the clock nets round was wrong. The step is now 30 ps and
counts round down, with later rounds making up the rest (93fbf7a).

Whole routes against incremental routes
---------------------------------------

Routing the whole design again after the repairs, which 141fd0c had added
for overflow-free guides, was tried first on the experiments' repaired
database of record 09 (4 threads). Read back from its own incremental
guides, that database gave -4.6 ps of setup, and after a whole route
-218.6 ps and -164.1 ps of hold at FF. The whole route sends the clock nets
that the split and the balance added round the SRAMs with the other nets,
so ``load_segment[120]`` went from 525 to 726 ps. Incremental routes are
therefore kept where they leave no overflow, and the whole design is routed
again only where one does (9f7630e). The router says so only by writing its
congestion file, which the stage checks.

Gates across the SRAMs
----------------------

The run on 9f7630e balanced core_clk to 594.1 ps (353, 191 and 119
buffers) and still ended at 459 to 807 ps with -281.0 ps of setup. The
latest registers are all behind the parser's clock gates, whose registers
lie on both sides of the half-open SRAMs (x 87 to 188 um, y 11 to 95 um).
Read on that run's balanced database:

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Their span (um)
     - Arrival at SS (ps)
   * - ``u_parser.u_last_gate``
     - 515
     - x 73 to 200, y 40 to 114
     - 642 to 807
   * - ``u_parser.g_stage[2].u_stage_gate``
     - 627
     - x 68 to 198, y 37 to 113
     - 600 to 700
   * - ``u_parser.g_stage[0].u_stage_gate``
     - 752
     - x 68 to 183, y 1 to 109
     - 564 to 610
   * - ``u_parser.g_stage[1].u_stage_gate``
     - 735
     - x 68 to 168, y 2 to 111
     - 562 to 590
   * - ``u_parser.u_hold_gate``
     - 530
     - x 42 to 166, y 2 to 94
     - 565 to 595
   * - ``u_parser.u_edge_gate``
     - 595
     - x 6 to 146, y 1 to 28
     - 566 to 585
   * - the other 57 gates
     - 16 to 524 each
     - under 100
     - 526 to 612

Its setup repair took the worst slack to -62.8 ps in 1,200 iterations
(RSZ-0062). The scan-input hold branches that followed read a slack after
each insertion, which on global routes updated the whole design's timing
each time, and the scan had not ended after 20 minutes, so the run was
stopped. It now reads every slack first (acc185b).

The tree stage now clones each gate whose registers span more than 100 um,
one clone for each 70 um, on k-means clusters of the registers' clock pins
(acc185b). On that placement this cloned the parser's six widest gates.
Two sizes of cluster were tried on 4 threads, as far as the balance:

.. list-table::
   :header-rows: 1

   * - Clones
     - Setup before the split (ps)
     - After the balance: setup, hold at FF (ps)
     - Arrivals after the balance (ps)
   * - none (9f7630e)
     - -212.0
     - -281.0, -230.0
     - 459 to 807
   * - one for each 70 um (6 clones)
     - -280.8
     - -191.9, -106.5
     - 397 to 617
   * - one for each 50 um (12 clones)
     - -147.8
     - -224.3, -147.1
     - 393 to 662

With 50 um, a clone of ``u_parser.u_hold_gate`` took only 32 registers far
from the rest, and they became the latest. The 70 um setting went into the
flow.

The stage with the clones
-------------------------

The release build's global-route stage on acc185b ran for 107 minutes, 55
of them in hold repair. No incremental route left overflow, so no whole
route followed the first.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup SS (ps)
     - Setup FF (ps)
     - Hold SS, FF (ps)
     - Cells
   * - first global route, 0 overflow in 3.3 minutes
     - -280.8
     - -27.9
     - -160.4, -155.5
     - 63,996
   * - 18 slow clock nets split, balance to 524.3 ps (177, 207 and 68 buffers)
     - -191.9
     - -54.8
     - -110.9, -106.5
     - 64,466
   * - slew repair (517 buffers), setup repair (1,083 resized, 22 buffers), 4,273
       scan-input delay cells, hold repair (about 6,000 delay cells, RSZ-0064)
     - -236.4
     - +21.5
     - -17.8, -22.5
     - 75,268 (20,071 buffers, 2.0 % SLVT), 10,648.9 um2

core_clk's registers were clocked at 397 to 617 ps at SS, against 346 to
605 ps before the split. Setup repair had reached -15.1 ps. The worst path
after hold repair comes in at ``pt_in_data[0]`` and meets
``u_passthru.stage1_data[0]``, through a delay cell that hold repair put at
the port, whose HB4xp67 drives the wire across to the register and takes
345.6 ps. Slew repair runs ahead of hold repair, so it does not see such a
cell. The next paths, at -118.8 and -116.6 ps, are register paths with a
placement buffer driving a long wire (227.4 ps on ``place5719``).

Repair again after hold repair
------------------------------

A new stage after global route reads the stage's database, runs slew
repair with the same margin, setup repair, and a hold repair capped at 500
iterations, and keeps its incremental route where it leaves no overflow
(``flow/recover.tcl``, 72deef4). On the release build
it took 205 s on 8 threads, and no overflow was left:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup SS (ps)
     - Setup FF (ps)
     - Hold SS, FF (ps)
     - Cells
   * - the global-route stage's database, read back from its guides
     - -243.9
     - +7.7
     - -17.8, -22.5
     - 75,268
   * - slew, setup and hold repair (1,108 delay cells, RSZ-0064)
     - -38.9
     - +70.4
     - +13.9, -5.2
     - 76,498 (21,300 buffers, 2.2 % SLVT), 10,786.2 um2

The worst setup paths left run from ``u_parser.edge_beat[16]`` to
``u_parser.g_stage[0].held[458]`` and its neighbours, at -38.9 ps.

Detailed route
--------------

The detailed route of that database on 8 threads (peak 33.9 GB) went from
41,376 violations after its first pass to 9,783, 7,956, 919 and 228, then
to 15 after 14 passes, 4 after 17 and 1 after 37, a short on M2. The
passes that followed could not remove it, and took from 4 s to 20.8
minutes each, against one to two minutes before. After 2 hours 19 minutes,
in its 43rd pass of 64, the route was stopped so that the session's
records could be written, and it wrote no database. Nothing of this build
has therefore been finished, streamed or signed off. The next route needs
either the short's location (the router writes its report only at the
end) or a cap on the passes, with the short then left to the ECO round.
