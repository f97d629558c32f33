#!/usr/bin/env python3
"""Endpoint slacks that moved between release 1.0 and the ECO, from the tables of eco/slack_table.tcl."""

import argparse
import math
import sys
from pathlib import Path


def read_table(path):
    found = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 3:
            sys.exit(f"{path}:{number}: unparsed line '{line[:100]}'")
        try:
            found[fields[0]] = tuple(float(value.replace("INF", "inf")) for value in fields[1:])
        except ValueError:
            sys.exit(f"{path}:{number}: unparsed slack '{line[:100]}'")
    if not found:
        sys.exit(f"{path}: no endpoint")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tables", nargs="+", required=True, metavar="STEM",
                        help="MODE_CORNER stems; STEM.base.tsv and STEM.eco.tsv are read from --folder")
    parser.add_argument("--folder", type=Path, required=True)
    parser.add_argument("--threshold-ps", type=float, default=0.5)
    parser.add_argument("--show", type=int, default=8, help="moved endpoints listed in each table")
    args = parser.parse_args()

    print(f"Endpoints whose setup or hold slack moved by more than {args.threshold_ps} ps, ECO against release 1.0")
    for stem in args.tables:
        base = read_table(args.folder / f"{stem}.base.tsv")
        eco = read_table(args.folder / f"{stem}.eco.tsv")
        gone = sorted(set(base) - set(eco))
        new = sorted(set(eco) - set(base))
        print(f"\n{stem}: {len(base)} endpoints before, {len(eco)} after; only before: {len(gone)}, only after: {len(new)}")
        for index, side in enumerate(("setup", "hold")):
            before = min(values[index] for values in base.values())
            after = min(values[index] for values in eco.values())
            print(f"  {side}: worst {before:.2f} ps before, {after:.2f} ps after")
            moved = []
            for name in sorted(set(base) & set(eco)):
                old, now = base[name][index], eco[name][index]
                if math.isinf(old) and math.isinf(now):
                    continue
                if math.isinf(old) != math.isinf(now) or abs(now - old) > args.threshold_ps:
                    moved.append((min(old, now), name, old, now))
            moved.sort()
            print(f"  {side}: {len(moved)} endpoints moved")
            for _, name, old, now in moved[:args.show]:
                print(f"    {name:<60} {old:9.2f} -> {now:9.2f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
