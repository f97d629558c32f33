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

![Routed trento_cse: cells, SRAMs and the clock nets](runs/route.png)

The block is **not signed off**. It has been built from a clean checkout
through detailed routing, fill and the GDS, and that GDS has been through a
full `signoff run` in both modes (`runs/07_first_route.rst`). Every check of
the netlist and the layout passes: the bench on the final netlist,
equivalence, crossings, routing with no DRC violation, DRC, LVS, the power
grid and IR drop (antenna is not applicable, since the kit states no antenna
rules). Timing does not: the core_clk tree spreads from
315 to 752 ps on routed wires, where clock nets cross the SRAMs, and setup
misses by 484 ps at SS and hold by 302 ps at FF.

Since that run the global-route stage repairs and balances the clock tree on
global-route parasitics and repairs setup and hold there
(`runs/09_clock_on_global_routes.rst`), and the ECO stage repairs the routed
database in two sessions (`runs/08_eco_stage.rst`). Neither has yet been
carried through detailed routing and sign-off, so the figures below are
still those of the first routed database. The open items are listed below
and in `signoff/pending`.

## Targets and results

Unless named otherwise, figures come from the full `signoff run` of the
database and GDS that `make signoff` built in a clean clone of commit
1e06030, before the ECO stage (`runs/07_first_route.rst`). Timing is on
sign-off's extraction with the SDC's 5% OCV derates and uncertainty, and
rests on the typical-only fakeram views derated by 10%. SRAM power is the
specification's estimate, so power and IR drop are estimates too.

| Target | Limit | Result | From |
|---|---|---|---|
| Setup, func | 0 ps | -483.7 ps at SS, -268.9 at TT, -213.3 at FF | sign-off run |
| Hold, func | 0 ps | -294.1 ps at SS, -296.2 at TT, -301.8 at FF | sign-off run |
| Setup and hold, shift | 0 ps | setup +433.8 ps at SS; hold as in func | sign-off run |
| Port registers near the mean clock arrival | 45 ps (5% of the period) at every corner | 107 ps at SS, 98 at TT, 91 at FF | sign-off run |
| Clock-pin slew at TT | 60 ps | 189.5 ps, 71 of 12,494 pins over | sign-off run |
| Slew and capacitance | Liberty's | 835 pins over the slew limit at SS, one over the capacitance limit | sign-off run |
| Insertion delay, core_clk at SS | near 300 ps (aim) | mean 411 ps, 327 to 719 ps; port registers 334 to 519 ps | `make check-clock-tree` on the same database |
| Static IR drop | 2.4% at the workload's power | 1.05% (7.4 mV) at 52.4 mW | sign-off run |
| Static IR drop at 1.25 x the workload's power | 3% | 1.35% VDD, 1.24% VSS at 65.5 mW (27.5 mW of it the SRAM estimate) | `make check-ir` on the same database |
| DRC and LVS | none beyond a stock block's | 0 routing violations; the deck finds only the 16 rules that stock blocks break; LVS clean | sign-off run |
| SLVT share of instances | 25% | 0.53% (419 of 79,409) | `make check-cells` on the same database |
| Scan chains | every chain shifts | 8 of 8 chains shift clean (1,770 or 1,771 flops on core_clk, 100 on fab_clk) | `make scan-shift` on the same database |
| IPv4 rate, scaled to six engines | 4 cycles | 3.67 (5.50 at four engines) | sign-off run, bench run `workload` |
| IPv6 rate, scaled to six engines | 6 cycles | 5.67 (8.51 at four engines) | sign-off run, bench run `workload` |
| SYN to SYN-ACK latency, IPv4 | 32 cycles | 31 | sign-off run, bench run `latency` |
| Cells | 100,000 (planned 50,000) | 79,409 placed (53,882 logic cells after synthesis) | sign-off run |
| Utilization, outline | 53% at the start, 1.3 to 1 | 53.0% at floorplan, 57.9% routed; 245.1 x 188.7 um | `scripts/check_floorplan.py`, sign-off run |
| Power at the workload | | 52.4 mW at TT, of which 22.2 mW the SRAM estimate | sign-off run |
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
when the command's verdict is FAIL or any own check fails. It takes five
hours or more on 15 cores, most of it in the global-route stage (107
minutes in record 10) and in detailed routing (over 139 minutes there).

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

- Timing. Record 07's core_clk tree, built and balanced on placement
  estimates, spread from 315 to 752 ps once routed, because a few of its
  nets cross the SRAMs to far loads. That gave the setup and hold misses,
  the port-register spread and the clock-pin slew above. The tree stage now
  clones the clock gates whose registers lie on both sides of the SRAMs and
  repairs setup alone, and the global-route stage splits slow clock nets,
  balances the tree and repairs slew, setup and hold on global-route
  parasitics (`runs/10_gate_clones.rst`). On the release placement that
  stage ended at -236.4 ps of setup and -22.5 ps of hold at FF, with
  core_clk at 397 to 617 ps. Its worst setup path went through a delay
  cell that hold repair put at the port `pt_in_data[0]`, after slew repair
  had run, so a stage after it (`make recover`) repairs slew, setup and hold
  again, which left -38.9 ps of setup and -5.2 ps of hold at FF on those
  routes. Its detailed route came down to one short on M2 by the 37th
  pass, and later passes, of up to 21 minutes each, did not remove it. The
  route was stopped in its 43rd pass without a database, so nothing of this
  build has been signed off, and the figures above are still record 07's.
- Data nets cross the macros too (835 slew misses at SS in record 07, the
  worst 1.6 ns). 189 of those pins were already over the limit on that
  run's global-route estimates, and most of the rest were under it there by
  less than the extracted slews' excess, 1.23 times the estimate at the
  90th percentile. The global-route stage now repairs slew with a 20%
  margin, and the ECO stage repairs it again on the extracted wires.
- The ECO stage has not completed a round. Its first session now repairs
  the routed database without the tool errors of record 07: with the wires
  of one net taken off, the resizer keeps to placement estimates, and on
  the first routed database setup went from -483.7 to -139.3 ps and hold at
  FF from -301.8 to -77.6 ps, for 5,209 cells, on the finish stage's
  extraction. Its second session, which routes the 14,841 changed nets, ran
  two passes of the detailed router and stopped on DRT-1231, a pin without
  an access point, on a net that the round had not touched
  (`runs/08_eco_stage.rst`). Its global route charges none of the kept
  wires, so the round costs as much detailed routing as the first route.
  `make signoff` therefore still judges the finish stage's database when the
  round fails, and exits with a failure.
- The SRAM views are typical only, so every SRAM timing and power figure,
  and the IR drop, is an estimate.
- The four-state check does not judge `scan_out`. In the final netlist it
  carries each chain's last flop, which only shift reads and no reset clears.
- One mutant of the default draw survives, and the checks pass with it. It
  sets bit 14 of the parsed MSS when no MSS option starts in the first window
  of the option walk, and every later use takes the MSS only under its
  present bit, so it never reaches a port.
- One branch is never taken by the bench: the saturation of a 32-bit event
  counter, which takes 2^32 events.
