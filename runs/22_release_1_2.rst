Release 1.2: the scrubber that waits for segments, and the scan_out gates built in the stitch
=============================================================================================

This record covers the layout of release 1.2, built once for two changes:
the half-open table's scrubber no longer delays a segment, and the scan
stitch ends each chain in an AND2 gate with ``scan_en``, which release 1.1
added to release 1.0's routed database as an ECO (record 20). The flow's
stage scripts are otherwise those of release 1.0.

The scrubber
------------

The locked testbench's latency run now sends 5,000 lone IPv4 SYNs while the
scrubber walks (MAX_AGE 1, TICK_PERIOD 13, a register read, one SYN, its
descriptor and 4 to 12 idle cycles each). On the RTL of 6921623 three of
them took 33 cycles from the accepted beat to the descriptor, over the
limit of 32::

    SYN latency 31 cycles while the scrubber walks: 4824 SYNs
    SYN latency 32 cycles while the scrubber walks: 173 SYNs
    SYN latency 33 cycles while the scrubber walks: 3 SYNs
    ERROR at 300824.120 ns, core cycle 330940: SYN latency 33 cycles while the scrubber walks is over 32

A scrub read went in any cycle in which no segment waited in the slots. It
then holds its set through the compare and decision cycles and may write
the ways in the second, so a segment that the result stage handed over one
or two cycles later waited for it. The same happened under backpressure,
where a scrub could enter the decision queue behind a stalled segment and
stay ahead of the segments after it.

A scrub read now also waits while a segment is near: offered
(``resolved_valid``), being taken from an engine (``resolved_next``, the
result stage's take), in the compare cycle, or in the decision queue
unless it fires in that cycle. With that, all 5,000 lone SYNs took 31
cycles, and the sustained rates stayed within rounding:

.. list-table:: Testbench figures, RTL before and after
   :header-rows: 1

   * - Figure
     - 6921623
     - 95bf597
   * - Lone SYNs while the scrubber walks, worst
     - 33 cycles (3 of 5,000), FAIL
     - 31 cycles (5,000 of 5,000)
   * - ``syn_latency_cycles``
     - 33
     - 31
   * - IPv4 / IPv6 cycles per segment at four engines
     - 5.5021 / 8.5066
     - 5.5021 / 8.5095
   * - Coverage, lines and branches
     -
     - 914 of 914, 321 of 322
   * - Mutants, all and control
     -
     - 30 of 30, 19 of 20

The IPv6 rate moved by 0.03 %, and its cause was not traced. Both rates
scale to the same 3.67 and 5.67 cycles at six engines.

``make scrub-delay`` is a new check of the cause rather than of one case.
Two copies of ``cse_halfopen`` run side by side in Verilator on the same
random traffic and backpressure for 1,000,000 cycles: one whose scrubber
never walks and one whose scrubber always walks, with MAX_AGE 15 so that no
entry expires and a scrub only reads. Every segment output must agree in
every cycle::

    SCRUB DELAY cycles 1000000, segments decided 114796 (60339 SYN, 54457 ACK), scrub reads 77215, cycles with a walk under way 997940
    SCRUB DELAY segments offered with a scrub in flight 3797, 488 of them on the scrub's set
    SCRUB DELAY PASS

On a copy whose scrub reads ignore the segments near (the old rule) it fails
at cycle 2,147 (``make scrub-delay-fault``), and it caught each of the five
terms of the new condition removed alone, the last at cycle 5,767 with seed
1 and by cycle 64,635 over seeds 1 to 20. Seeds 1 to 100 pass on the RTL.

The scan_out gates
------------------

Record 20 placed the eight gates in the fill beside the port buffers of a
routed block. The stitch stage now creates them (``scan_out_gate_0`` to
``scan_out_gate_7``) between each chain's last flop and its port, with
their second input on the first buffer of ``scan_en``, and places each at
its pin; the clock tree stage then buffers the port and legalizes both, as
for every other port. The chain trace passes a gate at its A input, so the
chain report keeps its polarity::

    stitch: 12650 flops on 8 chains, written to build/flow/reports/scan_chains.txt
    # chain 3: 1792 flops, scan_out[3] inverted 0
    # chain 7: 100 flops, scan_out[7] inverted 0

The four-state check now judges ``scan_out`` outside shift on every run
(it did so only on release 1.1's patched copy), and a planted fault ties
the scan enable input of ``scan_out_gate_2`` high in a netlist copy, which
it must catch. On the clock tree stage's netlist of this run both held::

    PASS  netlist build/cts_netlist/cts.v, scan_out outside shift
    PASS  scan fault, B of scan_out_gate_2 tied high in build/cts_netlist/cts.v, caught as scan_out[2] not 0 outside shift

The hand-off writers state the gated outputs, as release 1.1's patched
copies did. ``make signoff`` no longer runs an ECO release, and
``eco/`` holds release 1.1's files, which run at 6020a72.

The layout
----------

A clone of 40bb8b7 whose ``build`` linked to an empty folder under
``/var/cache`` ran ``make final`` on 8 threads from 19:20 to 00:21 UTC. The
CI run of the same code and two four-state runs ran beside it until 20:28,
so the stage times are not comparable with record 21's. The clone then
moved to 9223e74, which changes no input of any stage (``git diff
40bb8b7 9223e74 -- flow rtl constraints design.json macros mk/backend.mk
Makefile`` is empty), and ``make final`` there rebuilt nothing.

.. list-table:: Stages (from the stage logs)
   :header-rows: 1

   * - Stage
     - Elapsed
     - Peak memory
     - Result
   * - Synthesis to scan stitch
     - 19:20 to 19:37
     - 1.7 GB
     - 56,337 cells after synthesis, 12,650 scan flops on 8 chains
   * - Clock tree
     - 916 s
     - 1.8 GB
     - setup +39.9 ps at SS (placement estimate)
   * - Global route with repairs, recovery
     - 5,316 s and 153 s
     - 3.0 GB
     - setup +20.5 ps at SS, hold +15.0 ps at FF (global-route estimate)
   * - Detailed route
     - 5,839 s
     - 32.5 GB
     - 25,377 violations after the first pass, 0 after the last
   * - Finish
     - 355 s
     - 3.2 GB
     - setup -11.7 ps at SS, hold -1.7 ps at FF (flow's extraction)
   * - ECO round: repair, route of 71 nets
     - 255 s, 4,153 s
     - 35.0 GB
     - setup +10.7 ps at SS, hold +1.7 ps at FF; 0 routing violations

The ECO round added 14 cells, resized one, swapped 3 in threshold and
routed 71 nets in one session; no pin lost its access (no DRT-1231 in
either route). Global route spent most of its 89 minutes in hold repair.

Sign-off
--------

``signoff run signoff/trento_cse.toml`` on the final database (00:23 to
01:10 UTC) ended ``SIGNOFF FAIL trento_cse (not signed off): 27 passed;
failed: slack, clocks; not applicable: frozen, antenna, rebuilt, levels,
faults``. The clock-pin slew at TT missed its bar on 6 pins::

    fail slew/func/TT: 60.758 ps (at most 60), engine_message[149]$_DFF_P_/CLK; 6 of 12650 pins over

and hold missed at FF::

    FAIL  slack        34 of 36 items passed, 317 s
            fail hold/func/FF: -0.003086 ns (at least 0), pt_in_data[496] to u_passthru.stage1_data[496]$_DFF_P_/D; 13 of 26851 endpoints miss, by 0.02533 ns in all
            fail hold/shift/FF: -0.003086 ns (at least 0), pt_in_data[496] to u_passthru.stage1_data[496]$_DFF_P_/D; 13 of 26843 endpoints miss, by 0.02533 ns in all

.. list-table:: Worst slack on sign-off's extraction (ps)
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF
     - Hold SS / TT / FF
   * - func
     - +9.2 / +130.7 / +181.4
     - +2.1 / +0.9 / -3.1
   * - shift
     - +525.9 / +619.8 / +675.7
     - +2.1 / +0.9 / -3.1

lock, placement, size, structure, design, bench, crossings, grid,
coverage, equiv, macros, parasitics, electrical, corners, gatesim, lvs,
power, mutants, ir, rtl, routing, drc, exceptions, constrained, sdc, goals
and record (27 of 27 items against release 1.1's figures) passed. The input budget of
``pt_in_data[496]`` is taken at a reference register behind a clock gate
clone (``u_handoff.queue_second_data[74]``, clock at 175.5 ps), while the
pass-through register is clocked at 219.6 ps from a leaf buffer on a later
branch, so the 44 ps between them and the 8 ps hold uncertainty leave
-3.1 ps through two buffers.

With sign-off's parasitics on disk, ``make final`` ran the ECO round again,
as its stamp asks. It read the SS and FF parasitics of sign-off and
reported::

    eco: 0 slew and capacitance violations
    eco: 0 nets in routing violations:
    eco: no violations, the database stays as it is

So the flow's own timing of this path disagrees with sign-off's by at least
3.1 ps at FF, and the repair never ran. The cause of the disagreement was
not found in this run. Both misses are listed in ``signoff/pending``.

Own checks
----------

``make scan-shift`` passed on the final netlist (8 of 8 chains).
``make four-state-final`` passed on the RTL and the final netlist, with
every ``scan_out`` bit known and 0 outside shift, and caught all its
planted faults, the open gate among them::

    PASS  scan fault, B of scan_out_gate_2 tied high in build/flow/final.v, caught as scan_out[2] not 0 outside shift
    FOUR-STATE CHECK PASS

``make check-cells`` passed: 923 SLVT of 69,565 cells (1.33 %), outline
1.2987 to 1.

Not run on this database: the clock-tree and IR checks, the
hand-off, ``signoff run --release`` and ``--record`` (``runs/signoff.csv``
still holds release 1.1's figures).
