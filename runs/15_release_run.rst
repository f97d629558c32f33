Release run of the rebuilt block
================================

``make signoff`` from a clean clone of b0c5df4, with an empty build folder,
started at 10:15 UTC. It carries the three changes of this round: the
engine's registered step controls (f74475a), the half-open ways in the north
band (d108291, record 12) and the clock tree built by script (54e5746,
record 13), with the detailed route uncapped and the ECO round on the
release thread count (b0c5df4). Every stage ran on 8 threads. The machine
was shared with trials of 2 to 6 threads and hand-off work of 4 threads.

Stages to global route
----------------------

.. list-table:: Stage times and peak memory
   :header-rows: 1

   * - Stage
     - Wall time
     - Peak memory
   * - Synthesis
     - 61 s
     - 0.4 GB
   * - Floorplan, grid
     - 12 s, 68 s
     - 0.5 GB, 1.5 GB
   * - Global placement
     - 389 s
     - 1.7 GB
   * - Placement, scan stitch
     - 68 s, 6 s
     - 1.4 GB, 0.3 GB
   * - Clock tree
     - 189 s
     - 1.8 GB
   * - Global route with repairs
     - 2,095 s
     - 2.9 GB
   * - Recover
     - 99 s
     - 2.0 GB

Synthesis gave 56,332 cells with 12,650 flops. The tree stage built 101 leaf
buffers and 492 gate clones, and levels of 120, 24, 5 and 1 buffers above
them::

    cts: 101 leaf buffers and 492 gate clones
    cts: core_clk levels of 120, 24, 5, 1 buffers, leaves up

.. list-table:: Against record 11's release build (ps, SS unless named)
   :header-rows: 1

   * - Figure
     - Record 11
     - This run
   * - core_clk at the tree stage, earliest to latest register
     - 339.4 to 468.3
     - 227.0 to 332.3
   * - core_clk on global routes, before repair
     - 345.6 to 605.1
     - 226.2 to 332.5
   * - Setup before repair at global route, WNS / TNS
     - -280.8 / -129,709.8
     - -30.1 / -573.7
   * - Hold before repair at global route, SS / FF
     - -160.4 / -155.5
     - -82.7 / -54.8
   * - Hold buffers inserted at global route (RSZ-0032)
     - 5,988 delay cells and 4,273 at scan inputs
     - 1,123
   * - End of the global-route stage, setup / hold SS / hold FF
     - -236.4 / -17.8 / -22.5
     - +18.1 / +22.6 / +7.4
   * - After the recover stage, setup / hold FF
     - -38.9 / -5.2
     - +20.0 / +10.0
   * - Global-route stage
     - 6,399 s
     - 2,095 s

The tree's figures at the tree stage and on global routes differ by under
1 ps at both ends, where record 11's latest register moved by 137 ps. No
clock repair ran after the tree stage.

Detailed route
--------------

With no pass cap the router ended clean by itself after six passes::

    25225. 4639. 3723. 246. 3. 0.
    [INFO DRT-0267] cpu time = 05:06:15, elapsed time = 00:41:39, memory = 28863.99 (MB), peak = 31501.29 (MB)

Record 11's route of the old floorplan needed 41 passes to get down to one
short under the ways, in 6,146 s. This stage took 2,826 s in all at a peak
of 32.3 GB, with 701,021 um of wire (861,271 um in record 11) and 724,662
vias. On the flow's own extraction of the routed wires it reads setup
-4.1 ps at SS (TNS -6.2 ps), +179.8 ps at FF, and hold +14.0 ps at SS and
+4.0 ps at FF.

ECO round
---------

The finish stage (208 s) filled the block and streamed the GDS. The ECO
round's first session (122 s) found setup at -4.1 ps on the flow's
extraction and hold at +4.4 ps at FF. One threshold swap took setup to
+11.8 ps, 16 ports got their buffers and the slew repair added 9 buffers,
but the hold repair, with its 10 ps margin, added 422 delay cells
(RSZ-0064, "Unable to repair all hold checks within margin") to a block
that met hold. Its second session then had to route 2,997 nets again. Its
detailed route went 13,011 and 5,622 violations in two passes, then started
over after the router's retry and stood at 5,925 violations early in its
third pass, at about 12 minutes a pass, where record 11's round had gone
13,209, 1,034, 642. The round's global route was then thought to charge
none of the kept wires; record 16 shows that it does.

At 13:06 the kernel killed the round's router for memory::

    Out of memory: Killed process 9810 (openroad.bin) total-vm:32887352kB, anon-rss:31768604kB
    make[1]: *** [mk/backend.mk:80: build/flow/reports/eco.txt] Error 137
    ECO stage failed: sign-off judges the finish stage's database

The second session had run 4,120 s at a peak of 32.5 GB. The router held
31.8 GB, and beside it a second ``signoff run`` of the same
finish database had been started by hand in another clone, for an early
verdict, together with CI's run. That second run pushed the machine over
its 48 GB. It was a mistake of the run's set-up, not of the flow, and the
rule that follows is that nothing else runs beside a detailed route of
over 30 GB. As written, ``make signoff`` then judged the finish stage's
database and ran every own check and the hand-off.

Two flow changes follow from this round, neither of them in this run: the
tree stage now buffers the bare ports (d8feb26; a trial through global
route buffered 683 ports and ended at setup +19.9 ps and hold +3.7 ps at
FF), and the hold margins are 15 ps before routing and 2 ps in the ECO
round (fe94a10), from the 6 ps that routed wires took from hold at FF.

Sign-off of the finish stage's database
---------------------------------------

``make signoff``'s own ``signoff run`` (sha256 76f8efd9649f7f00 for the
database; the run by hand gave the same figures)::

    SIGNOFF FAIL trento_cse (not signed off): 25 passed; failed: clocks, record; open: slack, electrical

``clocks`` failed only on its pending row, which it found empty ("nothing
fails under the pending row trento_cse:clocks: remove the row"), and
``record`` because every figure moved from record 11's (``runs/signoff.csv``
still holds record 11's, since this run's ECO round did not end). Of the misses,
setup is 4.1 ps short on two endpoints, ten pins at FF are 5.3 ps over
Liberty's slew limit, and 16 ports meet logic unbuffered, which the ECO
round would have mended.

.. list-table:: Sign-off, record 11's ECO database against this run's finish database
   :header-rows: 1

   * - Figure
     - Record 11
     - This run
   * - Setup, func, SS / TT / FF (ps)
     - -33.6 (45 endpoints) / +26.7 / +59.0
     - -4.1 (2 of 26,886, g_engine[2].u_siphash.done to resolved_data[40]) / +125.1 / +176.1
   * - Setup, shift, SS (ps)
     - +331.7
     - +587.9
   * - Hold, SS / TT / FF (ps), both modes
     - +12.0 / +12.8 / +3.0
     - +11.7 / +6.9 / +1.2
   * - core_clk mean arrival at SS / TT / FF (ps)
     - 482.0 / 361.0 / 294.0
     - 263.1 / 201.0 / 165.9
   * - Farthest port register from the mean, SS / TT / FF (ps, limit 45.45)
     - 59.2 / 46.9 / 39.7
     - 34.6 / 27.1 / 22.7 (u_passthru.stage1_data[351])
   * - Clock-pin slew at TT (ps, limit 60)
     - 73.6, 48 pins over
     - 55.6 (u_result.context_held[788]), none over
   * - Slew over Liberty's limit
     - 45 pins at SS, 8 at TT, 47 at FF
     - 10 pins at FF (325.3 ps against 320 ps), none at SS or TT
   * - Ports without a buffer
     - none after the ECO round (19 before it)
     - 16
   * - Routing, LVS, DRC deck
     - clean
     - clean; 0 router violations
   * - Equivalence
     - passed
     - passed, with the 492 gate clones
   * - Static IR drop at the workload
     - 1.01 % VSS, 1.00 % VDD at 51.73 mW
     - 1.00 % VSS, 1.18 % VDD at 47.78 mW
   * - Wire, vias, cells
     - 864,474 um, 76,955 cells
     - 698,943 um, 712,312 vias, 64,791 cells (55.3 % of the core)
   * - Bench on the final netlist
     - 5.50 IPv4 and 8.51 IPv6 cycles a segment, latency 31
     - the same

Own checks on the finish database
---------------------------------

``make own-checks`` in the run: the scan shift passed on all eight chains
(12,650 flops, 809,600 flop bits, 0 mismatches), the four-state check
passed on the RTL and the final netlist and caught its three planted
faults, ``check-cells`` passed (SLVT 0.81 %, 526 of 64,791 cells; 55.26 %
utilization without fill; outline 1.2987 to 1), and ``check-ir`` passed at
1.25 times the 47.78 mW workload (59.72 mW, 27.50 mW of it the SRAM
estimate)::

    PASS  VDD  worst drop 10.55 mV, 1.51 % of 0.70 V at 1.25 x the workload (limit 3 %; 1.21 % at the workload itself, limit 2.4 %), at core_clk_root_level4_buffer_0 at (159.1920, 92.6100) um
    PASS  VSS  worst drop 8.91 mV, 1.27 % of 0.70 V at 1.25 x the workload (limit 3 %; 1.02 % at the workload itself, limit 2.4 %), at FILLER_650_2927 at (159.1920, 176.0400) um

The worst VDD drop sits at the clock tree's top buffer, a BUFx16f that
switches every cycle at the middle of the block. ``check-clock-tree``
failed on three pins inside the tree::

    FAIL  slew/func/TT  bar: 60 ps at every pin of the tree at TT; worst clock-pin slew 68.6 ps at core_clk_root_level3_buffer_3/A (BUFx16f_ASAP7_75t_L), over 14318 pins of the tree; worst at a register or SRAM clock pin 55.6 ps at u_result.context_held[788]$_DFF_P_/CLK; 3 pins over their limit
    PASS  port_arrival/core_clk/SS  bar: within 45.45 ps (5% of 909 ps) of the mean arrival 263.1 ps at the clock's registers; farthest 34.6 ps at u_passthru.stage1_data[351]$_DFF_P_/CLK (228.5 ps)
    MISS  insertion/core_clk/SS  aim: mean near 300 ps (270 to 330); min 227.5 mean 263.1 max 288.4 ps, skew 60.9 ps over 12550 registers

The three pins are level-3 buffer inputs on the top buffer's net, which
spans the block; sign-off reads slew at register pins only, where the
worst is 55.6 ps. The check's figures equal sign-off's to the 0.1 ps it
prints (mean 263.1 ps, 34.6, 27.1 and 22.7 ps at SS, TT and FF). The mean
insertion is now below the check's aim band of 270 to 330 ps, by 7 ps.

Hand-off and the end of the run
-------------------------------

The run's ``make handoff`` was the checkout's first version, whose timing
models came from OpenSTA's own writer: 11 of 17 read-backs passed, and the
models (worst setup difference +54.9 ps at TT, at ``core_rst_n``) and the
shift-mode SDC (core_clk mean 265.25 ps against sign-off's 263.13 ps at SS)
failed, as they had on record 11's database. ``make signoff`` ended at
13:44 UTC with exit 2, 3 h 29 min after it started, its ECO round killed.

The current target (842f8c6, boundary models fitted to the flat timing and
shift-mode SDC on sign-off's clock-gate views), run by hand on the same
finish database and sign-off parasitics in a clean clone of f902008, passed
all 17 read-backs in 15 min 17 s::

    PASS SS model against the flat block: worst difference setup -0.001 ps at ahb_hwdata[0], hold +0.001 ps at ahb_hrdata[22], all 5168 within 1.0 ps
    PASS shift_SS port slacks against the block's own SDC: worst difference setup +0.002 ps at ahb_hrdata[20], hold +0.001 ps at ahb_hrdata[22], all 5172 within 0.01 ps
    read-back: 17 of 17 passed

The models are exact only at the SDC's driving cell and load, since their
arcs are fitted on the top that reads them back.
