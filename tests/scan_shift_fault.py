#!/usr/bin/env python3
"""Planted faults for scripts/scan_shift.py, in copies of the chain report and of the netlist.

    python3 tests/scan_shift_fault.py --netlist build/flow/final.v --chains build/flow/reports/scan_chains.txt --out build/scan/fault
"""

import argparse
import os
import re
import signal
import subprocess
import sys
from pathlib import Path

CHECK = Path("scripts/scan_shift.py")
TIMEOUT_SECONDS = 1800


class FaultError(Exception):
    pass


def read_report(path):
    lines = Path(path).read_text().splitlines()
    chains = {}
    for number, line in enumerate(lines):
        fields = line.split()
        if line.startswith("#") or len(fields) != 4:
            continue
        chains.setdefault(int(fields[0]), []).append((number, fields[2], int(fields[3])))
    return lines, chains


def middle(flops):
    return len(flops) // 2


# Report faults
def swap_neighbours(lines, chains, chain):
    """Two neighbours of a chain trade places in the report."""
    flops = chains[chain]
    (first, first_name, _), (second, second_name, _) = flops[middle(flops)], flops[middle(flops) + 1]
    lines[first] = lines[first].replace(f" {first_name} ", f" {second_name} ")
    lines[second] = lines[second].replace(f" {second_name} ", f" {first_name} ")
    return f"{first_name} and {second_name} swapped"


def flip_flop_polarity(lines, chains, chain):
    """One flop's polarity is wrong in the report."""
    number, name, inverted = chains[chain][middle(chains[chain])]
    lines[number] = lines[number][:-1] + str(1 - inverted)
    return f"{name} given inverted {1 - inverted}"


def flip_out_polarity(lines, chains, chain):
    """A chain's scan_out polarity is wrong in its summary."""
    for number, line in enumerate(lines):
        match = re.match(rf"^(# chain {chain}: \d+ flops, scan_out\[{chain}\] inverted )([01])$", line)
        if match:
            lines[number] = match.group(1) + str(1 - int(match.group(2)))
            return f"scan_out[{chain}] given inverted {1 - int(match.group(2))}"
    raise FaultError(f"no summary of chain {chain}")


def drop_last_flop(lines, chains, chain):
    """The last flop of a chain is missing from the report, which stays consistent in itself."""
    number, name, _ = chains[chain][-1]
    length = len(chains[chain])
    del lines[number]
    for index, line in enumerate(lines):
        if line.startswith(f"# chain {chain}: {length} flops,"):
            lines[index] = line.replace(f": {length} flops,", f": {length - 1} flops,")
            return f"{name} left out, chain {chain} given {length - 1} flops"
    raise FaultError(f"no summary of chain {chain}")


def garble_line(lines, chains, chain):
    """A flop line that the check cannot parse."""
    number, name, _ = chains[chain][0]
    lines[number] = lines[number].replace(" ", "\t", 1)
    return f"a tab in the line of {name}"


# Netlist faults
def instance_pattern(name):
    if re.fullmatch(r"[A-Za-z_]\w*", name):
        escaped = re.escape(name) + r"(?=[\s(])"
    else:
        escaped = re.escape(f"\\{name} ")
    return re.compile(rf"(^\s*\w+\s+{escaped}\s*\()([^;]*?\);)", re.M | re.S)


def pin_net(text, name, pin):
    match = instance_pattern(name).search(text)
    if not match:
        raise FaultError(f"no instance {name} in the netlist")
    net = re.search(rf"\.{pin}\(([^()]*)\)", match.group(2))
    if not net:
        raise FaultError(f"{name} has no pin {pin} in the netlist")
    return net.group(1)


def set_pin(text, name, pin, net):
    match = instance_pattern(name).search(text)
    if not match:
        raise FaultError(f"no instance {name} in the netlist")
    body, count = re.subn(rf"\.{pin}\([^()]*\)", f".{pin}({net})", match.group(2))
    if count != 1:
        raise FaultError(f"{name} has {count} pins {pin} in the netlist")
    return text[:match.start(2)] + body + text[match.end(2):]


def cut_scan_input(text, chains, chain):
    """One scan input left open."""
    _, name, _ = chains[chain][middle(chains[chain])]
    return set_pin(text, name, "SI", ""), f"SI of {name} cut"


def skip_flop(text, chains, chain):
    """One scan input moved to the flop two places back, so the chain skips a flop."""
    place = middle(chains[chain])
    _, name, _ = chains[chain][place]
    _, earlier, _ = chains[chain][place - 2]
    net = pin_net(text, earlier, "QN")
    return set_pin(text, name, "SI", net), f"SI of {name} moved to QN of {earlier}"


def close_clock_gate(text, chains, chain):
    """A clock gate's test enable tied low, so that its flops shift only when the logic opens it."""
    match = re.search(r"^\s*ICG\w+\s+(\\\S+ |\w+)\s*\(", text, re.M)
    if not match:
        raise FaultError("no clock gate in the netlist")
    name = match.group(1).strip().lstrip("\\")
    return set_pin(text, name, "SE", "1'b0"), f"SE of clock gate {name} tied low"


REPORT_FAULTS = [
    (swap_neighbours, 3),
    (flip_flop_polarity, 5),
    (flip_out_polarity, 7),
    (drop_last_flop, 7),
    (garble_line, 2),
]
NETLIST_FAULTS = [
    (cut_scan_input, 4),
    (skip_flop, 1),
    (close_clock_gate, None),
]


def run_check(netlist, chains, out, build):
    command = [sys.executable, str(CHECK), "--netlist", str(netlist), "--chains", str(chains), "--out", str(out),
               "--build", str(build)]
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                               start_new_session=True)
    try:
        output, _ = process.communicate(timeout=TIMEOUT_SECONDS)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.communicate()
        raise FaultError(f"{CHECK} timed out after {TIMEOUT_SECONDS} s")
    out.mkdir(parents=True, exist_ok=True)
    (out / "check.log").write_text(output)
    failed_chains = {int(chain) for chain in re.findall(r"^chain (\d+) .* FAIL$", output, re.M)}
    error = next((line for line in output.splitlines() if line.startswith("ERROR")), None)
    return process.returncode, failed_chains, error, output


# A report or netlist fault is caught when the check fails on the chain that
# holds it (any chain, for the clock gate) with no error, and an unparsed
# line when the check stops on it.
def judge(label, returncode, failed_chains, error, chain, wants_error):
    if returncode == 0:
        print(f"FAIL  {label}: the check passed")
        return False
    if wants_error:
        caught = error is not None and "unparsed" in error
        detail = error or "no error"
    elif error is not None:
        caught = False
        detail = error
    else:
        caught = bool(failed_chains) if chain is None else chain in failed_chains
        detail = f"chains {sorted(failed_chains)} failed" if failed_chains else "no chain failed"
    print(f"{'PASS' if caught else 'FAIL'}  {label}: {detail}")
    return caught


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--chains", type=Path, required=True)
    parser.add_argument("--out", type=Path, default=Path("build/scan/fault"))
    parser.add_argument("--build", type=Path, help="Verilator folder of the clean run, default OUT/build")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    shared_build = args.build or args.out / "build"

    try:
        for path in (args.netlist, args.chains, CHECK):
            if not path.is_file():
                raise FaultError(f"missing file {path}")

        returncode, failed_chains, error, output = run_check(args.netlist, args.chains, args.out / "clean",
                                                             shared_build)
        clean = returncode == 0 and "SCAN SHIFT PASS" in output
        print(f"{'PASS' if clean else 'FAIL'}  clean run: "
              f"{'passed' if clean else error or f'chains {sorted(failed_chains)} failed'}")
        results = [clean]

        # Report faults reuse the clean build, since the bench does not
        # depend on the report
        for number, (plant, chain) in enumerate(REPORT_FAULTS, 1):
            lines, chains = read_report(args.chains)
            change = plant(lines, chains, chain)
            folder = args.out / f"report{number}"
            folder.mkdir(parents=True, exist_ok=True)
            report = folder / "scan_chains.txt"
            report.write_text("\n".join(lines) + "\n")
            outcome = run_check(args.netlist, report, folder, shared_build)
            results.append(judge(f"report fault {number}, chain {chain}, {change}", *outcome[:3], chain,
                                 plant is garble_line))

        netlist_text = args.netlist.read_text()
        _, chains = read_report(args.chains)
        for number, (plant, chain) in enumerate(NETLIST_FAULTS, 1):
            text, change = plant(netlist_text, chains, chain)
            folder = args.out / f"netlist{number}"
            folder.mkdir(parents=True, exist_ok=True)
            netlist = folder / args.netlist.name
            netlist.write_text(text)
            outcome = run_check(netlist, args.chains, folder, folder / "build")
            where = f"chain {chain}" if chain is not None else "any chain"
            results.append(judge(f"netlist fault {number}, {where}, {change}", *outcome[:3], chain, False))
    except FaultError as error:
        print(f"ERROR {error}")
        print("SCAN SHIFT FAULT TEST FAIL")
        return 1

    caught = sum(results[1:])
    print(f"{caught} of {len(results) - 1} faults caught, clean run {'passed' if results[0] else 'failed'}")
    if all(results):
        print("SCAN SHIFT FAULT TEST PASS")
        return 0
    print("SCAN SHIFT FAULT TEST FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())
