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

![Routed trento_cse after the ECO stage: cells, SRAMs and wires](runs/11_final.png)

The block is **not signed off**. The release build has been taken, in a
clean clone and by the flow's make targets, from synthesis through the
clock tree, global and detailed routing, fill, the GDS and a scripted ECO
round on the routed database, and
that database has been through a full `signoff run` in both modes
(`runs/11_route_and_signoff.rst`). The verdict is SIGNOFF OPEN: 25 checks
pass, among them the bench on the final netlist, equivalence (with the
cloned clock gates), crossings, routing and LVS with no violation, DRC,
power, the grid and IR drop, and three stay open, each in
`signoff/pending`:

- slack: setup misses by 33.6 ps at SS on 45 of 26,088 endpoints; hold
  is met at every corner in both modes;
- clocks: one port register, `ctx_data[455]`, sits 59.2 ps from the mean
  clock arrival at SS against 45.45 ps, and 48 clock pins exceed 60 ps of
  slew at TT (73.6 ps at worst);
- electrical: 45 pins exceed Liberty's slew limit at SS (368 ps against
  320 ps at worst).

## Targets and results

Unless named otherwise, figures come from the full `signoff run` of the
ECO stage's database and GDS, built in the release build's folder by the
flow of 214b41b (later commits change only comments and documents) and
judged on that checkout (`runs/11_route_and_signoff.rst`). The first
routed sign-off, of another tree, is `runs/07_first_route.rst`.
Timing is on sign-off's extraction with the SDC's 5% OCV derates and
uncertainty, and rests on the typical-only fakeram views derated by 10%.
SRAM power is the specification's estimate, so power and IR drop are
estimates too.

| Target | Limit | Result | From |
|---|---|---|---|
| Setup, func | 0 ps | -33.6 ps at SS (45 endpoints), +26.7 at TT, +59.0 at FF | sign-off run |
| Hold, func and shift | 0 ps | +12.0 ps at SS, +12.8 at TT, +3.0 at FF | sign-off run |
| Setup, shift | 0 ps | +331.7 ps at SS | sign-off run |
| Port registers near the mean clock arrival | 45 ps (5% of the period) at every corner | 59.2 ps at SS, 46.9 at TT, 39.7 at FF; one register of 2,757 over | sign-off run |
| Clock-pin slew at TT | 60 ps | 73.6 ps, 48 of 12,494 pins over | sign-off run |
| Slew and capacitance | Liberty's | 45 pins over the slew limit at SS, 8 at TT, 47 at FF; capacitance met | sign-off run |
| Buffer at each port | every port that switches | met | sign-off run |
| Insertion delay, core_clk at SS | near 300 ps (aim) | mean 490.8 ps, 431.1 to 569.4 ps; port registers 431.1 to 524.0 ps | `make check-clock-tree` on the same database, on sign-off's parasitics |
| Static IR drop | 2.4% at the workload's power | 1.01% VSS, 1.00% VDD at 51.73 mW | sign-off run |
| Static IR drop at 1.25 x the workload's power | 3% | 1.28% VDD, 1.29% VSS at 64.67 mW (27.50 mW of it the SRAM estimate) | `make check-ir` on the same database |
| DRC and LVS | none beyond a stock block's | 0 routing violations; the deck finds only the 16 rules that stock blocks break; LVS clean | sign-off run |
| SLVT share of instances | 25% | 2.24% (1,720 of 76,955) | `make check-cells` on the same database |
| Scan chains | every chain shifts | 8 of 8 chains shift clean (1,770 or 1,771 flops on core_clk, 100 on fab_clk) | `make scan-shift` on the same database |
| IPv4 rate, scaled to six engines | 4 cycles | 3.67 (5.50 at four engines) | sign-off run, bench run `workload` |
| IPv6 rate, scaled to six engines | 6 cycles | 5.67 (8.51 at four engines) | sign-off run, bench run `workload` |
| SYN to SYN-ACK latency, IPv4 | 32 cycles | 31 | sign-off run, bench run `latency` |
| Cells | 100,000 (planned 50,000) | 76,955 placed (57,024 cells after synthesis) | sign-off run, `make check-cells` |
| Utilization, outline | 53% at the start, 1.3 to 1 | 53.0% at floorplan, 58.0% routed; 245.1 x 188.7 um | `scripts/check_floorplan.py`, `make check-cells` |
| Power at the workload | | 51.73 mW at TT, of which 22.0 mW the SRAM estimate | sign-off run |
| Coverage | 90% lines and branches | 100% lines, 99.7% branches | `signoff --only coverage`, CI on 5b843b3 |
| Mutants | 85% of 30, 70% of 20 | 30 of 30, 19 of 20 | `signoff --only mutants`, CI on 5b843b3 |

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the reference model's tests, `signoff run signoff/trento_cse.toml
--only lock,design,bench,coverage,mutants`, the four-state reset check in
Icarus, the flow through global placement (which fails on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply), `signoff run --early` on the placed database, and the
floorplan and scan target check with its planted faults. It takes about
25 minutes on 15 cores.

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
| `four-state-final` | Four-state Icarus run of the RTL and the final netlist, with no control output unknown after reset |
| `check-cells` | SLVT share of instances, utilization against the starting 53%, and the 1.3:1 outline |
| `check-clock-tree` | Insertion delay and skew of both trees at SS and FF, LVT flops and clock buffers, and clock-pin slew in each mode and corner |
| `check-ir` | Static IR drop at 1.25 times the workload's power on the bump feed points |

Each of them fails on a missing input or an unparsed line, and each has been
seen to fail on planted faults (`make own-check-faults`). The target fails
when the command's verdict is FAIL or any own check fails. It takes six
hours or more on 15 cores, most of it in the global-route stage (107
minutes in record 10), detailed routing (102 minutes) and the ECO round
(69 minutes, record 11).

`build/` may be a link to a folder elsewhere. Nothing built is committed.

Tools the project needs, as installed on the machine: `signoff` (the
project's sign-off), Yosys with read_slang, OpenROAD, OpenSTA, Verilator,
Icarus Verilog, KLayout, ImageMagick, Python 3 with pytest, and the ASAP7
platform of OpenROAD-flow-scripts in `/opt/orfs/flow/platforms/asap7`.

## RTL freeze

The RTL is frozen at commit 7cec3fb: the files that `design.json` lists and
the macro models in `macros/`. From then on a change to them needs a reason
from a report, a review finding or a failing test, named in its commit
message. The bench's line and branch coverage over all nine runs is part of
CI (`signoff run --only ...,coverage,...`) and stands at 100% of lines (892)
and 99.7% of branches (327 of 328) in the CI run on 5b843b3. The branch left
is the saturation of a 32-bit event counter, which takes 2^32 events.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `trento_cse` |
| `macros/` | Simulation models of the three fakeram macros |
| `tb/` | Self-checking top-level testbench, nine runs |
| `model/`, `tests/` | Python reference model, its tests, directed cases and the four-state check |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the bump map |
| `signoff/` | Sign-off configuration and the specification's locked limits |
| `scripts/` | Floorplan and scan target check, power feed points, four-state check, scan shift simulation, cell, clock-tree and IR checks |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | Run table and a record of each run that decided something |

## Open items

- Setup at SS misses by 33.6 ps on 45 endpoints. The worst path starts at
  `g_engine[3].u_siphash.step[4]`, whose clock comes 59 ps after the
  capturing register's, and runs through two wide nets (32 and 12 loads,
  190 ps each). The ECO round repairs setup only by threshold swaps and
  upsizing, which keep the wires or change only the nets on a resized cell,
  and it buffers nothing. On the previous database it took setup from
  -79.6 to -33.6 ps. Synthesis wires some ports straight to their logic,
  and only the ECO round buffers them (20 ports); the stages before routing
  should do it.
- Clock tree. One port register, `ctx_data[455]`, gets its clock 59 ps
  before the mean of the port registers at SS (limit 45.45 ps), and 48
  clock pins exceed 60 ps of slew at TT. core_clk reaches its registers
  at 431.1 to 569.4 ps at SS, mean 490.8 ps, against the aim of near
  300 ps; four BUFx16f delay buffers sit ahead of the register tree. The
  ECO round does not touch clock nets.
- The clock-tree check had timed the tree without wires whenever it could
  not take sign-off's parasitics: it extracted them into the database and
  never read them into the timer. It reported 231.9 to 355.9 ps and met the
  insertion aim on record 11's database before the fix. It now writes and
  reads back its extraction, fails when a clock port has no parasitics, and
  takes sign-off's parasitics as soon as sign-off's copy of the layout is
  the same database (fb588f2). Record 07's figures of the check came
  from sign-off's parasitics, since its sign-off report was there.
- 45 pins exceed Liberty's slew limit at SS after the ECO round (39 before
  it), although its slew repair on the extracted wires has a 10% margin.
- The ECO round's global route counts only the nets that it routes and none
  of the wires that stay. The round converged in seven passes because it
  changed 5% of the nets (3,846); record 08's, which changed 18%, did not
  end.
- Run time. The global-route stage takes 107 minutes (55 of them in hold
  repair), the detailed route 102 minutes, stopped after 41 passes with
  one short for the ECO round to remove, and the ECO round 69 minutes
  (`runs/11_route_and_signoff.rst`).
- The SRAM views are typical only, so every SRAM timing and power figure,
  and the IR drop, is an estimate.
- The four-state check does not judge `scan_out`. In the final netlist it
  carries each chain's last flop, which only shift reads and no reset clears.
- One mutant of the default draw survives, and the checks pass with it. It
  sets bit 14 of the parsed MSS when no MSS option starts in the first window
  of the option walk, and every later use takes the MSS only under its
  present bit, so it never reaches a port.
- One branch is never taken by the bench: the saturation of a 32-bit event
  counter, which takes 2^32 events, over six hours of the bench at its
  speed. A preload from the bench is not an option: sign-off's bench rules
  bar a bench that reaches inside the design, and the same bench runs on
  flat netlists.
