The scan_out ECO of release 1.1 on release 1.0's routed database
================================================================

Release 1.0 drives every ``scan_out`` bit from its chain's last flop, which
no reset clears. The pins are unknown after reset until a chain is shifted,
and in functional mode they toggle with functional data. The RTL ties
``scan_out`` to zero, so only the chains that the flow stitches after
synthesis make the layout differ from it. Release 1.1 gates each bit with
``scan_en`` in the layout of release 1.0, as a functional ECO, and this
record covers its design and its first run on release 1.0's database.

The run started from a copy of the build of release 1.0's release run
(record 19), on which the stamps of release 1.0 matched, so only the ECO
and its checks ran. It is not a run from a clean checkout, and release 1.1
is not declared on it.

The change as designed
----------------------

Each ``scan_out[k]`` pin is driven by a port buffer (``BUFx2``) in the top
row, beside the pin, whose input net is the chain's last flop (``QN``),
shared with that flop's functional loads. The ECO puts an
``AND2x2_ASAP7_75t_L`` between that net and the port buffer:

- A: the chain's last net, as before; the flop's functional loads are not
  touched.
- B: the ``scan_en`` branch nearest to the gates.
- Y: a new net ``scan_out_gated_k`` into the port buffer, which stays, so
  every port keeps its buffer and no cell is removed.

Outside shift ``scan_en`` is low and the pin is zero. In shift the gate
passes the chain without inversion, so ``reports/scan_chains.txt`` keeps
its polarity, and the ECO's chain report is byte-equal to release 1.0's.

The gates sit in the top row right beside their port buffers, in sites
that only fill covered (eight ``DECAPx4`` to ``DECAPx10`` cells are taken
out and the leftover sites filled again after routing). No other cell
moves. ``eco/scan_out.tcl`` finds the port buffers, the chain ends and the
free sites by query, right of the buffer first, and fails if neither side
of a buffer has such sites.

The ``scan_en`` branch is found by walking the enable's tree of plain
buffers from the port and taking the buffer nearest to the gates:
``load_slew7619`` (``BUFx6f``) at (116.2, 187.4) um, 3.1 um from the
gates, whose net ``net7611`` already drives 13 scan enables. Both modes hold
``scan_en`` at a constant by case analysis, so the tree carries no timed
path and shift timing does not move through it; the branch gains eight
inputs of about 0.6 fF.

Planned before the run, and set as goals of the ECO's sign-off
configuration: 8 cells added, none moved or removed, and 17 nets routed
again (the 8 chain ends, the 8 new gate outputs and ``net7611``).

The route
---------

The ECO runs in two OpenROAD sessions. ``eco/scan_out.tcl`` edits the
netlist, places the gates, takes the wires of the nine changed nets off and
writes the round's database. The second session is a copy of the flow's
ECO route (``flow/eco_route.tcl``), patched only to source a copy of the
chain tracer that passes the gates' A input. It carries the lessons of
records 16 to 19 as they are: the global route charges the kept wires,
and after DRT-1231 the session ends with status 3 and the route runs again
as a new process from the round's database, with that net's wires off. No
second router call is made in a stopped session.

From ``logs/eco_route.log`` (8 threads)::

    [INFO GRT-0018] Total wirelength: 476 um
    [INFO GRT-0014] Routed nets: 17
    Total          3906277           779            0.02%             0 /  0 /  0
    [INFO DRT-0199]   Number of violations = 52.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 0.
    elapsed 1349.15 s, peak memory 34181072 KB

No pin lost its access, so the route ran in one session. The detailed
router's passes still cover the whole block, which is why 17 nets take
22 minutes and 34 GB, close to the 30 minutes and 33.5 GB that the 829
nets of record 16's ECO round took. A first
attempt of the same session beside a sign-off run was ended by the kernel
at 32 GB (signal 9), so the ECO does not route beside a sign-off.

Sign-off
--------

``signoff run signoff/trento_cse_scan_out.toml`` (variant
``trento_cse-scan_out``, 927 s, peak 11.9 GB) passed 29 checks. Its one
failure was ``record``, since ``runs/signoff.csv`` had no rows for the
variant yet; they were then recorded with ``--record``. The [frozen] table
starts at release 1.0's final database and keeps ports, pins, pin order,
outline, placement, the clock tree and layers M8 and M9:

.. list-table::
   :header-rows: 1

   * - Figure
     - Planned
     - Measured
   * - cells_added
     - 8
     - 8
   * - cells_removed
     - 0
     - 0
   * - cells_moved
     - 0
     - 0
   * - cells_resized
     - 0
     - 0
   * - nets_rerouted
     - 17
     - 17

Every item of the table passed with 0 changes. The netlist and the logic
are left out of it, since the change adds gates and nets, and the base
layers, since the gates take sites in the first row.

Slack before and after
----------------------

Both columns are sign-off's figures on its own extraction: release 1.0
from its sign-off of record 19's build, the ECO from the run above.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ECO
   * - Setup, func, SS / TT / FF
     - +8.3 / +139.0 / +190.4 ps
     - +8.3 / +139.0 / +190.5 ps
   * - Setup, shift, SS
     - +531.9 ps
     - +532.1 ps
   * - Hold, both modes, SS / TT / FF
     - +8.3 / +6.3 / +2.0 ps
     - +10.4 / +6.3 / +2.1 ps
   * - Worst hold endpoint at SS
     - ``pt_in_side[57]`` into ``stage1_side[57]``
     - ``pt_in_side[60]`` into ``stage1_side[60]``
   * - core_clk mean arrival at SS, port spread
     - 295.3 ps, 38.4 ps
     - 295.3 ps, 38.4 ps
   * - Power, IR drop
     - 48.21 mW, 1.03 % VDD
     - 48.21 mW, 1.03 % VDD
   * - Cells, vias
     - 69,541, 749,393
     - 69,549, 749,470

``make eco-slack-moves`` times every endpoint of both databases in each
mode and corner on each one's sign-off parasitics and lists those whose
slack moved by more than 0.5 ps (``slack/moves.txt``). Of 40,565
endpoints, 35 to 54 moved in setup and 32 to 47 in hold. The 22 listed
first are the ``scan_out`` ports, context registers along the top edge, and
pass-through side registers at x 190 to 198 um and y 167 to 174 um with
the outputs that they drive. These sit beside the flop of chain 4's end
(``u_passthru.stage1_side[44]``, at (180.4, 178.5) um), whose net was
routed again to its gate 60 um to the west, and the rerouted ends of chains
3, 5 and 6 along the top. The largest moves::

    func_SS hold   u_passthru.stage1_side[57]/D      8.28 ->  11.09 ps
    func_SS hold   u_passthru.stage1_side[59]/D     17.88 ->  26.68 ps
    func_FF hold   pt_out_side[46]/D                 5.25 ->   4.70 ps
    func_TT setup  u_passthru.stage1_side[59]/D    248.74 -> 237.02 ps
    shift_SS setup scan_out[4]                    7760.21 -> 7726.58 ps

In functional mode the eight ``scan_out`` endpoints are constant now and
leave the timing (FF setup at ``scan_out[6]`` was +294.2 ps). In shift they
carry the gate and up to 34 ps more wire against 7.7 ns of slack.

The four-state run on both netlists
-----------------------------------

The four-state check of release 1.0 judges ``scan_out`` only in a scan
flush, so the ECO's copy of it (``eco/patches/four_state_scan_out.patch``)
adds a functional part before the flush. After the first reset's
judgement, which is unchanged, the bench sends one-beat IPv4 SYNs and the
peers' ACKs, returns the IDs, reads the registers over AHB, then resets the
core domain alone and the fabric domain alone under that traffic. Every
``scan_out`` bit must be known and 0 at every falling clock edge from the
first cycle after each reset release until the flush.

On release 1.0's final netlist the run fails at that check and passes
every other one (``make eco-four-state-base``, 10 min)::

    PASS  rtl
    PASS  fault 0, 'ctx_valid <= 1'b0;' removed in rtl/cse_handoff.sv, caught as control output ctx_valid
    PASS  fault 1, 'beat_data <= '0;' removed in rtl/cse_handoff.sv, caught as data output synack_tdata
    PASS  fault 2, '.enable(rst | tick),' changed in rtl/cse_regs.sv, caught as register tick_count
    PASS  netlist build/flow/final.v
    FAIL  netlist build/flow/final.v, scan_out outside shift: scan_out[0], scan_out[1], scan_out[2],
          scan_out[3], scan_out[4], scan_out[5], scan_out[6], scan_out[7] not 0 outside shift
    PASS  scan fault, scan_in[3] driven unknown in build/flow/final.v, caught as scan output scan_out[3]
    PASS  scan fault, SI of synack_tdata[38]$_SDFF_PN0_ cut in build/flow/final.v, caught as scan output scan_out[5]
    FOUR-STATE CHECK FAIL

.. list-table::
   :header-rows: 1

   * - Part of the run
     - Samples of all 8 bits
     - Release 1.0 netlist, bits unknown / at 1
     - ECO netlist, bits unknown / at 1
   * - After the reset of both domains (from 43.7 ns)
     - 4,501
     - 3,422 / 29,159
     - 0 / 0
   * - While ``core_rst_n`` is low
     - 60
     - 0 / 362
     - 0 / 0
   * - After the core reset (from 3,086.7 ns)
     - 3,894
     - 0 / 26,232
     - 0 / 0
   * - While ``fab_rst_n`` is low
     - 60
     - 0 / 386
     - 0 / 0
   * - After the fabric reset (from 5,724.8 ns)
     - 1,105
     - 0 / 6,586
     - 0 / 0

Chain 0 ends on ``u_regs.access_wdata[12]``, which has no reset, so its bit
stays unknown until written; the others read 1 or toggle with data.

On the ECO's final netlist the same run passes (``make eco-four-state``,
11 min), with the same samples and none of them unknown or at 1::

    PASS  netlist build/eco_scan_out/final.v
    PASS  netlist build/eco_scan_out/final.v, scan_out outside shift
    PASS  scan fault, scan_in[3] driven unknown in build/eco_scan_out/final.v, caught as scan output scan_out[3]
    PASS  scan fault, SI of synack_tdata[38]$_SDFF_PN0_ cut in build/eco_scan_out/final.v, caught as scan output scan_out[5]
    FOUR-STATE CHECK PASS

The traffic is narrow: one-beat IPv4 SYNs and their ACKs, the IDs given
back, register reads over AHB and one seed, with each domain reset once at
one phase. After the second and third resets only ``scan_out`` is judged.
A throwaway netlist whose gates took ``seg_tvalid`` in place of the enable
branch gave its first wrong bit at 2,318.7 ns, after the reset judgement's
window had ended, which is why the traffic is there.

Own checks on the ECO's database
--------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``eco-scan-shift``
     - 8 of 8 chains, 12,650 flops, 4,878 ``scan_out`` bits and 809,600 flop bits compared, 0 mismatches, 0 unknown (57 s)
   * - ``eco-check-cells``
     - PASS: SLVT 0.94 %, utilization 55.97 %, outline 1.2987 to 1
   * - ``eco-check-clock-tree``
     - PASS on sign-off's parasitics of the ECO: core_clk mean 295.3 ps at SS, port registers within 38.4 ps (bar 45.45), clock-pin slew 51.0 ps at TT
   * - ``eco-check-ir``
     - PASS at 1.25 x 48.21 = 60.26 mW: 1.32 % VDD (9.21 mV at ``place6137``), 1.16 % VSS (8.15 mV)

The same figures as release 1.0's, since the gates sit in fill and take no
clock.

Hand-off
--------

``make eco-handoff`` built the views from the ECO's database and sign-off's
parasitics of it, and all 17 read back (``handoff/MANIFEST.txt``)::

    trento_cse.lef     PASS LEF read back: every pin where the database has it, 0 moved
    trento_cse.v       PASS netlist read back: 69557 instances as in the database, 0 physical-only
    trento_cse_SS.lib  PASS SS model against the flat block: ... all 5152 within 1.0 ps
    trento_cse_func_SS.sdc  PASS func_SS port slacks against the block's own SDC: ... all 5156 within 0.01 ps
    trento_cse_shift_SS.sdc PASS shift_SS port slacks against the block's own SDC: ... all 5172 within 0.01 ps
    build/eco_scan_out/handoff/trento_cse.lef: every pin and obstruction as in release 1.0's build/handoff/trento_cse.lef

The LEF abstract is byte-equal to release 1.0's, which holds no date or
path, so every pin and obstruction is the same. The models and functional
SDCs have 16 port slacks fewer than release 1.0's (5,152 and 5,156 against
5,168 and 5,172), the rise and fall of the eight ``scan_out`` bits, which
are constant in functional mode. The models are written by a patched copy
of the model writer, which states in each header that ``scan_out[7:0]`` are
zero with no arc in functional mode and carry the chains in shift, and
which stops if the functional boundary table times any ``scan_out`` bit (on
release 1.0's tables it stopped, which is its bad input seen once). The
patched SDC writer puts the matching comment at the ``scan_out`` budgets of
each mode.

``make eco-handoff-faults`` on the views of the ``make signoff`` run below
caught all eight planted faults of release 1.0's hand-off, and the LEF
comparison failed on the planted LEF with one pin moved::

    handoff faults: 8 of 8 caught
    17c17
    <         RECT  46.176 188.23 46.2 188.73 ;
    ---
    >         RECT  47.176 188.23 47.2 188.73 ;
    LEF comparison: CAUGHT the LEF with a pin moved

The make targets
----------------

``make eco-scan-out`` then ran the ECO again through its recipe, from the
same start (1,409 s: the first session 30 s, the route 1,368 s at a peak of
34.4 GB). Its DEF and netlist are byte-equal to the first run's and its
database has the hash that sign-off recorded, so the sign-off above holds
for it. The GDS differs in its header, since the stream writes the date
(two streams of one DEF differ in 292 header bytes).

Last, ``make signoff`` ran on the same build (19:59 to 21:12 UTC, 4,371 s,
8 threads), where the stamps of release 1.0 matched through its ECO round,
so it ran everything after that round. A first try found that the ECO
stage's stamp inputs, under the name of release 1.0's, had replaced them,
so that ``make final`` ran release 1.0's round again; they got a name of
their own before this run. The run's summary::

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

Both sign-offs now pass ``record`` against the rows recorded above. The
ECO's DEF is again byte-equal to the first run's.

.. list-table::
   :header-rows: 1

   * - Part
     - Time (UTC)
     - Minutes
   * - ECO, alone
     - 20:01 to 20:25
     - 23
   * - Both sign-offs, side by side
     - 20:25 to 20:48
     - 23
   * - Own checks of both releases, beside both hand-offs
     - 20:48 to 21:12
     - 24

With release 1.0's flow through its ECO round, 3 h 28 min in record 19's
release run, a run from a clean checkout would take about 4 h 40 min.

``signoff run signoff/trento_cse_scan_out.toml --release`` on the results
of that run (21:17 to 21:36 UTC) gave the same verdict under the release
bars::

    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS trento_cse-scan_out: 30 passed; not applicable: antenna, rebuilt, levels, faults

Not run
-------

``make signoff`` from a clean checkout, which is the release run of
release 1.1, has not run, so release 1.1 is not declared, and the
``--release`` run above is on scratch results, not on a release run's. The
ECO's route still works over the whole block (23 minutes and 34 GB for 17
nets), which is why nothing heavy runs beside it.
