Repeaters on the clock trunk, and the ECO round's global route
==============================================================

Two findings ahead of this round's release run: the slew on the tree's
upper nets, which the clock-tree check failed on in record 15, and the
question whether the ECO round's global route sees the wires that stay.

Slew on the upper nets of the tree
----------------------------------

In record 15's routed block, three tree pins were over the 60 ps bar at TT,
all on the two nets above level 3::

    TREE  core_clk_root_level3_buffer_3/A  BUFx16f_ASAP7_75t_L  input  0  core_clk  68.618980
    TREE  core_clk_root_level3_buffer_0/A  BUFx16f_ASAP7_75t_L  input  0  core_clk  65.103264
    TREE  core_clk_root_level4_buffer_0/A  BUFx16f_ASAP7_75t_L  input  0  core_clk  64.186111

The root buffer sits by the ``core_clk`` pin at (103.0, 187.9) um and the
top buffer at the centroid of level 3, (158.6, 92.3) um, so the trunk
between them is 151 um long. The top buffer's five loads lie 53 to 111 um
away. Both drivers are BUFx16f, the strongest buffer, and the slowest edges
arrive at the farthest loads: wire resistance sets the edge, and a larger
driver would not shorten it.

The tree stage now puts repeaters on each level whose farthest load lies
more than 80 um from its driver (cab9f98). Every net of such a level gets a
BUFx16f halfway to each of its loads, so every register still sits the same
number of cells below the root. The trial took record 15's tree-stage
database, added the repeaters and legalized them, and compared the
placement estimates (M6's resistance and capacitance for clock wires, worst
of SS and TT):

.. list-table:: Record 15's tree with and without repeaters, placement estimates
   :header-rows: 1

   * - Figure
     - Without
     - With
   * - Repeaters (root, level 4, level 3)
     - none
     - 1, 5, 24
   * - Worst slew at a load above level 2
     - 96.6 ps (level3_buffer_3/A)
     - 45.9 ps (a level-4 repeater)
   * - Worst slew at any tree pin above the registers
     - 96.6 ps
     - 51.0 ps (a macro's clock buffer, on a level-1 net)
   * - core_clk latency at SS, earliest to latest
     - 235.7 to 340.0 ps
     - 268.3 to 367.7 ps

The largest legalization move was 21.1 um. Insertion rises by about 30 ps,
which brings the mean towards the aim of 300 ps at SS (record 15: 263.1 ps
on sign-off's parasitics).

ECO round: the global route charges the wires that stay
-------------------------------------------------------

Records 08, 11 and 15 said that the ECO round's global route charges none
of the kept wires. That was read from its usage of 1 to 6 %, and it was
wrong: the usage counts only the nets that the round routes, while the kept
wires come off the resources. A control on record 15's repaired ECO
database (``eco_repair.odb``) ran the round's global route twice in one
session, once as the round runs it and once after every signal wire had
been removed:

.. list-table:: Routing resources of the ECO round's global route (GRT-0053), record 15's ECO database
   :header-rows: 1

   * - Layer
     - Original, wires kept
     - Original, wires removed
     - Taken by the kept wires
   * - M2
     - 769,052
     - 1,088,512
     - 29.3 %
   * - M3
     - 935,759
     - 1,425,169
     - 34.3 %
   * - M4
     - 785,604
     - 1,096,116
     - 28.3 %
   * - M5
     - 1,154,028
     - 1,304,213
     - 11.5 %
   * - M6
     - 918,144
     - 1,183,896
     - 22.4 %
   * - M7
     - 1,096,084
     - 1,122,087
     - 2.3 %

With the wires kept, the router placed the round's 2,997 nets in what was
left and needed four of its ten extra iterations to clear the overflow::

    [INFO GRT-0102] Start extra iteration 4/10
    Total          3990292         57126            1.43%             0 /  0 /  0
    [INFO GRT-0014] Routed nets: 2997

With the wires removed it routed all 67,313 nets at 23.4 % usage (M2 28.4 %,
M3 32.7 %, M4 27.8 %, M5 14.4 %, M6 31.8 %, M7 3.2 %), close to the kept
wires' shares on M2 to M5. So the round's zero overflow
means that the new nets fit in the capacity that the kept wires leave, at
the global router's resolution of one GCell. It does not mean that their
guides avoid local crowding inside a GCell, which only the detailed
route's passes resolve. The slow route of record 15's round had 422 new
hold cells to fit among kept wires, and the round's hold margin is now 2 ps
(fe94a10).

Release run
-----------

``make signoff`` from a clean clone of cab9f98, with an empty build folder,
from 14:20:19 to 17:33:54 UTC, 3 h 13 min in all, exit 2. It carries the
repeaters above, the port buffers at the tree stage (d8feb26) and the hold
margins of 15 ps before routing and 2 ps in the ECO round (fe94a10). Every
stage ran on 8 threads. Beside it ran only light work: simulations of up to
3 cores, the 4-thread control above and a layout picture.

.. list-table:: Stage times and peak memory
   :header-rows: 1

   * - Stage
     - Wall time
     - Peak memory
     - Record 15
   * - Synthesis
     - 63 s
     - 0.4 GB
     - 61 s
   * - Floorplan, grid
     - 13 s, 80 s
     - 0.5 GB, 1.5 GB
     - 12 s, 68 s
   * - Global placement
     - 418 s
     - 1.7 GB
     - 389 s
   * - Placement, scan stitch
     - 72 s, 6 s
     - 1.4 GB, 0.3 GB
     - 68 s, 6 s
   * - Clock tree
     - 206 s
     - 1.8 GB
     - 189 s
   * - Global route with repairs
     - 3,629 s
     - 3.0 GB
     - 2,095 s
   * - Recover
     - 83 s
     - 2.1 GB
     - 99 s
   * - Detailed route
     - 2,741 s
     - 32.5 GB
     - 2,826 s
   * - Finish
     - 179 s
     - 3.2 GB
     - 208 s
   * - ECO round, repair and route
     - 103 s, 1,796 s
     - 2.8 GB, 33.5 GB
     - 122 s, killed after 4,120 s
   * - Sign-off, own checks, hand-off
     - about 29 min
     -
     -

The tree stage buffered 683 ports and added 1, 5 and 24 repeaters on the
root net, level 4 and level 3::

    cts: core_clk level root, farthest load 149.6 um, 1 repeaters
    cts: core_clk level 4, farthest load 97.8 um, 5 repeaters
    cts: core_clk level 3, farthest load 106.7 um, 24 repeaters

``core_clk`` reached its registers at 253.1 to 356.7 ps at the tree stage
and at 255.9 to 361.5 ps on global routes (SS, with the derates), against
227.0 to 332.3 and 226.2 to 332.5 ps in record 15. Global route read
-20.9 ps of setup before repair (record 15: -30.1) and ended at +20.0 ps,
with hold at +12.8 ps at FF after 1,635 hold buffers (record 15: 1,123 at
a 10 ps margin). The hold repair, two buffers an iteration, is why the
stage took 25 minutes longer. The detailed route ended clean by itself in
seven passes::

    26562  4764  4083  284  13  1  0

On the flow's extraction of the routed database setup read -16.0 ps at SS
(TNS -259.4 ps) and hold +7.1 ps at FF. The ECO round buffered 11 slow nets,
swapped 5 cells to SLVT and reached +9.4 ps on its estimates. Its global
route placed the 829 changed nets with no overflow, and its detailed route
ended clean in five passes (3335, 203, 141, 7, 0).

Sign-off of the run: names
--------------------------

The command gave SIGNOFF FAIL, 18 passed; failed: gatesim, equiv, rtl,
structure, crossings, power, ir, parasitics and record; open: slack and
electrical. Every failure but record had one cause. The repeater procedure
named each new net like its buffer, and Verilog has one name space for a
module's wires and instances::

    ERROR: Cannot add cell `\core_clk_root_repeat_3_0_1' because a signal with the same name was already created

    fail SS: 30 of 70489 loaded nets have no or partial parasitics (unrouted or open?):
    core_clk_root_repeat_root_0_1, core_clk_root_repeat_4_0_1, ...

Of the own checks, the scan shift, the four-state check, the clock-tree
check and the IR check failed on the same netlist, and the cell check
passed. OpenROAD and OpenSTA take such a netlist without a word, so the
flow's own reports and ``make handoff`` (17 of 17 read-backs) did not see
it. That is a weakness of the hand-off's netlist read-back, which should
read the netlist with a strict Verilog reader too.

The repeaters' buffers now carry a ``_buffer`` suffix, and the tree,
finish and ECO stages stop on any net named like an instance (274bca9).
That check was seen to fail on this run's final database (30 nets) and to
pass on record 15's.

Sign-off with the names mended
------------------------------

To learn what the run would have given, a scratch copy of its final
database had the 30 buffers renamed as the mended stage names them, in one
OpenROAD session that changed nothing else, and the command judged it with
``-D flow=`` on the run's checkout: SIGNOFF FAIL, 26 passed; failed:
record; open: slack and electrical.

.. list-table:: Sign-off of the renamed final database, against record 15
   :header-rows: 1

   * - Figure
     - Record 15 (finish database)
     - This run, renamed
   * - Setup, func, SS
     - -4.1 ps, 2 endpoints
     - -9.2 ps, 14 endpoints (-70.3 ps in all)
   * - Setup, func, TT and FF
     - +125.1, +176.1 ps
     - +119.7, +167.6 ps
   * - Setup, shift, SS
     - +587.9 ps
     - +520.1 ps
   * - Hold, both modes, SS, TT, FF
     - +11.7, +6.9, +1.2 ps
     - +8.9, +6.0, +2.1 ps
   * - core_clk mean arrival, SS, TT, FF
     - 263.1, 201.0, 165.9 ps
     - 308.7, 235.0, 193.1 ps
   * - Farthest port register from the mean, SS
     - 34.6 ps
     - 31.2 ps
   * - Clock-pin slew at TT, worst pin of the tree
     - 68.6 ps
     - 57.5 ps
   * - Slew over Liberty's limit
     - 10 pins at FF
     - 39 pins at FF, 4 at TT
   * - Ports without a buffer
     - 16
     - none
   * - Power at the workload, IR drop
     - 47.78 mW, 1.18 %
     - 48.24 mW, 1.13 %
   * - Cells, wire
     - 64,791, 698,943 um
     - 68,420, 706,308 um

The own checks of the current checkout all pass on it: the scan shift
(8 of 8 chains, 0 mismatches), the four-state check with its new scan flush
(8 of 8 chains, and both planted scan faults caught), the cell check (SLVT
0.94 %), the clock-tree check (insertion mean 308.7 ps at SS, within the aim
of 270 to 330 ps, slew 57.5 ps at TT, every port register within 31.2 ps of
the mean) and the IR check (1.44 % VDD and 1.28 % VSS at 1.25 times
48.24 mW).

Every slew miss and the worst setup path come from one net. ``place6154``,
a BUFx12f that the placement stage's repair put in, drives 115 loads spread
over the parser from ``u_parser.holding``. Its far loads see 343 ps at FF,
and on the worst path the NAND2 at the end of it takes 162 ps::

    115   78.7812    0.0323    0.0408    0.4609 v place6154/Y (BUFx12f_ASAP7_75t_SL)
      1    0.6515    0.0875    0.1622    0.6231 ^ _60467_/Y (NAND2x2_ASAP7_75t_SL)

The flow's slew repair never split it, since its estimate stayed under the
limit with the margin, and neither Liberty nor the SDC limits fanout. In
the routed netlist 246 nets had more than 48 loads and 42 more than 64. The
electrical repair of every stage now keeps a fanout of at most 48, and the
ECO round now also runs when only slew or capacitance fails, which its gate
did not look at (39fb161). On sign-off's parasitics of this database the
new gate counts the 39 slew violations. A trial of the fanout limit through
global route and an ECO round on the renamed database follow below.

Run time
--------

The run took 3 h 13 min from a clean clone with nothing else heavy beside
it, inside the five hours. Global route with its hold repair (60 min) and
detailed route (46 min) are the two long stages, and the ECO round's route
took 30 minutes for 829 nets.

The fanout limit in an ECO round
--------------------------------

A scratch ECO round ran the flow's ``eco.tcl`` and ``eco_route.tcl`` with
the fanout limit on the renamed final database, with sign-off's parasitics
of that database. Its electrical repair found 2 slew violations and 246
fanout violations and put 733 buffers into 247 nets, and with 57 threshold
swaps it reached +5.1 ps of setup on its estimates. But 26,456 nets had to
be routed again (41 minutes, 33.4 GB, seven passes to 0 violations), and on
the flow's extraction of the result setup read -45.8 ps at SS (TNS
-2,189 ps). The repair had threaded its buffers between the repeaters that
the placement stage had put along long parser nets::

    21.27  505.50 ^ place5404/Y (BUFx6f_ASAP7_75t_SL)
    79.40  584.89 ^ fanout15540/Y (BUFx3_ASAP7_75t_L)
    72.28  657.17 ^ place5403/Y (BUFx3_ASAP7_75t_SL)
    83.26  740.43 ^ fanout15481/Y (BUFx3_ASAP7_75t_L)

The ECO round now lifts the fanout limit before its electrical repair, and
the stages before routing hold it. Sign-off was not run on this database.

Trial of the fanout limit through global route
----------------------------------------------

The fanout limit of 48 at every stage before routing (39fb161) was tried
from synthesis through the recover stage in a clean build on 8 threads,
beside the scratch ECO round above:

.. list-table:: The release run against the trial with the fanout limit (SS on the stage's estimates unless named)
   :header-rows: 1

   * - Figure
     - Release run
     - Trial
   * - Cells after placement, buffers
     - 58,950, 5,505
     - 59,038, 5,593
   * - Setup after the tree stage
     - +38.4 ps
     - +36.8 ps
   * - Setup on global routes, before repair
     - -20.9 ps (TNS -135.3)
     - -17.4 ps (TNS -279.7)
   * - Hold buffers of the global-route stage
     - 1,635
     - 643
   * - End of the global-route stage, setup and hold at FF
     - +20.0, +12.8 ps
     - +19.3, +1.1 ps
   * - Global-route stage
     - 3,629 s
     - 3,536 s
   * - After the recover stage, setup and hold at FF
     - +20.0, +15.0 ps
     - +20.0, +15.0 ps
   * - Cells after the recover stage
     - 68,410
     - 69,522
   * - Largest fanout of a signal net
     - 115
     - 48

The limit costs 88 buffers at placement and about 1,100 cells by the end of
the recover stage, and leaves the stages' slack where it was. Whether it
mends the slew and setup that sign-off found can only be seen on routed
wires: the trial's detailed route and finish were started next, and a
release run of the current flow has not been made.

The trial's detailed route and finish ended at 19:40 (2,721 s, peak
32.6 GB, clean in eight passes: 26204 4850 4011 262 20 3 3 0). On the
flow's extraction of the routed trial, against the release run's routed
database:

.. list-table:: Routed, flow's extraction, before any ECO round
   :header-rows: 1

   * - Figure
     - Release run
     - Trial with the fanout limit
   * - Setup, SS
     - -16.0 ps (TNS -259.4)
     - +12.8 ps (TNS 0)
   * - Setup, FF
     - +176.0 ps
     - +174.2 ps
   * - Hold, SS and FF
     - +18.3, +7.1 ps
     - -7.8, -3.8 ps, one endpoint (``pt_in_side[55]`` into the crossing's first stage)
   * - Cells
     - 68,410
     - 69,522

So the fanout limit takes setup from -16.0 to +12.8 ps on routed wires.
The one hold miss at an input port is the ECO round's work, at its 2 ps
margin. Sign-off, the ECO round and the own checks were not run on the
trial, so its slew at FF on sign-off's extraction is not known.
