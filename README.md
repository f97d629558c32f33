# Trento-CSE

Trento-CSE is the SYN-cookie connection-setup engine of one port of a
2x100 GbE NIC. It answers every TCP SYN with a SYN-ACK descriptor whose
sequence number is a SipHash-2-4 cookie, keeps the SYN's options in a
four-way half-open table when the port is not under flood, and turns every
returning ACK that carries a valid cookie into a connection: a 13-bit ID from
a free ring of 8,192 and a 512-bit context-init record for the RDMA engine.
Registers sit behind an AHB-Lite slave on the 400 MHz fabric clock, and the
receive DMA bus passes through the block in two register stages. The block is
hardened flat in ASAP7 at 1.1 GHz, with eight SRAM macros and four SipHash
engines (`NUM_ENGINES`, set from the first synthesis).

![Routed trento_cse of release 1.2 (record 24), cells in grey, the eight SRAMs named](runs/24_final.png)

**Release 1.2 is signed off.** `signoff run signoff/trento_cse.toml` on its
release layout ends SIGNOFF PASS with 29 items passed (record 24,
`runs/24_release_1_2_second_round.rst`), and so does the same command with
`--release` (29 passed) and with `--record` in a run of its own, whose
figures `runs/signoff.csv` now holds. That layout came from two calls of
`make signoff` at 09e8c1b, the second of which ran the ECO round again on
sign-off's parasitics of the first call's layout (record 23); record 24's
second round ran on 8 threads on a copy of record 23's build. The ECO stage
now runs its rounds within one call, each on the extraction of the layout
that the round before it routed (below). One `make signoff` from a clean
checkout of f692b0f, on 8 threads, routed two rounds and its sign-off
ended SIGNOFF PASS with 29 items passed (record 25); its own checks'
verdicts are not in that record.
Release 1.1, at 6020a72, is signed off too (`runs/21_release_run.rst`).

Release 1.2 is one layout for two changes. The half-open table's scrubber
no longer delays a segment: a scrub read waits while a segment is offered,
being taken from an engine, in the compare cycle or in the decision queue,
so a lone IPv4 SYN takes 31 cycles to its descriptor while the scrubber
walks (the locked testbench's latency run; 33 before). The scan stitch ends
every chain in an AND2 gate with `scan_en`, so `scan_out` is 0 outside
shift in the layout itself. Release 1.1 (6020a72) added the same gates to
release 1.0's routed database as an ECO; its scripts, configuration and
patches stay in `eco/`, outside the build and CI, and run at 6020a72.
Release 1.0 is at 5ce5dc9 (`runs/19_release_run.rst`).

The flow's ECO stage repairs the routed database in rounds. A round times
input budgets as sign-off does: the SDC takes the inputs' reference register
at the mean clock arrival of every corner that a session loads, so the
flow's two-corner sessions and sign-off's one-corner sessions take
different registers, 4.8 ps apart at FF on record 22's layout. The round
charges that difference to every hold path from an input port. It starts
when such a path holds under 1 ps, or on any other miss, and then gives
each such path under 5 ps a delay cell; it also sizes up any clock leaf
whose loads see more than 73 ps of slew at SS. A round's route lays new
wires beside nets that the round left alone and so changes their coupling,
so each round reads the extraction of the layout that the one before it
routed, and the rounds go on until one finds nothing to change. After
three routed rounds a fourth round's changes are left undone and listed in
its log, and sign-off judges the third round's layout. `reports/eco.txt`
ends with the count of rounds.

What is open is listed under "Open items".

## Targets and results

Figures of release 1.2 come from record 24: the sign-off run of its release
layout and the own checks that ran on it. Timing is on sign-off's extraction with
the SDC's 5% OCV derates and uncertainty, and rests on the typical-only
fakeram views derated by 10%. Release 1.1's full table, all targets met, is
in `runs/21_release_run.rst`.

| Target | Limit | Release 1.2 | From |
|---|---|---|---|
| Setup, func | 0 ps | +10.1 ps at SS, +130.5 at TT, +181.6 at FF | sign-off run |
| Hold, func and shift | 0 ps | +12.1 ps at SS, +9.7 at TT, +4.5 at FF | sign-off run |
| Setup, shift | 0 ps | +526.3 ps at SS | sign-off run |
| SYN to SYN-ACK latency, IPv4 | 32 cycles | 31, also for 5,000 lone SYNs while the scrubber walks | sign-off run, bench run `latency` |
| IPv4 rate, scaled to six engines | 4 cycles | 3.67 (5.50 at four engines) | sign-off run, bench run `workload` |
| IPv6 rate, scaled to six engines | 6 cycles | 5.67 (8.51 at four engines) | sign-off run, bench run `workload` |
| Scrubber and segments | a segment never waits for the scrubber | no segment output differs in 1,000,000 cycles with and without a walk | `make scrub-delay` |
| Clock-pin slew at TT | 60 ps at every pin of the tree | 57.9 ps at most (`engine_message[149]`) | sign-off run |
| DRC, LVS, routing | none beyond a stock block's | passed | sign-off run |
| Slew and capacitance | Liberty's | met | sign-off run |
| Cells | 100,000 (planned 50,000) | 69,607 placed (56,329 after synthesis) | sign-off run |
| Coverage | 90% lines and branches | 100% lines (914), 99.7% branches (321 of 322) | sign-off run |
| Mutants | 85% of 30, 70% of 20 | 30 of 30, 19 of 20 | sign-off run |
| `scan_out` outside shift | 0, known, from the first cycle after each reset | 0 and known at every sample | `make four-state-final` |
| Scan chains | every chain shifts | 8 of 8 chains shift clean | `make scan-shift` |
| SLVT share, outline | 25%, 1.3 to 1 | 1.33% (923 of 69,607), 1.2987 to 1 | `make check-cells` |
| Clock tree | port registers within 5% of the period of the mean arrival, LVT, 60 ps of slew at TT | passed; core_clk insertion 264.6 to 336.1 ps at SS (mean 304.1); the port registers' spread, 63.5 ps at SS and 42.7 at FF, misses the check's 30 ps aim | `make check-clock-tree` |
| IR drop at 1.25 times the workload | 3% | 1.31% VDD, 1.19% VSS (1.04% and 0.95% at the workload) | `make check-ir` |

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the reference model's tests, `signoff run signoff/trento_cse.toml
--only lock,design,bench,coverage,mutants`, the four-state reset check in
Icarus, the formal check of the event counters with its planted fault, the
scrubber check of the half-open table with its planted fault (`make
scrub-delay`, below), the flow through global placement (which fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro
or an unconnected supply), `signoff run --early` on the placed database, and
the floorplan and scan target check with its planted faults. It took 29
minutes on this machine, from a clean clone of 1ce8592 with an empty HOME.

Stages of the flow, each saving a database under `build/flow/` and rerun
when the content of its inputs changes:

    make synth floorplan pdn ir gplace place stitch cts grt recover route finish eco

The whole sign-off, from a clean checkout to GDS, is

    make signoff

It builds every stage above, runs `signoff run signoff/trento_cse.toml`, and
then the team's own checks of what the command does not judge:

| Target | Check |
|---|---|
| `scan-shift` | Shift through all eight scan chains of the final netlist in Verilator, against the order and polarity in `reports/scan_chains.txt` |
| `four-state-final` | Four-state Icarus run of the RTL and the final netlist, with no control output unknown after reset and every `scan_out` bit known and 0 outside shift from the first cycle after reset, through traffic and a reset of each domain alone, then a scan flush at 100 MHz after which every `scan_out` bit must be known and equal to the value shifted in (on the RTL, whose `scan_out` is a tie, known and 0) |
| `check-cells` | SLVT share of instances, utilization against the starting 53%, and the 1.3:1 outline |
| `check-clock-tree` | Insertion delay and skew of both trees at SS, TT and FF, every port register within 5% of the period of its clock's mean arrival, LVT flops and clock buffers, and clock-pin slew at every pin of the tree (60 ps at TT) |
| `check-ir` | Static IR drop at 1.25 times the workload's power on the bump feed points, only on a database that sign-off's report judged |

Each of them fails on a missing input or an unparsed line, and each has been
seen to fail on planted faults (`make own-check-faults`). The target fails
when the command's verdict is FAIL or any own check fails.

The hand-off runs beside the own checks and logs to `build/logs/handoff.log`.

CI also runs `make formal-counter`, which checks the event counters of
`cse_regs` in SymbiYosys (see "Open items") and fails when a task fails or
stays undecided or a tool is missing, and `make formal-counter-fault`, which
passes only when the same job fails on a copy of the RTL without the
saturation guard.

`make scrub-delay` runs two copies of `cse_halfopen` side by side in
Verilator on the same random traffic and backpressure for 1,000,000 cycles,
one whose scrubber never walks and one whose scrubber always walks (scrubs
then read and never retire, since no entry expires), and fails on the first
cycle in which any segment output differs. It shows that the scrubber never
delays a segment. `make scrub-delay-fault` passes only when the same run
fails on a copy whose scrub reads ignore the segments near.

`build/` may be a link to a folder elsewhere. Nothing built is committed.

Tools the project needs, as installed on the machine: `signoff` (the
project's sign-off), Yosys with read_slang, OpenROAD, OpenSTA, Verilator,
Icarus Verilog, KLayout, ImageMagick, Python 3 with pytest, and the ASAP7
platform of OpenROAD-flow-scripts in `/opt/orfs/flow/platforms/asap7`.

## RTL freeze

The RTL is frozen at commit 7cec3fb: the files that `design.json` lists and
the macro models in `macros/`. From then on a change to them needs a reason
from a report, a review finding or a failing test, named in its commit
message. Two such changes have landed since: f74475a registers the SipHash
engine's step decode a cycle ahead, in copies per lane, where record 11's
sign-off found its worst setup path (`runs/11_route_and_signoff.rst`), and
95bf597 holds the half-open table's scrub reads while a segment is near,
since the locked testbench's latency run saw a lone SYN take 33 cycles while
the scrubber walked (`runs/22_release_1_2.rst`). The bench's line and branch
coverage over all nine runs is part of CI (`signoff run --only
...,coverage,...`) and stands at 100% of lines (914) and 99.7% of branches
(321 of 322) in record 24's sign-off run. The branch left is the saturation
of a 32-bit event counter, which takes 2^32 events.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `trento_cse` |
| `macros/` | Simulation models of the three fakeram macros |
| `tb/` | Self-checking top-level testbench, nine runs |
| `model/`, `tests/` | Python reference model, its tests, directed cases and the four-state check |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the bump map |
| `signoff/` | Sign-off configuration, its shared settings and the specification's locked limits |
| `eco/` | Release 1.1's `scan_out` ECO, outside the build; it runs at 6020a72 |
| `scripts/` | Floorplan and scan target check, power feed points, four-state check, scan shift simulation, cell, clock-tree and IR checks |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | Run table and a record of each run that decided something |

## Open items

- The four-state run drives narrow traffic: one-beat IPv4 SYNs and their
  ACKs, register reads and one seed, with each domain reset once at one
  phase. After the second and third resets it judges only `scan_out`.
- In functional mode the `scan_out` bits have no arc in the hand-off
  models, as for the other constant outputs, and there is no model of scan
  shift.
- The stream writes the date into the GDS, so two streams of one DEF differ
  in 292 header bytes; runs are compared on their DEF.
- The locked testbench's IPv6 rate moved from 8.5066 to 8.5095 cycles per
  segment at four engines with the scrubber change; the cause was not
  traced. `make scrub-delay` shows that the scrubber changes no segment's
  timing on a table whose entries do not expire.

- A round's route changes the coupling of nets that the round left alone,
  by enough to take an input's hold from the round's 5 ps floor to under 0
  at sign-off: on record 23's layout one input's net read a third lighter
  after the round's route (-0.3 ps at FF at sign-off), and why its load
  fell was not traced. The next round repairs such a path, but only three
  rounds route, so a layout whose third round's route moves a path under 0
  reaches sign-off with that miss.
- Record 24's second round found one clock leaf over its slew limit on
  sign-off's extraction that the flow's had read under it, and three leaves
  over it at their largest size (73.5 to 76.8 ps at SS), whose pins sign-off
  reads within 60 ps at TT.
- The ECO round corrects input paths for sign-off's reference register and
  holds them to a 5 ps floor, but not output ports, whose hold it cannot
  buffer; their hold passed at sign-off.
- In release 1.0's layout the ECO round's route stopped once on DRT-1231 at a flop pin that the
  round does not change (`u_parser.g_stage[2].held[724]/SE`, at
  (143.4, 36.7) um; within 1 um of it the round's database holds the
  finish stage's cells at the same places, less the fill). The route
  then runs again as a new session from the round's database with that
  pin's net (`net7687`) without wires, which routes clean in two passes.
  The stopped first session costs 12 to 18 minutes (738 s in record 21,
  1,068 s in record 19, with other runs beside it).
  Before 5ce5dc9 the route ran again in the same session, and there it
  kept the stopped call's shorts over the half-open ways through all 64
  passes (records 17 and 18); why the pin loses its access is not known.
- The ECO round's detailed route runs its passes over the whole block, so
  even 10 nets take 30 minutes and 33 GB, and each further round costs as
  much again.
- Global route takes 35 minutes alone (record 21) and up to 68 minutes
  with other runs beside it (record 19), most of it hold repair at a 15 ps
  margin (654 buffers).
- The ECO round's global route charges the kept wires (record 16), but its
  zero overflow says nothing about crowding inside a GCell.
- The port registers lie up to 32.0 ps from the mean clock arrival at SS
  (record 24), inside the 45.45 ps bar, and spread over 63.5 ps, against the
  clock-tree check's aim of 30 ps. The latest are pass-through registers
  (`u_passthru.stage1_data[429]` at SS); the tree places no delay to
  balance branches. The pass-through inputs hold the thinnest input hold
  slack, +4.8 ps at FF at `pt_in_side[18]`, which the ECO round's 5 ps
  floor holds them to on the flow's reckoning.
- The clock-tree check and the flow read the kit's clock-gate views, whose
  enabled arc carries a condition on the test enable. In shift mode the
  timer then passes no clock through the gates, so the check's shift-mode
  figures cover only the 1,642 ungated registers. Sign-off's and the
  hand-off's copies of the views drop that condition.
- The hand-off timing models are exact only at the SDC's driving cell and
  load, since their arcs are fitted on the top that reads them back.
- The SRAM views are typical only, so every SRAM timing and power figure,
  and the IR drop, is an estimate.
- The four-state check judges `scan_out` only in a scan flush after its
  reset judgement, because each bit carries a chain's last flop, which no
  reset clears. Both clocks run at 100 MHz with `scan_en` high, and each
  chain is filled with a known value and then its complement for the longest
  chain and 100 cycles more. Once its own length has passed, every
  `scan_out` bit must be known and equal to the value shifted in, at the
  chain report's polarity. On the final netlist of the release run of
  record 16 (renamed) and on the finish netlist of record 15 all eight
  chains passed, and a `scan_in` driven unknown and a
  chain cut at one scan input were caught (4 min 26 s in all). The flush does
  not measure a chain's length or order, which the scan shift does. The
  RTL's `scan_out` is a tie, so there the flush only finds it known and 0.
- One mutant of the default draw survives, and the checks pass with it. It
  sets bit 14 of the parsed MSS when no MSS option starts in the first window
  of the option walk, and every later use takes the MSS only under its
  present bit, so it never reaches a port.
- One branch is never taken by the bench: the saturation of a 32-bit event
  counter, which takes 2^32 events, over six hours of the bench at its
  speed. A preload from the bench is not an option: sign-off's bench rules
  bar a bench that reaches inside the design, and the same bench runs on
  flat netlists. `make formal-counter` covers the branch in SymbiYosys
  instead, on `cse_regs` alone with a functional model of the kit clock
  gate. Its start state is free, with no reset first, because from reset all
  ones is 2^32 events away. Each of the 17 counters is seen to reach all
  ones on an event, hold it over two more events and then clear or reset to
  0, and k-induction on z3 and PDR prove that a full counter stays full
  until a clear or reset and that either brings it to 0. On the RTL at
  c10709f every task passed in 45 s, and with the saturation guard removed
  every task failed. The bench's coverage still counts the branch as
  missed, and the event sources outside `cse_regs` are not part of the check.
