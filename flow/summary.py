#!/usr/bin/env python3
"""Figures of each back-end stage from its logs and reports, as one table."""

import re
import sys
from pathlib import Path

# Stage, log name, report name
STAGES = [("stitch", "stitch", None), ("cts", "cts", "cts"), ("grt", "grt", "grt"), ("route", "drt", "route"),
          ("finish", "finish", "final"), ("eco", "eco", "eco")]


def last(pattern, text, default="-"):
    found = re.findall(pattern, text, re.M)
    return found[-1] if found else default


def main(folder):
    folder = Path(folder)
    rows = [("stage", "time s", "memory GB", "WNS ss", "TNS ss", "hold ss", "hold ff", "overflow", "DRC", "cells")]
    for stage, log_name, report_name in STAGES:
        time_file = folder / "logs" / f"{log_name}.time"
        if not time_file.is_file():
            continue
        timing = time_file.read_text()
        seconds = last(r"elapsed ([\d.]+) s", timing)
        memory = last(r"peak memory (\d+) KB", timing)
        memory = f"{int(memory) / 1048576:.1f}" if memory != "-" else "-"
        report = folder / "reports" / f"{report_name}.txt" if report_name else None
        text = report.read_text() if report and report.is_file() else ""
        log = folder / "logs" / f"{log_name}.log"
        log_text = log.read_text(errors="replace") if log.is_file() else ""
        overflow = last(r"^Total\s+\S+\s+\S+\s+\S+\s+\S+\s*/\s*\S+\s*/\s*(\d+)", log_text)
        drc = last(r"Number of violations = (\d+)", log_text)
        rows.append((stage, seconds, memory,
                     last(r"setup ss\s+WNS\s+(\S+)", text), last(r"setup ss\s+WNS\s+\S+ ps\s+TNS\s+(\S+)", text),
                     last(r"hold ss\s+WNS\s+(\S+)", text), last(r"hold ff\s+WNS\s+(\S+)", text),
                     overflow, drc, last(r"cells\s+(\d+)", text)))
    widths = [max(len(str(row[i])) for row in rows) for i in range(len(rows[0]))]
    for row in rows:
        print("  ".join(str(cell).rjust(width) for cell, width in zip(row, widths)))


if __name__ == "__main__":
    main(sys.argv[1] if len(sys.argv) > 1 else "build/flow")
