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

![Placed trento_cse at 909 ps](runs/place.png)

The block is **not signed off**. It is synthesized, floorplanned, given its
power grid, placed and scan-stitched, and has a first clock tree (setup +3.2 ps
at SS and hold met at both corners after repair, `runs/05_clock_tree.rst`) and
a global route without overflow. Detailed routing, the GDS and the full
`signoff run` are still to come.

## Targets and results

Figures come from the runs named beside them; the run records are in
`runs/`. Timing is at SS (0.63 V, 100 C) with the functional SDC's 5% OCV
derates and uncertainty, and rests on the typical-only fakeram views derated
by 10%, so it is an estimate until the routed sign-off run.

| Target | Limit | Result | From |
|---|---|---|---|
| Setup, func, SS | 0 ps | +3.7 ps WNS, 0 TNS (placed, ideal clocks, estimated wires) | `make place` on commit c6d9f81 (`runs/04_placement_909ps.rst` has +0.9 ps on f1c3121) |
| Hold, func, SS and FF | 0 ps | -19.5 ps (placed, ideal clocks; repaired after the tree) | same run |
| Setup and hold, shift mode | 0 ps | not run yet | |
| Port budgets | the specification's external delays | held by the SDC, judged by `signoff --early` (sdc, constrained, exceptions pass) | CI |
| Static IR drop at 1.25 x peak | 3% (2.4% at peak) | 1.87% VDD, 1.44% VSS at 80 mW (grid only, at floorplan, power spread evenly, SRAM power the estimate) | `runs/02_power_grid_floorplan.rst` |
| SLVT share of instances | 25% | 0.1% (34 cells) | same run |
| IPv4 rate, scaled to six engines | 4 cycles | 3.67 (5.50 at four engines) | bench run `workload` |
| IPv6 rate, scaled to six engines | 6 cycles | 5.67 (8.51 at four engines) | bench run `workload` |
| SYN to SYN-ACK latency, IPv4 | 32 cycles | 31 | bench run `latency` |
| Cells | 100,000 (planned 50,000) | 53,890 logic cells, 57,032 after mapping; 60,502 placed | synthesis and the same run |
| Utilization, outline | 53%, 1.3 to 1 | 53.0% at floorplan (54.1% placed), 245.1 x 188.7 um | `scripts/check_floorplan.py`, same run |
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

    make synth floorplan pdn ir gplace place stitch cts grt route finish eco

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
when the command's verdict is FAIL or any own check fails. It takes about
three hours on 15 cores, most of it in detailed routing.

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
| `scripts/` | Floorplan and scan target check, power feed points, four-state check |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | Run table and a record of each run that decided something |

## Open items

- Clock tree, routing, GDS and the full `signoff run` have not been run on
  this RTL, so the sign-off checks after placement (slack with the tree,
  clocks, parasitics, routing, antenna, power, IR, DRC, LVS) have no figure
  yet. They stand in `signoff/pending`.
- Hold is repaired only after the clock tree; the placed database still has
  -19.5 ps with ideal clocks.
- The placer is free to spread the logic; the plan's bands are kept by the
  macro and pin placement alone, without placement regions.
- One mutant of the default draw survives, and the checks pass with it. It
  sets bit 14 of the parsed MSS when no MSS option starts in the first window
  of the option walk, and every later use takes the MSS only under its
  present bit, so it never reaches a port.
- The typical-only fakeram views make every SRAM timing and power figure an
  estimate.
