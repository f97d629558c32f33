#!/usr/bin/env python3
"""Four-state reset check and scan flush of trento_cse in Icarus, on the RTL and on any netlists given.

    python3 scripts/four_state_sim.py [--out DIR] [--chains REPORT ...] [NETLIST ...]
"""

import argparse
import concurrent.futures
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

from scan_shift import CheckError as ChainReportError
from scan_shift import read_chains

BENCH = Path("tests/four_state_tb.sv")
DESIGN = Path("design.json")
CLOCK_GATE_MODEL = Path("tests/four_state_icg.v")
PACKAGE = Path("rtl/cse_pkg.sv")
CELL_MODELS = Path("/opt/orfs/flow/platforms/asap7/verilog/stdcell")
CELL_FILES = [
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]
CLOCK_GATE_CELL = "ICGx2_ASAP7_75t_L"
TOOLS = ["yosys", "iverilog", "vvp"]
RESET_NETS = ["core_rst", "fab_rst"]
INVERTED_RESET_NETS = ["core_rst_n_sync", "fab_rst_n_sync"]
REGISTER_CHECKS = "four_state_registers.svh"
SCAN_SETTINGS = "four_state_scan.svh"
TIMEOUT_SECONDS = 1800

# Scan flush: cycles beyond the longest chain, and the RTL's scan_out tie,
# which has no chain and is judged for its tie value over a short flush
SCAN_CHAINS = 8
SCAN_MARGIN = 100
RTL_SCAN_TIE = 0
RTL_FLUSH_CYCLES = 64

# Lost resets that the check must catch: file, line, what replaces it, and
# what must then be reported unknown
FAULTS = [
    ("rtl/cse_handoff.sv", "      ctx_valid <= 1'b0;", None, "control output ctx_valid"),
    ("rtl/cse_handoff.sv", "      beat_data <= '0;", None, "data output synack_tdata"),
    ("rtl/cse_regs.sv", "    .enable(rst | tick),", "    .enable(tick),", "register tick_count"),
]


# Reasons in a netlist's verdict that come from scan_out outside shift, which
# the run reports on a line of its own. A bit that was never judged, or a part
# of the run that was not judged from its first cycle, counts with the other
# checks.
OUTSIDE_SHIFT = re.compile(r"scan_out\[\d+\] not 0 outside shift")


class CheckError(Exception):
    pass


# Scan faults that the check must catch on the first netlist: a scan_in
# driven unknown by the bench, a netlist copy whose chain is cut at the scan
# input of its middle flop, and one whose scan_out gate has its scan_en input
# tied high, which the judgement outside shift must catch
SCAN_FAULTS = [
    ("unknown_scan_in", 3),
    ("cut_chain", 5),
    ("open_gate", 2),
]
SCAN_OUT_GATE = "scan_out_gate_{}"


def run(command, log, timeout):
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
    log.write_text(result.stdout)
    if result.returncode != 0:
        raise CheckError(f"{command[0]} exited with {result.returncode}, see {log}")
    return result.stdout


def need_file(path):
    if not Path(path).is_file():
        raise CheckError(f"missing file {path}")


def macro_models(design):
    models = [Path("macros") / f"{name}.v" for name in design["macros"]]
    for model in models:
        need_file(model)
    return models


# The RTL goes through Yosys first, because Icarus can't read its arrays of
# packed structs. Only proc runs, so every if and case becomes a mux whose
# unknown select gives an unknown result, which is more pessimistic than the
# RTL's own if.
def elaborate(design, files, out, macros):
    out.mkdir(parents=True, exist_ok=True)
    netlist = out / "trento_cse.v"
    registers = out / "registers.json"
    blackboxes = " ".join(str(path) for path in [CLOCK_GATE_MODEL, *macros])
    script = (f"read_verilog -lib {blackboxes}; "
              f"read_slang --top {design['top']} --ignore-assertions {' '.join(str(f) for f in files)}; "
              f"hierarchy -check -top {design['top']}; proc; "
              f"write_verilog -noattr {netlist}; "
              f"opt_clean; opt_dff; write_json {registers}")
    run(["yosys", "-q", "-p", script], out / "yosys.log", TIMEOUT_SECONDS)
    write_register_checks(design["top"], registers, out / REGISTER_CHECKS)
    return netlist


def runs(indices):
    start = indices[0]
    for previous, index in zip(indices, indices[1:] + [None]):
        if index != previous + 1:
            yield start, previous
            start = index


# Every register bit that one of the synchronized resets clears must be known
# once the reset has acted. Yosys finds them as flops whose synchronous reset
# is the reset net, alone or in an OR.
def write_register_checks(top, registers, checks):
    module = json.loads(registers.read_text())["modules"][top]
    names = {}
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, []).append((name, index, net))

    def net_bits(nets):
        bits = set()
        for name in nets:
            if name not in module["netnames"]:
                raise CheckError(f"no reset net {name} in {registers}")
            bits.update(module["netnames"][name]["bits"])
        return bits

    resets = net_bits(RESET_NETS)
    inverted_resets = net_bits(INVERTED_RESET_NETS)

    drivers = {}
    for cell in module["cells"].values():
        if cell["type"] in ("$or", "$logic_or", "$reduce_or"):
            inputs = [bit for port in ("A", "B") for bit in cell["connections"].get(port, [])]
            for bit in cell["connections"]["Y"]:
                drivers[bit] = inputs

    def takes_reset(bit, depth=0):
        if bit in resets:
            return True
        return depth < 8 and any(takes_reset(source, depth + 1) for source in drivers.get(bit, []))

    cleared = {}
    for cell in module["cells"].values():
        if not cell["type"].startswith("$sdff"):
            continue
        reset = cell["connections"]["SRST"][0]
        if int(str(cell["parameters"]["SRST_POLARITY"]), 2) == 1:
            if not takes_reset(reset):
                continue
        elif reset not in inverted_resets:
            continue
        for bit in cell["connections"]["Q"]:
            visible = [entry for entry in names.get(bit, []) if not entry[2].get("hide_name")]
            if not visible:
                raise CheckError(f"a register bit of {cell['type']} has no name in {registers}")
            name, index, net = min(visible, key=lambda entry: (entry[0].count("."), entry[0]))
            cleared.setdefault(name, (net, set()))[1].add(index)

    if not cleared:
        raise CheckError(f"no register cleared by {' or '.join(RESET_NETS)} in {registers}")

    lines = ["task automatic check_registers;"]
    for name, (net, indices) in sorted(cleared.items()):
        if len(indices) == len(net["bits"]):
            selects = [""]
        elif net.get("upto"):
            raise CheckError(f"part of {name} is cleared, and its range runs upwards")
        else:
            offset = net.get("offset", 0)
            selects = []
            for low, high in runs(sorted(indices)):
                selects.append(f"[{offset + high}:{offset + low}]")
        for select in selects:
            lines.append(f"  look_register(\"{name}{select}\", $isunknown(dut.\\{name} {select}));")
    lines.append("endtask")
    lines.append(f"localparam int CHECKED_REGISTERS = {len(cleared)};")
    checks.write_text("\n".join(lines) + "\n")


def write_scan_settings(folder, chains):
    folder.mkdir(parents=True, exist_ok=True)
    if chains is None:
        lines = ["localparam bit SCAN_TIED = 1'b1;",
                 f"localparam logic [{SCAN_CHAINS - 1}:0] SCAN_TIE_VALUE = {SCAN_CHAINS}'d{RTL_SCAN_TIE};",
                 f"localparam logic [{SCAN_CHAINS - 1}:0] SCAN_OUT_INVERTED = '0;",
                 f"localparam logic [{16 * SCAN_CHAINS - 1}:0] SCAN_LENGTH = '0;",
                 f"localparam int SCAN_FLUSH_CYCLES = {RTL_FLUSH_CYCLES};"]
    else:
        if sorted(chains) != list(range(SCAN_CHAINS)):
            raise CheckError(f"chains {sorted(chains)} in the report, expected 0 to {SCAN_CHAINS - 1}")
        inverted = "".join(str(chains[chain]["out_inverted"]) for chain in reversed(range(SCAN_CHAINS)))
        lengths = ", ".join(f"16'd{chains[chain]['length']}" for chain in reversed(range(SCAN_CHAINS)))
        longest = max(chain["length"] for chain in chains.values())
        lines = ["localparam bit SCAN_TIED = 1'b0;",
                 f"localparam logic [{SCAN_CHAINS - 1}:0] SCAN_TIE_VALUE = '0;",
                 f"localparam logic [{SCAN_CHAINS - 1}:0] SCAN_OUT_INVERTED = {SCAN_CHAINS}'b{inverted};",
                 f"localparam logic [{16 * SCAN_CHAINS - 1}:0] SCAN_LENGTH = {{{lengths}}};",
                 f"localparam int SCAN_FLUSH_CYCLES = {longest + SCAN_MARGIN};"]
    (folder / SCAN_SETTINGS).write_text("\n".join(lines) + "\n")


def chain_report(path):
    need_file(path)
    try:
        return read_chains(path)
    except ChainReportError as error:
        raise CheckError(str(error))


def instance_pattern(name):
    if re.fullmatch(r"[A-Za-z_]\w*", name):
        escaped = re.escape(name) + r"(?=[\s(])"
    else:
        escaped = re.escape(f"\\{name} ")
    return re.compile(rf"(^\s*\w+\s+{escaped}\s*\()([^;]*?\);)", re.M | re.S)


# A copy of the netlist whose chain is cut at the scan input of its middle flop
def cut_chain(netlist, chains, chain, copy):
    name, _ = chains[chain]["flops"][chains[chain]["length"] // 2]
    text = netlist.read_text()
    match = instance_pattern(name).search(text)
    if not match:
        raise CheckError(f"no instance {name} of chain {chain} in {netlist}")
    body, count = re.subn(r"\.SI\([^()]*\)", ".SI()", match.group(2))
    if count != 1:
        raise CheckError(f"{name} has {count} pins SI in {netlist}")
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(text[:match.start(2)] + body + text[match.end(2):])
    return f"SI of {name} cut"


# A copy of the netlist whose scan_out gate passes the chain in every mode
def open_gate(netlist, chain, copy):
    name = SCAN_OUT_GATE.format(chain)
    text = netlist.read_text()
    match = instance_pattern(name).search(text)
    if not match:
        raise CheckError(f"no instance {name} in {netlist}")
    body, count = re.subn(r"\.B\([^()]*\)", ".B(1'b1)", match.group(2))
    if count != 1:
        raise CheckError(f"{name} has {count} pins B in {netlist}")
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(text[:match.start(2)] + body + text[match.end(2):])
    return f"B of {name} tied high"


# Run-time copies of the kit's cell models, renamed to the flavours that the
# netlist uses. The kit's clock gate of our size is left out, so that our own
# model with its enable check stands in for it.
def cell_models(netlist, out):
    flavours = sorted(set(re.findall(r"\b\w+_ASAP7_75t_(SL|L|R)\b", netlist.read_text())))
    if not flavours:
        raise CheckError(f"no ASAP7 cell in {netlist}")
    out.mkdir(parents=True, exist_ok=True)
    models = []
    for flavour in flavours:
        for name in CELL_FILES:
            source = CELL_MODELS / name
            need_file(source)
            text = source.read_text().replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}")
            text = re.sub(rf"module {CLOCK_GATE_CELL}\b.*?endmodule", "", text, flags=re.S)
            copy = out / f"{flavour}_{name}"
            copy.write_text(text)
            models.append(copy)
    return models


def simulate(name, sources, out, register_checks=False, plusargs=(), echo=True):
    out.mkdir(parents=True, exist_ok=True)
    need_file(out / SCAN_SETTINGS)
    image = out / "sim.vvp"
    options = ["-I", str(out), *(["-DREGISTER_CHECKS"] if register_checks else [])]
    run(["iverilog", "-g2012", *options, "-o", str(image), "-s", "four_state_tb", str(PACKAGE), str(BENCH),
         str(CLOCK_GATE_MODEL), *[str(path) for path in sources]], out / "iverilog.log", TIMEOUT_SECONDS)
    output = run(["vvp", "-n", str(image), *plusargs], out / "sim.log", TIMEOUT_SECONDS)
    lines = [line for line in output.splitlines() if line.startswith("FOUR-STATE")]
    if echo:
        show(name, lines)
    verdicts = [line for line in lines if line.split()[1:2] in (["PASS"], ["FAIL"])]
    if len(verdicts) != 1:
        raise CheckError(f"{name}: no single verdict in {out / 'sim.log'}")
    return verdicts[0].split()[1] == "PASS", lines


def show(name, lines):
    for line in lines:
        print(f"  {name}: {line}")


# A netlist's verdict split into scan_out outside shift and every other check
def netlist_failures(lines):
    verdict = next(line for line in lines if line.split()[1:2] in (["PASS"], ["FAIL"]))
    words = verdict.split(None, 2)
    if words[1] == "PASS":
        return [], []
    text = words[2] if len(words) > 2 else ""
    reasons = [reason.strip() for reason in text.split(",") if reason.strip()]
    outside_shift = [reason for reason in reasons if OUTSIDE_SHIFT.fullmatch(reason)]
    others = [reason for reason in reasons if not OUTSIDE_SHIFT.fullmatch(reason)]
    if not reasons:
        others = ["no reason given"]
    return others, outside_shift


def check_rtl(design, out, macros):
    files = [Path(f) for f in design["files"]]
    netlist = elaborate(design, files, out / "rtl", macros)
    write_scan_settings(out / "rtl", None)
    passed, _ = simulate("rtl", [netlist, *macros], out / "rtl", register_checks=True)
    return passed


# Each fault is planted in a copy of the RTL, and the check must fail on it,
# naming the output or register that the lost reset leaves unknown.
def check_faults(design, out, macros):
    caught = True
    for number, (target, line, replacement, expected) in enumerate(FAULTS):
        copy = out / f"fault{number}"
        files = []
        for name in design["files"]:
            source = Path(name)
            destination = copy / source
            destination.parent.mkdir(parents=True, exist_ok=True)
            text = source.read_text()
            if name == target:
                rows = text.splitlines()
                if rows.count(line) != 1:
                    raise CheckError(f"fault {number}: '{line.strip()}' is not found once in {target}")
                index = rows.index(line)
                rows[index:index + 1] = [] if replacement is None else [replacement]
                text = "\n".join(rows) + "\n"
            destination.write_text(text)
            files.append(destination)
        netlist = elaborate(design, files, copy, macros)
        write_scan_settings(copy, None)
        passed, lines = simulate(f"fault{number}", [netlist, *macros], copy, register_checks=True)
        seen = any(line.startswith(f"FOUR-STATE X {expected} ") for line in lines)
        change = f"'{line.strip()}' {'removed' if replacement is None else 'changed'} in {target}"
        if passed or not seen:
            print(f"FAIL  fault {number}, {change}, was not caught as {expected}")
            caught = False
        else:
            print(f"PASS  fault {number}, {change}, caught as {expected}")
    return caught


# A scan fault runs the netlist's flush with its fault planted
def run_scan_fault(kind, chain, netlist, chains, folder, macros, cells):
    write_scan_settings(folder, chains)
    if kind == "unknown_scan_in":
        change = f"scan_in[{chain}] driven unknown"
        passed, lines = simulate(kind, [netlist, *macros, *cells], folder, plusargs=[f"+unknown_scan_in={chain}"],
                                 echo=False)
    else:
        copy = folder / netlist.name
        if kind == "open_gate":
            change = open_gate(netlist, chain, copy)
        else:
            change = cut_chain(netlist, chains, chain, copy)
        passed, lines = simulate(kind, [copy, *macros, *cells], folder, echo=False)
    return change, passed, lines


# Each scan fault must fail the run, naming the scan_out of its chain: in the
# flush, or outside shift for the open gate
def judge_scan_fault(kind, chain, netlist, change, passed, lines):
    show(f"scan fault {kind}", lines)
    if kind == "open_gate":
        expected = f"scan_out[{chain}] not 0 outside shift"
        seen = expected in netlist_failures(lines)[1]
    else:
        expected = f"scan output scan_out[{chain}]"
        seen = any(line.startswith((f"FOUR-STATE X {expected} ", f"FOUR-STATE WRONG {expected} ")) for line in lines)
    if passed or not seen:
        print(f"FAIL  scan fault, {change} in {netlist}, was not caught as {expected}")
        return False
    print(f"PASS  scan fault, {change} in {netlist}, caught as {expected}")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", type=Path, default=Path("build/four_state"))
    parser.add_argument("--chains", type=Path, action="append", default=[],
                        help="scan chain report of each netlist in order, default reports/scan_chains.txt beside it")
    parser.add_argument("--jobs", type=int, default=3, help="netlist simulations at once")
    parser.add_argument("netlists", nargs="*", type=Path)
    args = parser.parse_args()

    try:
        for tool in TOOLS:
            if shutil.which(tool) is None:
                raise CheckError(f"missing tool {tool}")
        need_file(DESIGN)
        design = json.loads(DESIGN.read_text())
        for path in [*design["files"], BENCH, CLOCK_GATE_MODEL, PACKAGE]:
            need_file(path)
        for netlist in args.netlists:
            need_file(netlist)
        if args.chains and len(args.chains) != len(args.netlists):
            raise CheckError(f"{len(args.chains)} chain reports for {len(args.netlists)} netlists")
        reports = args.chains or [netlist.parent / "reports" / "scan_chains.txt" for netlist in args.netlists]
        for report in reports:
            need_file(report)
        macros = macro_models(design)

        results = []
        rtl_passed = check_rtl(design, args.out, macros)
        print(f"{'PASS' if rtl_passed else 'FAIL'}  rtl")
        results.append(rtl_passed)

        results.append(check_faults(design, args.out, macros))

        # Netlist runs and the scan faults of the first netlist, side by side
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            pending = []
            for number, (netlist, report) in enumerate(zip(args.netlists, reports)):
                out = args.out / f"netlist{number}"
                chains = chain_report(report)
                print(f"  netlist{number}: chains from {report}")
                write_scan_settings(out, chains)
                cells = cell_models(netlist, out / "cells")
                clean = pool.submit(simulate, f"netlist{number}", [netlist, *macros, *cells], out, echo=False)
                faults = []
                if number == 0:
                    for kind, chain in SCAN_FAULTS:
                        faults.append((kind, chain, pool.submit(run_scan_fault, kind, chain, netlist, chains,
                                                                out / f"scan_fault_{kind}", macros, cells)))
                pending.append((number, netlist, clean, faults))

            for number, netlist, clean, faults in pending:
                _, lines = clean.result()
                show(f"netlist{number}", lines)
                others, outside_shift = netlist_failures(lines)
                print(f"{'FAIL' if others else 'PASS'}  netlist {netlist}")
                if outside_shift:
                    bits = {}
                    for reason in outside_shift:
                        bit, finding = reason.split(" ", 1)
                        bits.setdefault(finding, []).append(bit)
                    findings = ", and ".join(f"{', '.join(names)} {finding}" for finding, names in bits.items())
                    print(f"FAIL  netlist {netlist}, scan_out outside shift: {findings}")
                else:
                    print(f"PASS  netlist {netlist}, scan_out outside shift")
                results += [not others, not outside_shift]
                for kind, chain, fault in faults:
                    results.append(judge_scan_fault(kind, chain, netlist, *fault.result()))
    except CheckError as error:
        print(f"ERROR {error}")
        return 1

    if all(results):
        print("FOUR-STATE CHECK PASS")
        return 0
    print("FOUR-STATE CHECK FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())
