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
