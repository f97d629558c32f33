First route to GDS and sign-off
================================

Run: ``make signoff`` in a clean clone of 1e06030 (``build/`` empty), every
stage on 8 threads. It built the block through detailed routing, fill and
the GDS, and stopped in the ECO stage (below). The database and GDS that the
finish stage wrote were then judged by a full ``signoff run``
(``-D flow=`` that build folder), so every figure here is of the routed
block before any ECO.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Peak memory (GB)
     - Figures
   * - floorplan, power grid
     - 19, 88
     - 0.5, 1.5
     - 245.106 x 188.730 um
   * - global and detailed placement
     - 543, 95
     - 1.7, 1.3
     - +3.7 ps setup, -19.5 ps hold (ideal clocks), 60,502 cells
   * - scan stitch
     - 8
     - 0.3
     - 8 chains, 1,770 or 1,771 flops on core_clk, 100 on fab_clk
   * - clock tree and repair
     - 517
     - 1.8
     - +17.9 ps setup at SS, +6.8 ps hold at FF (placement estimates), 78,559 cells
   * - global route
     - 1,756
     - 3.2
     - no overflow after 25 extra iterations, 33 % of resources, 1,151,659 um
   * - detailed route
     - 6,755
     - 36.2
     - 0 violations after 10 passes (39,389 after the first), 979,669 um, 929,062 vias
   * - fill, checks, hand-off, extraction
     - 474
     - 48.1
     - -483.7 ps setup at SS, -301.8 ps hold at FF (OpenROAD's extraction)

The finish stage's peak of 48 GB is the whole machine. Nothing else may run
beside it.

Clock tree after routing
------------------------

On extracted wires the core_clk tree reaches ``load_segment[11]`` at 752 ps
and ``u_halfopen.behind[14]`` at 315 ps, where the tree stage had estimated
316 to 442 ps for all registers::

    Clock core_clk
     751.92 source latency load_segment[11]$_DFF_P_/CLK ^
    -315.16 target latency u_halfopen.behind[14]$_DFFE_PP_/CLK ^
      27.00 clock uncertainty
    --------------
     463.76 setup skew

The routed clock nets run longer than their pins' bounding box: a median of
1.27 times and a tenth of them over 1.64 times, against 1.04 for signal nets.
The worst are the nets that join leaf buffers across the four half-open
SRAMs, whose channels are 4 to 15 um wide. ``clknet_2_2_0_u_parser.last_clk``
has 390 um of wire for a bounding box of 127 um, 194 um of it on M5, and
``delaynet_9_core_clk``, a net of two pins 24 um apart, has 73 um. With M1 to
M4 blocked over the SRAMs and the clock held to M4 to M7, these nets climb
over the macros or go round them. The placement estimate, which the tree was
built and balanced on, sees none of that, and record 06 shows that the
global route does.

Signal nets cross the macros too. ``net6241``, from a placement buffer at
(33, 3) um to two loads at (73, 33) and (73, 87) um on the far side of the
free-ring SRAMs, carries 78 fF and reaches a slew of 1.62 ns at SS, the worst
of 835 pins over the limit.

Sign-off
--------

The first ``signoff run`` on this database and GDS took 21 minutes. Lock,
size, design, bench, coverage and mutants passed, and so did every check of
the layout and the netlist: gatesim on the final netlist from all four
starts, equivalence and the RTL match, structure, crossings, placement,
macros, grid, routing (no violation of the LEF's rules), DRC (the deck, run
on 95 of the die's 475 windows, found only 110,441 markers of the 16 rules
that stock blocks break too), LVS, parasitics, corners, power and IR. The
rows of ``signoff/pending`` that stood for those checks were stale, and
failed the verdict.

With those rows gone, a second full run with ``--record`` (22 minutes, 10.5
GB at its peak) wrote ``runs/signoff.csv`` and ended::

    SIGNOFF FAIL trento_cse (not signed off): 25 passed; failed: record; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Its one failure is the record check's own pending row, which the run itself
made stale by recording, and which has been removed. Antenna is not
applicable, since the kit has no antenna rules. Power at the workload's
saturated window is 52.4 mW at TT, 22.2 mW of it the SRAM estimate, and the
static drop at that power is 1.05 % (7.4 mV).

.. list-table:: Slack on sign-off's extraction
   :header-rows: 1

   * - Mode and corner
     - Setup (ps)
     - Hold (ps)
   * - func, SS
     - -483.7 (2,600 of 26,082 endpoints)
     - -294.1 (964 endpoints)
   * - func, TT
     - -268.9
     - -296.2
   * - func, FF
     - -213.3
     - -301.8 (2,250 endpoints)
   * - shift, SS, TT, FF
     - met
     - -294.1, -296.2, -301.8

The worst setup path runs from ``load_segment[120]`` to
``engine_message[1106]``, and the worst hold paths end on the scan inputs of
``load_segment`` registers, whose clock comes late through the parser's
gated branch. The worst setup at TT and FF is the pass-through's first stage
from ``pt_in_data[98]``.

Own checks
----------

The checks that ``make signoff`` runs after the command were run on the
same database, by hand, since the clean run had stopped before them:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scan-shift``
     - PASS, all 8 chains, 0 mismatches and 0 unknown bits
   * - ``four-state-final``
     - PASS once ``scan_out`` was left out (it carried an unknown chain tail
       at 43.7 ns, and only shift reads it); FAIL before
   * - ``check-cells``
     - PASS, SLVT 0.53 % (419 of 79,409), outline 1.2987 to 1; utilization
       57.86 % against the starting 53 %
   * - ``check-clock-tree``
     - PASS on its bars (every sink on one clock, flops and tree LVT); aims
       missed: core_clk mean 411 ps at SS (327 to 719 ps), port registers
       spread 184 ps; worst clock-pin slew 731 ps at
       ``clkbuf_leaf_42_u_parser.last_clk/A``, with no SDC limit
   * - ``check-ir``
     - PASS, 1.35 % on VDD and 1.24 % on VSS at 1.25 times 52.4 mW

ECO stage
---------

The ECO round stopped 106 s in, in its setup repair::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place5357/Y' and net 'net5354' at grid (113145, 88635): found route to 1 pins, expected 2
    Error: eco.tcl, 52 RSZ-0074

With ``global_route -start_incremental`` open, the resizer estimates every
net that it changes from global routes. Six more rounds were run by hand on
the same database, each on 8 threads:

.. list-table::
   :header-rows: 1

   * - Round
     - End
   * - estimate from placement, then the extracted parasitics again
     - RSZ-0074 on the same net
   * - as above, setup repair without rebuffering or cloning
     - RSZ-0074 on the same net
   * - incremental global routing closed, no global route
     - signal 11 in ``grt::GlobalRouter::addDirtyNet``, from ``dbInst::swapMaster``
   * - as above, routing layers left unset
     - signal 11, the same
   * - a full global route first, incremental routing closed
     - RSZ-0074 on the same net
   * - as above, 20,992 nets within one routing cell held by ``set_dont_touch``
     - RSZ-0074 on the same net

``net5354`` runs from ``place5357`` to ``place5356`` and ``_62176_``, three
cells within 0.54 um of each other, so that its global route has no segment.
The resizer can't build that net's tree, and the global router's callbacks
crash when it has no routes at all, so no ECO round has completed on this
database, and the committed ECO stage, the fifth of these rounds, stops there.

Once ``make signoff`` went on past a failed ECO round (e6004db), the same
clone was resumed. Every stage before the ECO was up to date by content, the
round stopped on RSZ-0074 as before, and the command and the own checks then
judged the finish stage's database::

    ECO stage failed: sign-off judges the finish stage's database
    SIGNOFF OPEN trento_cse (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults
    own checks passed: scan-shift four-state-final check-cells check-clock-tree check-ir

The target exits with status 2 for the ECO stage.

Next
----

The misses share a cause: logic placed in the narrow channels between the
SRAMs and west of the free rings, with its clock and data wires crossing the
macros. Placement blockages over those channels, and a tree built after a
first global route of the clock nets, come next.
