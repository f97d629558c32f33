"""SLVT share, utilization and outline of the routed block.

Run it in OpenROAD's Python from the project's root:

    openroad -python -no_splash -exit scripts/check_cells.py [DATABASE] [--ignore-pending]

DATABASE defaults to build/flow/final.odb. Each figure prints PASS, FAIL or OPEN (a miss listed in the pending file
under check_cells/NAME), and the exit code is 1 when any fails or cannot be judged.
"""

import re
import sys
from pathlib import Path

import odb

DATABASE = "build/flow/final.odb"
PENDING_FILES = [Path("signoff/pending"), Path("tb/pending")]

SLVT_SHARE_LIMIT = 0.25
UTILIZATION = 0.53
ASPECT = 1.3

# The 53% is a starting utilization, which the floorplan check holds on the
# placed database. The tree, scan and repairs add cells after that, so the
# routed figure is stated against it with no bar. The aspect is held to 1%
# of 1.3, as the floorplan check does.
ASPECT_TOLERANCE = 0.01

FLAVOURS = {"L": "LVT", "SL": "SLVT"}
CELL_NAME = re.compile(r"^(\w+?)_ASAP7_75t_([A-Z]+)$")


class Unjudged(Exception):
    """An input that is missing or can't be read."""


def read_block(path):
    if not Path(path).is_file():
        raise Unjudged(f"{path} is missing")
    db = odb.dbDatabase.create()
    if odb.read_db(db, str(path)) is None or db.getChip() is None or db.getChip().getBlock() is None:
        raise Unjudged(f"{path} holds no block")
    return db, db.getChip().getBlock()


def pending_rows():
    rows = {}
    for path in PENDING_FILES:
        if path.is_file():
            for line in path.read_text().splitlines():
                words = line.split(None, 1)
                if words and not words[0].startswith("#") and words[0].startswith("check_cells/"):
                    rows[words[0].split("/", 1)[1]] = words[1].strip() if len(words) > 1 else ""
    return rows


def square_microns(block, width, height):
    scale = block.getDbUnitsPerMicron()
    return width / scale * height / scale


# Instances by kind

def survey(block):
    """Counts and areas (um2) of macros, taps, fill, decap and the other standard cells, and the SLVT count."""
    counts = {kind: 0 for kind in ("macros", "taps", "fill", "decap", "cells")}
    areas = dict.fromkeys(counts, 0.0)
    slvt = 0
    unknown = set()
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        area = square_microns(block, master.getWidth(), master.getHeight())
        if master.isBlock():
            kind = "macros"
        else:
            match = CELL_NAME.match(name)
            if match is None or match.group(2) not in FLAVOURS:
                unknown.add(name)
                continue
            base = match.group(1)
            if base.startswith("TAPCELL"):
                kind = "taps"
            elif base.startswith("FILLER"):
                kind = "fill"
            elif base.startswith("DECAP"):
                kind = "decap"
            else:
                kind = "cells"
                slvt += match.group(2) == "SL"
        counts[kind] += 1
        areas[kind] += area
    if unknown:
        raise Unjudged(f"{len(unknown)} masters of no known flavour (_L or _SL): {', '.join(sorted(unknown)[:5])}")
    return counts, areas, slvt


# Figures

def check_slvt(counts, slvt):
    cells = counts["cells"]
    if not cells:
        raise Unjudged("the block has no standard cells")
    share = slvt / cells
    detail = (f"{slvt} SLVT of {cells} standard cells (fill, decap and taps aside), {100 * share:.2f} %, "
              f"limit {100 * SLVT_SHARE_LIMIT:.0f} %")
    return share <= SLVT_SHARE_LIMIT, detail


def check_utilization(block, areas):
    core = block.getCoreArea()
    core_area = square_microns(block, core.dx(), core.dy())
    if core_area <= 0:
        raise Unjudged("the block has no core area")
    placed = areas["cells"] + areas["taps"] + areas["macros"]
    filled = placed + areas["fill"] + areas["decap"]
    measured = placed / core_area
    difference = measured - UTILIZATION
    detail = (f"{100 * measured:.2f} % without fill and decap ({placed:.1f} um2: cells {areas['cells']:.1f}, "
              f"taps {areas['taps']:.1f}, macros {areas['macros']:.1f}), {100 * filled / core_area:.2f} % with them, "
              f"over a core of {core_area:.1f} um2; {100 * difference:+.2f} points on the starting "
              f"{100 * UTILIZATION:.0f} %, which is held at placement, so no bar here")
    return None, detail


def check_outline(block):
    die = block.getDieArea()
    corners = {(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()}
    if corners != {(x, y) for x in (die.xMin(), die.xMax()) for y in (die.yMin(), die.yMax())}:
        return False, f"the die is a polygon of {len(corners)} corners, not a rectangle"
    if die.dy() <= 0:
        raise Unjudged("the block has no die area")
    ratio = die.dx() / die.dy()
    scale = block.getDbUnitsPerMicron()
    detail = (f"die {die.dx() / scale:.3f} x {die.dy() / scale:.3f} um, {ratio:.4f} to 1 "
              f"({100 * (ratio / ASPECT - 1):+.2f} % against {ASPECT:g} to 1, tolerance {100 * ASPECT_TOLERANCE:.0f} %)")
    return abs(ratio / ASPECT - 1) <= ASPECT_TOLERANCE, detail


def main(arguments):
    ignore_pending = "--ignore-pending" in arguments
    names = [argument for argument in arguments if argument != "--ignore-pending"]
    if len(names) > 1 or any(name.startswith("-") for name in names):
        print("usage: openroad -python -no_splash -exit scripts/check_cells.py [DATABASE] [--ignore-pending]")
        return 2
    path = names[0] if names else DATABASE

    try:
        _, block = read_block(path)
        counts, areas, slvt = survey(block)
    except Unjudged as reason:
        print(f"FAIL  inputs  {reason}")
        print("CHECK_CELLS FAIL")
        return 1
    print(f"read {path}: {counts['cells']} cells, {counts['taps']} taps, {counts['fill']} fill, {counts['decap']} decap, "
          f"{counts['macros']} macros")

    results = []
    for name, check, inputs in (("slvt", check_slvt, (counts, slvt)), ("utilization", check_utilization, (block, areas)),
                                ("outline", check_outline, (block,))):
        try:
            good, detail = check(*inputs)
        except Unjudged as reason:
            good, detail = False, f"can't be judged: {reason}"
        results.append((name, good, detail))

    pending = {} if ignore_pending else pending_rows()
    failed = 0
    for name, good, detail in results:
        if good is None:
            print(f"INFO  {name}  {detail}")
        elif good and name in pending:
            print(f"FAIL  {name}  passes, so its pending row must go: {detail}")
            failed += 1
        elif good:
            print(f"PASS  {name}  {detail}")
        elif name in pending:
            print(f"OPEN  {name}  {detail} (pending: {pending[name]})")
        else:
            print(f"FAIL  {name}  {detail}")
            failed += 1
    print(f"CHECK_CELLS {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
