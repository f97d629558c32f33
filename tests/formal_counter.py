#!/usr/bin/env python3
"""Formal check of the event counters in cse_regs with SymbiYosys, or of a planted fault with --fault.

    python3 tests/formal_counter.py [--out DIR] [--fault]
"""

import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

JOB = Path("formal/counter.sby")
CHECKER = Path("formal/counter_check.sv")
TASKS = ["cover", "prove_induction", "prove_pdr"]
TOOLS = ["sby", "yosys", "yosys-smtbmc", "yosys-abc", "z3"]
TIMEOUT_SECONDS = 1800

# The planted fault: the saturation guard removed, so a full counter wraps
# to zero on its next event
GUARD = "      end else if (~&count) begin"
UNGUARDED = "      end else begin"
HOLD_ASSERTION = "assert (counter[i] == FULL);"


class CheckError(Exception):
    pass


def need_file(path):
    if not Path(path).is_file():
        raise CheckError(f"missing file {path}")


# The planted job reads the same files, all by absolute path, with a copy of
# cse_regs.sv that lacks the guard
def plant(out):
    out.mkdir(parents=True, exist_ok=True)
    source = Path("rtl/cse_regs.sv")
    rows = source.read_text().splitlines()
    if rows.count(GUARD) != 1:
        raise CheckError(f"'{GUARD.strip()}' is not found once in {source}")
    rows[rows.index(GUARD)] = UNGUARDED
    planted = out / "cse_regs.sv"
    planted.write_text("\n".join(rows) + "\n")

    lines = []
    section = None
    swapped = 0
    for line in JOB.read_text().splitlines():
        if line.startswith("["):
            section = line
        elif section == "[files]" and line.strip():
            fields = line.split()
            source_path = JOB.parent / fields[-1]
            need_file(source_path)
            if fields[0] == "cse_regs.sv":
                line = f"cse_regs.sv {planted.resolve()}"
                swapped += 1
            else:
                line = f"{fields[0]} {source_path.resolve()}"
        lines.append(line)
    if swapped != 1:
        raise CheckError(f"{JOB} lists cse_regs.sv {swapped} times")
    job = out / JOB.name
    job.write_text("\n".join(lines) + "\n")
    return job


def run_job(job, prefix):
    for task in TASKS:
        shutil.rmtree(f"{prefix}_{task}", ignore_errors=True)
    command = ["sby", "-j", "2", "-f", job.name, "--prefix", str(prefix), *TASKS]
    log = Path(f"{prefix}.log")
    began = time.monotonic()
    # sby takes the paths in its [files] section from the folder it runs in
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                               cwd=job.parent, start_new_session=True)
    try:
        output, _ = process.communicate(timeout=TIMEOUT_SECONDS)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        output, _ = process.communicate()
        log.write_text(output)
        raise CheckError(f"sby timed out after {TIMEOUT_SECONDS} s, see {log}")
    log.write_text(output)
    print(f"sby exit {process.returncode}, {time.monotonic() - began:.0f} s, log {log}")
    return process.returncode


def count_cells(folder, kind):
    design = folder / "model" / "design_prep.il"
    need_file(design)
    return len(re.findall(rf"^\s*cell \${kind} ", design.read_text(), re.M))


def counters(folder):
    design = folder / "model" / "design_prep.il"
    need_file(design)
    return len(set(re.findall(r"^\s*wire width 32 \\g_counter\[(\d+)\]\.count$", design.read_text(), re.M)))


# One line per task: its status, wall time, and the properties that its model
# holds. A task that left no status or model fails.
def task_results(prefix):
    results = {}
    for task in TASKS:
        folder = Path(f"{prefix}_{task}")
        status_file = folder / "status"
        need_file(status_file)
        status = status_file.read_text().split()[0]
        log = (folder / "logfile.txt").read_text() if (folder / "logfile.txt").is_file() else ""
        elapsed = re.search(r"summary: Elapsed clock time \[H:MM:SS \(secs\)\]: \S+ \((\d+)\)", log)
        seconds = int(elapsed.group(1)) if elapsed else None
        failed = set(re.findall(r"failed assertion \S+ at \S+?:(\d+)\.", log))
        results[task] = {"status": status, "seconds": seconds, "failed_lines": failed, "counters": counters(folder),
                         "asserts": count_cells(folder, "assert"), "covers": count_cells(folder, "cover"),
                         "assumes": count_cells(folder, "assume")}
        result = results[task]
        print(f"{task:16s} {status:8s} {seconds if seconds is not None else '-':>5} s  "
              f"counters {result['counters']}  asserts {result['asserts']}  covers {result['covers']}  "
              f"assumes {result['assumes']}")
    return results


# Every counter must carry its two assertions and four covers, and the clock
# assumption must be in, or a pass could be empty.
def model_complete(results):
    problems = []
    for task, result in results.items():
        count = result["counters"]
        if count == 0:
            problems.append(f"{task}: no event counter in the model")
        if result["assumes"] != 1:
            problems.append(f"{task}: {result['assumes']} assumptions, expected the clock's one")
        if task == "cover" and result["covers"] != 4 * count:
            problems.append(f"{task}: {result['covers']} covers for {count} counters")
        if task != "cover" and result["asserts"] != 2 * count:
            problems.append(f"{task}: {result['asserts']} assertions for {count} counters")
    return problems


def hold_line():
    rows = CHECKER.read_text().splitlines()
    lines = [str(number) for number, row in enumerate(rows, 1) if row.strip() == HOLD_ASSERTION]
    if len(lines) != 1:
        raise CheckError(f"'{HOLD_ASSERTION}' is not found once in {CHECKER}")
    return lines[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", type=Path, default=Path("build/formal"))
    parser.add_argument("--fault", action="store_true", help="run on a copy of cse_regs without the saturation guard")
    args = parser.parse_args()
    verdict = "FORMAL COUNTER FAULT" if args.fault else "FORMAL COUNTER"

    try:
        for tool in TOOLS:
            if shutil.which(tool) is None:
                raise CheckError(f"missing tool {tool}")
        need_file(JOB)
        need_file(CHECKER)
        args.out.mkdir(parents=True, exist_ok=True)
        out = args.out.resolve()

        if args.fault:
            job = plant(out / "fault")
            prefix = out / "fault" / "counter"
            print(f"planted: '{GUARD.strip()}' changed to '{UNGUARDED.strip()}' in a copy of rtl/cse_regs.sv")
        else:
            job = JOB
            prefix = out / "counter"
        returncode = run_job(job, prefix)
        results = task_results(prefix)
        problems = model_complete(results)
    except CheckError as error:
        print(f"ERROR {error}")
        print(f"{verdict} FAIL")
        return 1

    if args.fault:
        # Caught when every task fails, and both proofs on the hold assertion
        line = hold_line()
        for task, result in results.items():
            if result["status"] != "FAIL":
                problems.append(f"{task} is {result['status']} on the planted fault, not FAIL")
            elif task != "cover" and line not in result["failed_lines"]:
                problems.append(f"{task} fails on lines {sorted(result['failed_lines'])} of {CHECKER}, "
                                f"not on the hold assertion (line {line})")
        if returncode == 0:
            problems.append("sby exits 0 on the planted fault")
    else:
        for task, result in results.items():
            if result["status"] != "PASS":
                problems.append(f"{task} is {result['status']}")
        if returncode != 0:
            problems.append(f"sby exits {returncode}")

    for problem in problems:
        print(f"FAIL  {problem}")
    print(f"{verdict} {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
