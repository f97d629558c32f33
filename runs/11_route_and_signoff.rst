Detailed route, finish and sign-off of the cloned tree
======================================================

This record carries the release build of record 10 (clock-gate clones,
global-route stage and recover stage, 76,498 cells) through detailed
routing, the finish stage and a full sign-off run, then through the ECO
stage and a second sign-off run. All stages ran in the release build's
folder on 8 threads, the ECO stage on 4.

Detailed route
--------------

Record 10's route of the same database reached one short on M2 by its 37th
pass and could not clear it in passes of up to 21 minutes each. The route
stage now stops after 41 passes and writes its database with what is left
(c3bd88d); the ECO stage takes the nets of any remaining violation off and
routes them again. At a fixed thread count the router repeats itself, and
the counts matched record 10's pass for pass::

    41376 9783 7956 919 228 129 117 110 77 53 35 15 15 5 5 5 4 ... 2 1 1 1 1
    [INFO DRT-0267] cpu time = 08:39:04, elapsed time = 01:36:22, memory = 28798.41 (MB), peak = 33961.94 (MB)

The stage took 6,146 s at a peak of 34.8 GB, with 861,271 um of wire and
888,606 vias. The one violation left::

    violation type: Short
        srcs: net:u_parser.edge_beat\[547\] net:net15159
        bbox = (98.1850, 4.3920) - (98.2670, 4.4100) on Layer M2

On the flow's own extraction of the routed wires the stage reads:

.. list-table:: Route stage, OpenROAD extraction (ps)
   :header-rows: 1

   * - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - SS
     - -79.6
     - -4,920.7
     - +1.1
   * - FF
     - +65.4
     - 0
     - -9.3

The worst setup path runs from ``u_parser.edge_beat[16]`` to
``u_parser.g_stage[0].held[467]``, the path that led at global route too
(-38.9 ps there). Routed wires cost it about 40 ps. The finish stage took
232 s and streamed the GDS.

Sign-off of the finish stage's database
---------------------------------------

``make signoff-command`` on f1e4a5d's checkout, on the finish stage's
database. This is the first routed sign-off since record 07.

.. list-table::
   :header-rows: 1

   * - Figure
     - Record 07
     - This run
   * - Setup, func, SS
     - -483.7 ps, 2,600 endpoints
     - -79.6 ps, 180 of 26,088 endpoints (u_parser.edge_beat[16] to g_stage[0].held[467])
   * - Setup, func, TT and FF
     - -268.9 and -213.3 ps
     - +24.1 and +57.9 ps
   * - Hold, FF (both modes)
     - -301.8 ps
     - -9.3 ps, 19 endpoints (load_segment[268] to engine_message[1356])
   * - Hold, TT and SS
     - -296.2 and -294.1 ps
     - -0.6 ps at TT (2 endpoints), +1.1 ps at SS
   * - Port registers from the mean, core_clk (limit 45.45 ps)
     - 107 ps at SS, 1,696 of 2,757 over
     - 58.7 ps at SS and 46.4 ps at TT, 1 register over (ctx_data[455]); 39.3 ps at FF
   * - Clock-pin slew at TT (limit 60 ps)
     - 189.5 ps, 71 pins over
     - 75.5 ps, 42 of 12,494 pins over (u_result.context_held[348])
   * - Slew at SS
     - 835 pins over, worst 1.617 ns
     - 39 pins over, worst 346.2 ps against 320 ps (_52539_/A3)
   * - Ports without a buffer
     - (not judged then)
     - 19 ports
   * - Routing and LVS
     - clean
     - the one short above
   * - Static IR drop
     - 1.05 %
     - 1.01 % VSS, 1.00 % VDD at 51.7 mW
   * - Wire
     - 979,669 um
     - 861,271 um
   * - Equivalence
     - passed
     - passed, with the six clock-gate clones (12,494 registers' clocks proved)

The verdict was SIGNOFF FAIL: 23 passed; failed: routing, lvs, record;
open: slack, clocks, electrical. ``record`` failed because setup, hold and
wire length moved from record 07's figures in ``runs/signoff.csv``.

The electrical check now asks for a buffer or pad at each port that
switches. Nineteen ports met logic directly: the AHB address, select,
ready and transfer-type inputs behind an AND3, the two resets and
``ctx_ready`` and ``synack_tready``, and five ``scan_out`` ports driven by
their chains' last flops. Synthesis had wired these ports straight to
their logic, and no stage of the flow buffers ports. (The message of
214b41b blames setup repair for taking port buffers off; the synthesised
netlist shows that they were never there.)

Own checks on the same database (``make own-checks``, run beside the
command): the scan shift passed on all eight chains (12,494 flops, 0
mismatches), the four-state check passed on the RTL and the final netlist
and caught its three planted faults, and SLVT stood at 2.19 %. The clock
check's insertion figures of that run were timed without wires (see the
weak points). The IR check failed on its inputs, since it ran
before the command had written its report. Run again afterwards, it
passed: at 1.25 times the workload's 51.72 mW (64.65 mW, 27.50 mW of it the
SRAM estimate) the worst drop was 8.98 mV (1.28 %) on VDD and 9.02 mV
(1.29 %) on VSS, against 3 %.

ECO stage
---------

Record 08's round changed 18 % of the nets and cost as much routing as the
whole block. Two changes keep it small:

- Setup repair now swaps threshold first and upsizes second, and neither
  buffers nor clones (f1e4a5d). An LVT cell and its SLVT twin share a
  footprint and pins, so a swap keeps every wire. On record 07's database
  (4 threads) the swaps alone took setup at SS from -483.7 to -180.7 ps in
  182 s, SLVT from 0.5 to 3.9 %; upsizing then took it to -122.0 ps.
- Each port that feeds, or is driven by, a cell other than a buffer,
  inverter or delay cell gets a BUFx2 beside its pin, and the nets of the
  route stage's remaining violations lose their wires, so that the round
  routes them again (214b41b). The slew repair on the extracted wires has a
  10 % margin.

The round's first session on this database, with sign-off's parasitics,
took 204 s:

.. list-table:: ECO round, sign-off's extraction with placement estimates for changed nets (ps)
   :header-rows: 1

   * - Step
     - Setup SS
     - Hold FF
     - Cells
   * - start
     - -79.6
     - -9.3
     - 76,518 (20 port buffers)
   * - slew repair, threshold swaps
     - -32.8
     - -9.3
     - 76,544
   * - upsizing, hold repair
     - -26.4
     - +10.0
     - 76,955

It added 457 cells (20 at ports), resized 18 and swapped 36, and left
3,846 nets to route.

The second session took 3,974 s at a peak of 33.6 GB. Its global route of
the 3,846 nets ended with no overflow (2.03 % usage; the usage counts only
the routed nets, since the kept wires come off the resources, record 16). The detailed route spent 8.0 minutes
on pin access and then converged in seven passes, which on 4 threads took
22.3, 20.7, 4.6, 2.9, 0.5, 0.2 and 3.2 minutes::

    violations by pass: 13209 1034 642 41 4 4 0

No pin lost its access point (DRT-1231) and no antenna was left. On the
flow's extraction of the result:

.. list-table:: After the ECO round, OpenROAD extraction (ps)
   :header-rows: 1

   * - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - SS
     - -33.6
     - -371.9
     - +12.0
   * - FF
     - +66.6
     - 0
     - +3.3

Routed wires on the changed nets cost the worst path 7.2 ps against the
session's placement estimates. The stage wrote 76,955 cells and
10,834.1 um2, SLVT at 2.2 %. ``11_final.png`` is the ECO stage's layout,
drawn from its GDS by ``flow/stream_gds.py``.

Sign-off of the ECO stage's database
------------------------------------

``signoff run signoff/trento_cse.toml --record`` on 214b41b's checkout, on
the ECO stage's database, wrote ``runs/signoff.csv`` afresh (so ``record``
reads N/A in this run) and ended::

    SIGNOFF OPEN trento_cse (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Finish database
     - ECO database
   * - Setup, func, SS
     - -79.6 ps, 180 endpoints, -5,025 ps in all
     - -33.6 ps, 45 of 26,088 endpoints, -417.8 ps in all
   * - Setup, func, TT and FF
     - +24.1, +57.9 ps
     - +26.7, +59.0 ps
   * - Setup, shift, SS
     - +351.4 ps
     - +331.7 ps
   * - Hold, worst over modes
     - -9.3 ps at FF (19 endpoints), -0.6 ps at TT
     - +3.0 ps at FF (an output), +12.0 ps at SS, +12.8 ps at TT
   * - Port registers from the mean, core_clk
     - 58.7 ps SS, 46.4 ps TT, 39.3 ps FF
     - 59.2 ps SS, 46.9 ps TT, 39.7 ps FF (ctx_data[455] alone over 45.45 ps)
   * - Clock-pin slew at TT
     - 75.5 ps, 42 pins over 60 ps
     - 73.6 ps, 48 pins over
   * - Slew over Liberty's limit
     - 39 pins SS, 21 TT, 39 FF
     - 45 pins SS, 8 TT, 47 FF (worst 368 ps at engine_message[628]/D)
   * - Ports without a buffer
     - 19
     - 0
   * - Routing, LVS, DRC
     - one short
     - clean; DRC's deck on 95 of 475 windows, 16 stock rules not judged
   * - Static IR drop at the workload
     - 1.01 % VSS, 1.00 % VDD
     - 1.01 % VSS, 1.00 % VDD at 51.73 mW
   * - Cells, wire
     - 10,786 um2, 861,271 um
     - 10,834 um2, 864,474 um

The worst setup path now launches from ``g_engine[3].u_siphash.step[4]``,
whose clock arrives at 510.8 ps against 451.7 ps at the capturing
``v3[10]``, and its data runs through two wide nets: ``_80469_``
(AND2x2, 32 loads, 189.8 ps) and ``_80657_`` (INVx1, 12 loads,
189.2 ps). Upsizing did not reach them, and the round buffers nothing.

The own checks on the ECO's database passed: the scan shift on all eight
chains (12,494 flops, 0 mismatches), the four-state check, SLVT at 2.24 %,
the clock-tree check's bars (its insertion figures of that run were wrong,
see below), and the IR check at 1.25 times 51.73 mW (64.67 mW).

The new check of the route stage's report was fed two bad inputs, each in
a session of its own on a copy of the finish database (2 threads): with no
report the session stopped with ``no detailed-route report .../drt_drc.rpt``,
and with a report that names a net the block lacks it stopped with
``... names net net:no_such_net, which the block does not have``.

Weak points
-----------

- The clock-tree check and sign-off disagreed. On the same database the
  check put core_clk's port registers at 253.9 to 327.4 ps at SS, where
  sign-off put them at a mean of 482 ps, and the check's worst clock-pin
  slew at a register was 20.5 ps at SS, where sign-off read 73.6 ps at TT.
  The check had run before sign-off wrote its report, so it could not take
  sign-off's parasitics and extracted its own; OpenRCX keeps those in the
  database, the check never read them into the timer, and the tree was
  timed with no wires (the core_clk net read 0 fF of wire). Written out,
  its extraction equals sign-off's SPEF but for the date line. The check
  now writes and reads back its extraction, fails when a clock port has
  no parasitics, and takes sign-off's parasitics as soon as sign-off's copy
  of the layout is the same database (fb588f2). Run again on the ECO's
  database with sign-off's parasitics it reads core_clk at SS at 431.1 to
  569.4 ps, mean 490.8 ps (the aim of near 300 ps missed), port registers
  431.1 to 524.0 ps (92.8 ps apart), and 79.1 ps at
  ``u_result.context_held[348]/CLK``, sign-off's SS figure. The remaining
  few ps against sign-off come from the definition: sign-off takes the
  middle of the derated early and late arrivals, the check the late
  arrival without derates. The check still measures SS and FF only, while
  sign-off judges clock-pin slew at TT.

  The new failure was seen once on a bad input: one session of the check
  (``run_session`` of ``scripts/check_clock_tree.py``, func at SS, on the
  ECO's database) was given sign-off's SS SPEF with the ``core_clk`` net
  cut out, and it failed with ``the func_SS session's parasitics leave out
  core_clk core_clk: its wires are not timed``. A header-only SPEF failed
  earlier, on the timer's own error (STA-1670). This fault is not yet part
  of ``make own-check-faults``.
- The ECO round's global route counts only the nets that it routes, as in
  record 08. It converged here because the round changed 5 % of the nets.
- The round reads sign-off's SPEF after it has buffered the ports, so the
  timer warns (STA-1651) that the moved pins are not on their old nets, and
  those few nets are timed on partial parasitics in the first session.
