#!/usr/bin/env python3
"""Scan shift simulation of trento_cse through every chain of a gate-level netlist, in Verilator.

    python3 scripts/scan_shift.py --netlist build/flow/final.v --chains build/flow/reports/scan_chains.txt --out build/scan
"""

import argparse
import concurrent.futures
import hashlib
import json
import math
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

CELL_MODELS = Path("/opt/orfs/flow/platforms/asap7/verilog/stdcell")
CELL_FILES = [
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]
SCAN_FLOP_MODEL = Path("scripts/models/scan_cells.v")
SCAN_FLOP_TEMPLATE = "SDFHx1_ASAP7_75t_R"
CHAIN_CLOCKS = {"core_clk": [0, 1, 2, 3, 4, 5, 6], "fab_clk": [7]}
SCAN_ENABLE = "scan_en"
SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"
FLOP_MASTER = re.compile(r"^(DFF|SDF)")
TOOLS = ["verilator", "make", "g++"]

# The two runs start from all zeros and all ones. A bit that differs between
# them depends on the start state, which is what an X is in a two-state
# simulator.
STARTS = {"zeros": 0, "ones": 1}

# Verilator prints at most 8,192 bits in one call
DISPLAY_BITS = 4096

# Fewest overlapping bits for a delay to count as measured
MIN_OVERLAP = 64


class CheckError(Exception):
    pass


def need_file(path):
    if not Path(path).is_file():
        raise CheckError(f"missing file {path}")


# Each tool runs in a process group of its own, so that a time-out also ends
# the compilers that Verilator's make starts
def run(command, log, timeout):
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                               start_new_session=True)
    try:
        output, _ = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        output, _ = process.communicate()
        log.write_text(output)
        raise CheckError(f"{Path(command[0]).name} timed out after {timeout} s, see {log}")
    log.write_text(output)
    if process.returncode != 0:
        raise CheckError(f"{Path(command[0]).name} exited with {process.returncode}, see {log}")
    return output


# Chain report
SUMMARY = re.compile(r"^# chain (\d+): (\d+) flops, scan_out\[(\d+)\] inverted ([01])$")
ENTRY = re.compile(r"^(\d+) (\d+) (\S+) ([01])$")


def read_chains(path):
    summaries = {}
    entries = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if re.match(r"# chain \d", line):
            match = SUMMARY.match(line)
            if not match or match.group(1) != match.group(3):
                raise CheckError(f"{path}:{number}: unparsed chain summary '{line}'")
            chain = int(match.group(1))
            if chain in summaries:
                raise CheckError(f"{path}:{number}: second summary of chain {chain}")
            summaries[chain] = (int(match.group(2)), int(match.group(4)))
        elif line.startswith("#"):
            continue
        else:
            match = ENTRY.match(line)
            if not match:
                raise CheckError(f"{path}:{number}: unparsed line '{line}'")
            chain, position, name, inverted = match.groups()
            entries.setdefault(int(chain), []).append((int(position), name, int(inverted)))

    chains = {}
    seen = {}
    expected = sorted(chain for group in CHAIN_CLOCKS.values() for chain in group)
    if sorted(summaries) != expected or sorted(entries) != expected:
        raise CheckError(f"{path}: chains {sorted(summaries)} summarised and {sorted(entries)} listed, "
                         f"expected {expected}")
    for chain in expected:
        length, out_inverted = summaries[chain]
        flops = entries[chain]
        if [position for position, _, _ in flops] != list(range(len(flops))):
            raise CheckError(f"{path}: chain {chain} positions are not 0 to {len(flops) - 1} in order")
        if len(flops) != length:
            raise CheckError(f"{path}: chain {chain} lists {len(flops)} flops, its summary says {length}")
        for _, name, _ in flops:
            if name in seen:
                raise CheckError(f"{path}: {name} is on chain {seen[name]} and on chain {chain}")
            seen[name] = chain
        chains[chain] = {"length": length, "out_inverted": out_inverted,
                         "flops": [(name, inverted) for _, name, inverted in flops]}
    return chains


# Netlist: the top's ports and every cell instance, as written by OpenROAD
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.M)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)


def read_netlist(path, top):
    text = Path(path).read_text()
    start = re.search(rf"^module\s+{top}\b", text, re.M)
    if not start:
        raise CheckError(f"no module {top} in {path}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    ports = {}
    for direction, high, low, name in PORT.findall(body):
        ports[name] = (direction, int(high) - int(low) + 1 if high else 1)
    instances = []
    for master, name in INSTANCE.findall(body):
        if master in ("module", "input", "output", "inout", "wire"):
            continue
        instances.append((master, name[1:] if name.startswith("\\") else name))
    if not instances:
        raise CheckError(f"no cell instances in {top} of {path}")
    return ports, instances


# Cell models: run-time copies of the kit's, renamed to the flavours that the
# netlist uses, with our own scan flop in place of the kit's. The kit's scan
# flop is built on a primitive that updates at once in Verilator, and a bit
# then skips a place where a chain crosses between branches of the clock tree.
def cell_models(masters, out):
    flavours = sorted({match.group(1) for master in masters
                       for match in [re.search(r"_ASAP7_75t_(SL|L|R)$", master)] if match})
    if not flavours:
        raise CheckError("no ASAP7 cell in the netlist")
    out.mkdir(parents=True, exist_ok=True)
    models = []
    defined = set()
    for flavour in flavours:
        for name in CELL_FILES:
            source = CELL_MODELS / name
            need_file(source)
            text = source.read_text().replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}")
            text = re.sub(r"^module SDF\w+.*?^endmodule", "", text, flags=re.S | re.M)
            copy = out / f"{flavour}_{name}"
            copy.write_text(text)
            models.append(copy)
            defined.update(re.findall(r"^module\s+(\w+)", text, re.M))
    need_file(SCAN_FLOP_MODEL)
    template = SCAN_FLOP_MODEL.read_text()
    if f"module {SCAN_FLOP_TEMPLATE} " not in template:
        raise CheckError(f"no module {SCAN_FLOP_TEMPLATE} in {SCAN_FLOP_MODEL}")
    flops = out / "scan_flops.v"
    flop_text = []
    for master in sorted(masters):
        if master.startswith("SDFH"):
            flop_text.append(template.replace(f"module {SCAN_FLOP_TEMPLATE} ", f"module {master} "))
            defined.add(master)
    flops.write_text("\n".join(flop_text))
    models.append(flops)
    return models, defined


def clock_periods(design):
    periods = {}
    for clock in design["clocks"]:
        periods[clock["port"]] = round(clock["period_ns"] * 1000)
    for clock in CHAIN_CLOCKS:
        if clock not in periods:
            raise CheckError(f"design.json gives no period for {clock}")
    return periods


def reset_levels(design):
    levels = {}
    for reset in [design["reset"], *design.get("more_resets", [])]:
        levels[reset["port"]] = "1'b1" if reset["active"] == "low" else "1'b0"
    return levels


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


# The bench drives each clock's chains with its own pseudo-random stream and
# prints, at each falling edge, the scan_out bits about to be shifted past,
# the scan_in bits for the next rising edge and, near the end, the state of
# every flop. The flops are listed in netlist order, so that the build does
# not depend on the chain report.
def write_bench(path, top, ports, flops, periods, resets):
    chain_count = ports.get(SCAN_IN, (None, 0))[1]
    for port in (SCAN_IN, SCAN_OUT, SCAN_ENABLE, *CHAIN_CLOCKS):
        if port not in ports:
            raise CheckError(f"the netlist's {top} has no port {port}")
    expected = sum(len(chains) for chains in CHAIN_CLOCKS.values())
    if chain_count != expected or ports[SCAN_OUT][1] != expected:
        raise CheckError(f"{SCAN_IN} and {SCAN_OUT} are {chain_count} and {ports[SCAN_OUT][1]} bits wide, "
                         f"expected {expected}")

    lines = ["`timescale 1ps/1ps", "module scan_shift_tb;", ""]
    lines.append(f"  wire [{chain_count - 1}:0] {SCAN_IN};")
    lines.append(f"  wire [{chain_count - 1}:0] {SCAN_OUT};")
    lines.append(f"  wire [{len(flops) - 1}:0] state;")
    lines.append("  int seed;")
    for clock, chains in CHAIN_CLOCKS.items():
        lines.append(f"  reg {clock} = 1'b0;")
        lines.append(f"  reg [{len(chains) - 1}:0] {clock}_in = '0;")
        for index, chain in enumerate(chains):
            lines.append(f"  assign {SCAN_IN}[{chain}] = {clock}_in[{index}];")
    lines.append("")

    connections = []
    for name, (direction, _) in ports.items():
        if name in CHAIN_CLOCKS or name in (SCAN_IN, SCAN_OUT):
            connections.append(f"    .{name}({name})")
        elif name == SCAN_ENABLE:
            connections.append(f"    .{name}(1'b1)")
        elif name in resets:
            connections.append(f"    .{name}({resets[name]})")
        elif direction == "input":
            connections.append(f"    .{name}('0)")
        else:
            connections.append(f"    .{name}()")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")

    lines.append("  // QN of every flop, in netlist order")
    for index, name in enumerate(flops):
        lines.append(f"  assign state[{index}] = dut.{escaped(name)}.QN;")
    lines.append("")

    lines.append("  function automatic logic [31:0] shuffle(input logic [31:0] value);")
    lines.append("    value = value ^ (value << 13);")
    lines.append("    value = value ^ (value >> 17);")
    lines.append("    return value ^ (value << 5);")
    lines.append("  endfunction")
    lines.append("")

    for number, (clock, chains) in enumerate(CHAIN_CLOCKS.items()):
        period = periods[clock]
        low = period - period // 2
        lines.append(f"  task automatic shift_{clock}(input int cycles, input int snapshots);")
        lines.append(f"    logic [31:0] random = 32'h9e3779b9 * (seed + {number + 1});")
        lines.append(f"    logic [{chain_count - 1}:0] sampled;")
        lines.append("    for (int cycle = 0; cycle < cycles; cycle++) begin")
        lines.append("      random = shuffle(random);")
        lines.append(f"      sampled = {SCAN_OUT};")
        lines.append("      if (cycle >= cycles - snapshots) begin")
        lines.append(f"        $write(\"STATE {clock} %0d \", cycle);")
        for high in range(len(flops) - 1, -1, -DISPLAY_BITS):
            lines.append(f"        $write(\"%b\", state[{high}:{max(high - DISPLAY_BITS + 1, 0)}]);")
        lines.append("        $display(\"\");")
        lines.append("      end")
        lines.append(f"      {clock}_in = random[{len(chains) - 1}:0];")
        lines.append(f"      $display(\"TICK {clock} %0d %b %b\", cycle, {clock}_in, sampled);")
        lines.append(f"      #{low} {clock} = 1'b1;")
        lines.append(f"      #{period // 2} {clock} = 1'b0;")
        lines.append("    end")
        lines.append("  endtask")
        lines.append("")

    lines.append("  initial begin")
    lines.append("    int snapshots;")
    for clock in CHAIN_CLOCKS:
        lines.append(f"    int {clock}_cycles;")
    lines.append("    if (!$value$plusargs(\"seed=%d\", seed)) seed = 1;")
    lines.append("    if (!$value$plusargs(\"snapshots=%d\", snapshots)) snapshots = 0;")
    for clock in CHAIN_CLOCKS:
        lines.append(f"    if (!$value$plusargs(\"{clock}_cycles=%d\", {clock}_cycles)) $fatal(1, \"no +{clock}_cycles\");")
    lines.append("    fork")
    for clock in CHAIN_CLOCKS:
        lines.append(f"      shift_{clock}({clock}_cycles, snapshots);")
    lines.append("    join")
    lines.append("    $display(\"DONE\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def digest(paths, extra):
    hasher = hashlib.sha256(extra.encode())
    for path in paths:
        hasher.update(str(path).encode())
        hasher.update(Path(path).read_bytes())
    return hasher.hexdigest()


def build(sources, build_dir, threads, timeout):
    command = ["verilator", "--binary", "-j", str(threads), "--top-module", "scan_shift_tb",
               "--x-assign", "unique", "--x-initial", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-SPECIFYIGN", "-Mdir", str(build_dir / "obj"), "-o", "scan_shift_sim",
               *[str(path) for path in sources]]
    stamp = build_dir / "build.sha"
    binary = build_dir / "obj" / "scan_shift_sim"
    key = digest(sources, " ".join(command))
    if binary.is_file() and stamp.is_file() and stamp.read_text() == key:
        return binary, False
    build_dir.mkdir(parents=True, exist_ok=True)
    stamp.unlink(missing_ok=True)
    run(command, build_dir / "verilator.log", timeout)
    if not binary.is_file():
        raise CheckError(f"Verilator built no {binary}")
    stamp.write_text(key)
    return binary, True


# A net with two drivers is a fault of the netlist, whatever the simulator
# makes of it. Verilator warns of each such bit, scalars as bit 0.
def multiple_drivers(log, netlist):
    need_file(log)
    faults = []
    pattern = re.compile(r"^%Warning-MULTIDRIVEN: ([^:]+):\d+:\d+: Bit \[(\d+)\] of signal '([^']+)'", re.M)
    for path, index, signal in pattern.findall(log.read_text()):
        if Path(path).resolve() == netlist.resolve():
            faults.append(f"netlist: {signal}[{index}] has more than one driver (Verilator, {log})")
    return faults


def simulate(binary, start, plusargs, log, timeout):
    output = run([str(binary.resolve()), f"+verilator+rand+reset+{STARTS[start]}", *plusargs], log, timeout)
    ticks = {clock: {} for clock in CHAIN_CLOCKS}
    states = {clock: {} for clock in CHAIN_CLOCKS}
    done = False
    for line in output.splitlines():
        fields = line.split()
        if fields[:1] == ["TICK"] and len(fields) == 5 and fields[1] in ticks:
            ticks[fields[1]][int(fields[2])] = (fields[3], fields[4])
        elif fields[:1] == ["STATE"] and len(fields) == 4 and fields[1] in states:
            states[fields[1]][int(fields[2])] = fields[3]
        elif fields == ["DONE"]:
            done = True
    if not done:
        raise CheckError(f"the {start} run did not finish, see {log}")
    return ticks, states


def bit(vector, index):
    """Bit `index` of a binary string printed with its highest bit first."""
    return vector[len(vector) - 1 - index]


def as_integer(bits):
    return sum(1 << index for index, value in enumerate(bits) if value)


# Delay and polarity at which scan_out follows scan_in with no error, over at
# least MIN_OVERLAP cycles. None when there is no such delay or more than one.
def measure_delay(inputs, outputs):
    count = len(inputs)
    found = []
    source = as_integer(inputs)
    sink = as_integer(outputs)
    for delay in range(0, count - MIN_OVERLAP + 1):
        width = count - delay
        mask = (1 << width) - 1
        difference = ((sink >> delay) ^ source) & mask
        if difference == 0:
            found.append((delay, 0))
        elif difference == mask:
            found.append((delay, 1))
    return found[0] if len(found) == 1 else None


def check_chain(chain, clock, record, runs, flop_index):
    length = record["length"]
    out_inverted = record["out_inverted"]
    position = CHAIN_CLOCKS[clock].index(chain)
    result = {"port_bits": 0, "flop_bits": 0, "mismatches": 0, "unknown": 0, "delays": set()}
    firsts = {}

    outputs_by_run = {}
    for start, (ticks, states) in runs.items():
        cycles = sorted(ticks[clock])
        if cycles != list(range(len(cycles))):
            raise CheckError(f"the {start} run has gaps in the {clock} cycles")
        inputs = [int(bit(ticks[clock][cycle][0], position)) for cycle in cycles]
        outputs = [int(bit(ticks[clock][cycle][1], chain)) for cycle in cycles]
        outputs_by_run[start] = outputs
        if len(cycles) < length + MIN_OVERLAP:
            raise CheckError(f"chain {chain}: {len(cycles)} {clock} cycles do not cover {length} flops")

        # scan_out before rising edge k carries the bit applied at edge k - length
        for cycle in range(length, len(cycles)):
            result["port_bits"] += 1
            if outputs[cycle] != inputs[cycle - length] ^ out_inverted:
                result["mismatches"] += 1
                firsts.setdefault("port", cycle)
        result["delays"].add(measure_delay(inputs, outputs))

        # Before edge k, the flop at position j holds the bit applied at edge
        # k - 1 - j, complemented where the report says so, and QN is its
        # complement
        for cycle, vector in states[clock].items():
            for place, (name, inverted) in enumerate(record["flops"]):
                source = cycle - 1 - place
                if source < 0 or name not in flop_index:
                    continue
                held = 1 - int(bit(vector, flop_index[name]))
                result["flop_bits"] += 1
                if held != inputs[source] ^ inverted:
                    result["mismatches"] += 1
                    firsts.setdefault("flop", (name, cycle))

    # An output that differs between the zeros and the ones run once the
    # chain is full is unknown
    zeros, ones = outputs_by_run["zeros"], outputs_by_run["ones"]
    for cycle in range(length, min(len(zeros), len(ones))):
        if zeros[cycle] != ones[cycle]:
            result["unknown"] += 1
            firsts.setdefault("unknown", cycle)
    result["firsts"] = firsts
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--chains", type=Path, required=True)
    parser.add_argument("--out", type=Path, default=Path("build/scan"))
    parser.add_argument("--build", type=Path, help="Verilator folder, default OUT/build; reused while its inputs match")
    parser.add_argument("--margin", type=int, default=256, help="cycles beyond the longest chain")
    parser.add_argument("--snapshots", type=int, default=32, help="cycles at the end in which every flop is read")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--build-timeout", type=int, default=900)
    parser.add_argument("--run-timeout", type=int, default=300)
    args = parser.parse_args()
    if args.seed < 0 or args.margin < MIN_OVERLAP or args.snapshots < 0:
        parser.error(f"the seed and snapshots must not be negative, and the margin at least {MIN_OVERLAP}")
    began = time.monotonic()

    try:
        for tool in TOOLS:
            if shutil.which(tool) is None:
                raise CheckError(f"missing tool {tool}")
        need_file("design.json")
        need_file(args.netlist)
        need_file(args.chains)
        design = json.loads(Path("design.json").read_text())
        macros = [Path("macros") / f"{name}.v" for name in design["macros"]]
        for model in macros:
            need_file(model)
        periods = clock_periods(design)
        args.out.mkdir(parents=True, exist_ok=True)

        chains = read_chains(args.chains)
        ports, instances = read_netlist(args.netlist, design["top"])
        flops = [name for master, name in instances if FLOP_MASTER.match(master)]
        flop_index = {name: index for index, name in enumerate(flops)}
        if len(flop_index) != len(flops):
            raise CheckError(f"{args.netlist} names a flop twice")

        # Chain lengths against the netlist's flops
        faults = []
        chained = {name for record in chains.values() for name, _ in record["flops"]}
        total = sum(record["length"] for record in chains.values())
        print(f"netlist {args.netlist}: {len(instances)} cells, {len(flops)} flops; "
              f"report {args.chains}: {total} flops on {len(chains)} chains")
        if total != len(flops):
            faults.append(f"the chain lengths add up to {total}, the netlist has {len(flops)} flops")
        off_chain = sorted(set(flops) - chained)
        absent = sorted(chained - set(flops))
        if off_chain:
            faults.append(f"flops on no chain: {len(off_chain)}, first {off_chain[0]}")
        if absent:
            faults.append(f"chained flops missing from the netlist: {len(absent)}, first {absent[0]}")

        # The models and the bench are written into the build folder, so that
        # a run with another chain report finds the same sources and reuses
        # the build
        build_dir = args.build or args.out / "build"
        masters = {master for master, _ in instances}
        models, defined = cell_models({master for master in masters if "_ASAP7_75t_" in master},
                                      build_dir / "cells")
        missing = sorted(masters - defined - set(design["macros"]))
        if missing:
            raise CheckError(f"no model for {', '.join(missing)}")
        bench = build_dir / "scan_shift_tb.sv"
        write_bench(bench, design["top"], ports, flops, periods, reset_levels(design))

        binary, rebuilt = build([bench, args.netlist, *models, *macros], build_dir, args.threads,
                                args.build_timeout)
        built = time.monotonic()
        print(f"build: {'Verilator, ' if rebuilt else 'reused, '}{built - began:.0f} s")
        faults.extend(multiple_drivers(build_dir / "verilator.log", args.netlist))

        # Both clocks run for the whole shift, each for its longest chain
        # and the margin at least
        span = 0
        for clock, group in CHAIN_CLOCKS.items():
            needed = max(chains[chain]["length"] for chain in group) + args.margin
            span = max(span, needed * periods[clock])
        cycles = {clock: math.ceil(span / periods[clock]) for clock in CHAIN_CLOCKS}
        plusargs = [f"+seed={args.seed}", f"+snapshots={args.snapshots}",
                    *[f"+{clock}_cycles={count}" for clock, count in cycles.items()]]
        with concurrent.futures.ThreadPoolExecutor(max_workers=len(STARTS)) as pool:
            futures = {start: pool.submit(simulate, binary, start, plusargs, args.out / f"run_{start}.log",
                                          args.run_timeout)
                       for start in STARTS}
            runs = {start: future.result() for start, future in futures.items()}
        simulated = time.monotonic()
        print(f"shift: {', '.join(f'{count} {clock} cycles' for clock, count in cycles.items())}, "
              f"two runs from all zeros and all ones, {simulated - built:.0f} s")

        # One line per chain
        totals = {"port_bits": 0, "flop_bits": 0, "mismatches": 0, "unknown": 0}
        for clock, group in CHAIN_CLOCKS.items():
            for chain in group:
                record = chains[chain]
                result = check_chain(chain, clock, record, runs, flop_index)
                for key in totals:
                    totals[key] += result[key]
                delays = result["delays"]
                measured = delays.pop() if len(delays) == 1 else None
                expected = (record["length"], record["out_inverted"])
                delay_text = f"{measured[0]}" if measured else "none"
                polarity_text = f"{measured[1]}" if measured else "-"
                inversions = sum(inverted for _, inverted in record["flops"])
                listed = all(name in flop_index for name, _ in record["flops"])
                good = listed and measured == expected and not result["mismatches"] and not result["unknown"]
                print(f"chain {chain}  {clock:8s}  length {record['length']:5d}  delay {delay_text:>5s}  "
                      f"out inverted {record['out_inverted']}/{polarity_text}  inverted flops {inversions:5d}  "
                      f"port bits {result['port_bits']:5d}  flop bits {result['flop_bits']:7d}  "
                      f"mismatches {result['mismatches']}  unknown {result['unknown']}  "
                      f"{'PASS' if good else 'FAIL'}")
                if not good:
                    firsts = result["firsts"]
                    if measured != expected:
                        faults.append(f"chain {chain}: scan_out follows scan_in at delay {delay_text} and "
                                      f"polarity {polarity_text}, the report gives {expected[0]} and {expected[1]}")
                    if "port" in firsts:
                        faults.append(f"chain {chain}: first scan_out mismatch before {clock} edge {firsts['port']}")
                    if "flop" in firsts:
                        name, cycle = firsts["flop"]
                        faults.append(f"chain {chain}: first flop mismatch at {name} before {clock} edge {cycle}")
                    if "unknown" in firsts:
                        faults.append(f"chain {chain}: scan_out depends on the start state before {clock} "
                                      f"edge {firsts['unknown']}")
    except CheckError as error:
        print(f"ERROR {error}")
        print("SCAN SHIFT FAIL")
        return 1

    print(f"total: {len(flops)} flops, {totals['port_bits']} scan_out bits and {totals['flop_bits']} flop bits "
          f"compared, {totals['mismatches']} mismatches, {totals['unknown']} unknown, "
          f"{time.monotonic() - began:.0f} s")
    for fault in faults:
        print(f"FAIL  {fault}")
    if faults:
        print("SCAN SHIFT FAIL")
        return 1
    print("SCAN SHIFT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
