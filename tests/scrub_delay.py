#!/usr/bin/env python3
"""Differential run of cse_halfopen with a walking and a still scrubber in Verilator, or of a planted fault with --fault.

    python3 tests/scrub_delay.py [--out DIR] [--rtl FILE] [--cycles N] [--seed N] [--fault]
"""

import argparse
import os
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

BENCH = Path("tests/scrub_delay_tb.sv")
SOURCES = [Path("rtl/cse_pkg.sv"), Path("rtl/cse_clock_gate.sv"), Path("rtl/cse_sram_256x128.sv")]
MACRO_MODEL = Path("macros/fakeram_256x128.v")
TABLE = Path("rtl/cse_halfopen.sv")
TOOLS = ["verilator", "make", "c++"]
BUILD_SECONDS = 600
RUN_SECONDS = 300

# The planted fault: scrub reads that wait only for empty slots, as before
# the table held them for segments near, and so can hold a segment back
FAULT_FROM = " & ~segment_near;"


class CheckError(Exception):
    pass


def need_file(path):
    if not Path(path).is_file():
        raise CheckError(f"missing file {path}")


def run(command, log, seconds, cwd=None):
    began = time.monotonic()
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=cwd,
                               start_new_session=True)
    try:
        output, _ = process.communicate(timeout=seconds)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        output, _ = process.communicate()
        log.write_text(output)
        raise CheckError(f"{command[0]} timed out after {seconds} s, see {log}")
    log.write_text(output)
    return process.returncode, output, time.monotonic() - began


def planted_table(out):
    out.mkdir(parents=True, exist_ok=True)
    need_file(TABLE)
    text = TABLE.read_text()
    if text.count(FAULT_FROM) != 1:
        raise CheckError(f"{TABLE} holds '{FAULT_FROM.strip()}' {text.count(FAULT_FROM)} times, not once")
    copy = out / TABLE.name
    copy.write_text(text.replace(FAULT_FROM, ";"))
    return copy


def build(table, out):
    objects = out / "obj"
    shutil.rmtree(objects, ignore_errors=True)
    out.mkdir(parents=True, exist_ok=True)

    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(min(8, os.cpu_count() or 1)),
               "-Mdir", str(objects), "--top-module", "scrub_delay_tb",
               *[str(path) for path in SOURCES], str(table), str(MACRO_MODEL), str(BENCH)]
    returncode, _, seconds = run(command, out / "verilator.log", BUILD_SECONDS)
    print(f"verilator exit {returncode}, {seconds:.0f} s, log {out / 'verilator.log'}")
    if returncode != 0:
        raise CheckError(f"the bench did not build, see {out / 'verilator.log'}")
    return objects / "Vscrub_delay_tb"


def simulate(binary, out, cycles, seed):
    command = [str(binary), f"+cycles={cycles}", f"+seed={seed}"]
    returncode, output, seconds = run(command, out / "sim.log", RUN_SECONDS)
    lines = [line for line in output.splitlines() if line.startswith("SCRUB DELAY")]
    for line in lines:
        print(line)
    print(f"simulation exit {returncode}, {seconds:.1f} s, log {out / 'sim.log'}")
    return returncode, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", type=Path, default=Path("build/scrub_delay"))
    parser.add_argument("--rtl", type=Path, default=TABLE, help="the cse_halfopen source to test")
    parser.add_argument("--cycles", type=int, default=1000000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--fault", action="store_true", help="run on a copy whose scrub reads ignore segments near, which must fail")
    args = parser.parse_args()
    verdict = "SCRUB DELAY FAULT" if args.fault else "SCRUB DELAY"
    problems = []

    try:
        for tool in TOOLS:
            if shutil.which(tool) is None:
                raise CheckError(f"missing tool {tool}")
        for path in [BENCH, MACRO_MODEL, *SOURCES]:
            need_file(path)
        out = args.out.resolve()

        if args.fault:
            out = out / "fault"
            table = planted_table(out)
            print(f"planted: {TABLE} without '{FAULT_FROM.strip()}' in {table}")
        else:
            need_file(args.rtl)
            table = args.rtl.resolve()
        binary = build(table, out)
        returncode, lines = simulate(binary, out, args.cycles, args.seed)
    except CheckError as error:
        print(f"ERROR {error}")
        print(f"{verdict} FAIL")
        return 1

    mismatch = any("MISMATCH" in line for line in lines)
    passed = "SCRUB DELAY PASS" in lines
    if args.fault:
        # Caught only by a mismatch, not by a thin run or a crash
        if not mismatch:
            problems.append("the planted fault gave no mismatch")
        if returncode == 0:
            problems.append("the simulation exits 0 on the planted fault")
    else:
        if returncode != 0:
            problems.append(f"the simulation exits {returncode}")
        if mismatch or not passed:
            problems.append("the bench did not pass")

    for problem in problems:
        print(f"FAIL  {problem}")
    print(f"{verdict} {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
