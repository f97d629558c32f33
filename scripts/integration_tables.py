#!/usr/bin/env python3
"""Figures of one finished build for the integration notes, written as an RST fragment.

    python3 scripts/integration_tables.py --build build --run "release run of abc1234 (...)" [--out FILE]
"""

import argparse
import json
import math
import re
import statistics
import sys
import textwrap
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
from check_clock_tree import CLOCK_SLEW_CORNER, Unjudged, parse as parse_clock_table, sha256, slew_limit  # noqa: E402
from check_ir import worst_drop  # noqa: E402
from scan_shift import CheckError, read_chains  # noqa: E402

OUT = ROOT / "doc" / "integration_figures.inc"
INTERFACE_DOCUMENT = ROOT / "doc" / "interface.rst"
LIMITS = ROOT / "signoff" / "trento_cse.limits.toml"
DATABASE = "build/flow/final.odb"

# Where the files lie in a build folder
FOLDERS = {"flow": "flow", "signoff": "signoff/trento_cse", "clock_tree": "checks/clock_tree", "ir": "checks/ir",
           "handoff": "handoff", "handoff_work": "handoff_work"}

CORNERS = ["SS", "TT", "FF"]
CLOCKS = ["core_clk", "fab_clk"]
CLOCK_TABLE_MODE = "func"
IR_SCALE = 1.25
SHIFT_PERIOD_NS = 10.0

# Interfaces by port prefix, in the order of the interface document
INTERFACES = [
    ("Segment input", ["seg_"]),
    ("SYN-ACK descriptors", ["synack_"]),
    ("Context-init records", ["ctx_"]),
    ("ID return", ["idret_"]),
    ("AHB-Lite", ["ahb_"]),
    ("Pass-through in", ["pt_in_"]),
    ("Pass-through out", ["pt_out_"]),
    ("Clocks and resets", ["core_", "fab_"]),
    ("Scan", ["scan_"]),
]
SINGLE_PINS = ["core_clk", "fab_clk", "core_rst_n", "fab_rst_n", "scan_en"]

# A pin belongs to the edge that its shape reaches within this distance
EDGE_TOLERANCE_UM = 0.6

# DEF orientations applied to a pin shape around its placement point
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class Missing(Exception):
    """A file, field or line that the tables need and can't have."""


def need(path):
    if not path.is_file():
        raise Missing(f"{path} is missing")
    return path


def number(text, what):
    try:
        return float(text)
    except ValueError:
        raise Missing(f"{what}: '{text}' is no number")


# Interface document

def interface_ports(path):
    """{port: (direction, width)} from the Ports table of the interface document."""
    lines = need(path).read_text().splitlines()
    try:
        start = lines.index("Ports")
    except ValueError:
        raise Missing(f"{path} has no section Ports")
    ports = {}
    row = re.compile(r"^   \* - ``(\w+)``$")
    for index in range(start, len(lines) - 2):
        match = row.match(lines[index])
        if match is None:
            if ports and lines[index] and not lines[index].startswith(" "):
                break
            continue
        direction = re.fullmatch(r"     - (in|out)", lines[index + 1])
        width = re.fullmatch(r"     - (\d+)", lines[index + 2])
        if direction is None or width is None:
            raise Missing(f"{path}:{index + 1}: port {match.group(1)} has no direction and width below it")
        ports[match.group(1)] = (direction.group(1), int(width.group(1)))
    if not ports:
        raise Missing(f"{path}: the Ports table lists no port")
    return ports


# Routed DEF

def def_sections(path):
    """Units, die and the statements of the PINS section, and the masters of placed components."""
    units, die, declared, pins_text, masters = None, None, None, [], {}
    section = None
    with open(need(path)) as channel:
        for line in channel:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = number(words[3], f"{path} UNITS")
                elif words[0] == "DIEAREA":
                    corners = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                    if len(corners) != 2:
                        raise Missing(f"{path}: DIEAREA is not a rectangle: {line.strip()}")
                    die = [(int(x), int(y)) for x, y in corners]
                elif words[0] == "PINS":
                    section, declared = "PINS", int(number(words[1], f"{path} PINS count"))
                elif words[0] == "COMPONENTS":
                    section = "COMPONENTS"
            elif words[:2] == ["END", section]:
                section = None
            elif section == "PINS":
                pins_text.append(line)
            elif words[0] == "-" and len(words) > 2:
                masters[words[1].replace("\\", "")] = words[2]
    if units is None or die is None:
        raise Missing(f"{path} has no UNITS DISTANCE MICRONS or DIEAREA")
    if declared is None or section is not None:
        raise Missing(f"{path} has no complete PINS section")
    if not masters:
        raise Missing(f"{path} has no COMPONENTS")
    return units, die, declared, " ".join(pins_text), masters


def parse_pins(text, path):
    """[{name, direction, use, ports: [{layers, shapes, place, orientation}]}] from the PINS statements."""
    statements, current = [], []
    for token in text.split():
        if token == ";":
            statements.append(current)
            current = []
        else:
            current.append(token)
    if current:
        raise Missing(f"{path}: the PINS section ends inside a statement of {' '.join(current[:2])}")
    pins = []
    for tokens in statements:
        if tokens[0] != "-" or len(tokens) < 2:
            raise Missing(f"{path}: unparsed PINS statement '{' '.join(tokens[:8])}'")
        pin = {"name": tokens[1], "direction": None, "use": "SIGNAL", "ports": []}
        port = None
        index = 2
        while index < len(tokens):
            if tokens[index] != "+" or index + 1 >= len(tokens):
                raise Missing(f"{path}: unparsed PINS statement of {pin['name']} at '{' '.join(tokens[index:index + 4])}'")
            keyword, index = tokens[index + 1], index + 2
            if keyword in ("NET", "DIRECTION", "USE"):
                pin[keyword.lower()] = tokens[index]
                index += 1
            elif keyword == "SPECIAL":
                continue
            elif keyword == "PORT":
                port = {"shapes": [], "place": None, "orientation": None}
                pin["ports"].append(port)
            elif keyword == "LAYER":
                if port is None:
                    port = {"shapes": [], "place": None, "orientation": None}
                    pin["ports"].append(port)
                layer, index = tokens[index], index + 1
                while index < len(tokens) and tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                box = tokens[index:index + 8]
                if len(box) != 8 or box[0] != "(" or box[3] != ")" or box[4] != "(" or box[7] != ")":
                    raise Missing(f"{path}: unparsed LAYER shape of {pin['name']}: {' '.join(box)}")
                port["shapes"].append((layer, *(int(number(box[k], pin["name"])) for k in (1, 2, 5, 6))))
                index += 8
            elif keyword in ("FIXED", "PLACED", "COVER"):
                place = tokens[index:index + 5]
                if port is None or len(place) != 5 or place[0] != "(" or place[3] != ")" or place[4] not in ORIENTATIONS:
                    raise Missing(f"{path}: unparsed placement of {pin['name']}: {' '.join(place)}")
                port["place"] = (int(number(place[1], pin["name"])), int(number(place[2], pin["name"])))
                port["orientation"] = place[4]
                index += 5
            else:
                raise Missing(f"{path}: {pin['name']} has a {keyword} that this script does not read")
        pins.append(pin)
    return pins


def pin_sides(units, die, pins, path):
    """{name: (side, layers, position um, width x height um, direction)} of every signal pin."""
    (x0, y0), (x1, y1) = die
    tolerance = EDGE_TOLERANCE_UM * units
    found = {}
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["use"] != "SIGNAL" or pin["direction"] not in ("INPUT", "OUTPUT"):
            raise Missing(f"{path}: pin {pin['name']} is {pin['use']} {pin['direction']}, not a signal input or output")
        boxes, layers = [], set()
        for port in pin["ports"]:
            if port["place"] is None or not port["shapes"]:
                raise Missing(f"{path}: pin {pin['name']} has a port without placement or shape")
            turn = ORIENTATIONS[port["orientation"]]
            for layer, a, b, c, d in port["shapes"]:
                corners = [turn(a, b), turn(c, d)]
                xs = [port["place"][0] + x for x, _ in corners]
                ys = [port["place"][1] + y for _, y in corners]
                boxes.append((min(xs), min(ys), max(xs), max(ys)))
                layers.add(layer)
        if not boxes:
            raise Missing(f"{path}: pin {pin['name']} has no port")
        left, bottom = min(box[0] for box in boxes), min(box[1] for box in boxes)
        right, top = max(box[2] for box in boxes), max(box[3] for box in boxes)
        sides = [side for side, reached in (("west", left - x0 <= tolerance), ("east", x1 - right <= tolerance),
                                            ("south", bottom - y0 <= tolerance), ("north", y1 - top <= tolerance)) if reached]
        if len(sides) != 1:
            raise Missing(f"{path}: pin {pin['name']} reaches {len(sides)} edges of the die, not one")
        along = (left + right) / 2 if sides[0] in ("south", "north") else (bottom + top) / 2
        size = f"{(right - left) / units:g} x {(top - bottom) / units:g}"
        found[pin["name"]] = (sides[0], "+".join(sorted(layers)), along / units, size, pin["direction"])
    return found


def bus_name(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def interface_of(port):
    for name, prefixes in INTERFACES:
        if any(port.startswith(prefix) for prefix in prefixes):
            return name
    return None


def pins_against_document(sides, ports, path, document):
    """Every routed pin is a bit of a documented port, of its direction, and every documented bit is routed."""
    widths = {}
    for pin, (_, _, _, _, direction) in sides.items():
        port = bus_name(pin)
        if port not in ports:
            raise Missing(f"{path}: pin {pin} is no port of {document}")
        if ports[port][0] != {"INPUT": "in", "OUTPUT": "out"}[direction]:
            raise Missing(f"{path}: pin {pin} is an {direction.lower()}, {document} says {ports[port][0]}")
        if interface_of(port) is None:
            raise Missing(f"{path}: pin {pin} has no interface prefix")
        widths[port] = widths.get(port, 0) + 1
    for port, (_, width) in ports.items():
        if widths.get(port, 0) != width:
            raise Missing(f"{path}: port {port} has {widths.get(port, 0)} pins, {document} gives {width} bits")


# Clock-tree check's tables

def clock_latencies(folder, corner):
    """{clock: {registers, mean, earliest, latest, ports}} in ps, and where the parasitics came from."""
    path = need(folder / f"{CLOCK_TABLE_MODE}_{corner}.tsv")
    try:
        found = parse_clock_table(path.read_text(), path.name)
    except Unjudged as reason:
        raise Missing(f"{path}: {reason}")
    figures = {}
    for clock in CLOCKS:
        roots = [root for root in found["roots"] if root[0] == clock]
        if len(roots) != 1:
            raise Missing(f"{path}: {clock} has {len(roots)} ROOT rows, not one")
        start = roots[0][3]
        latency = {sink["pin"]: sink["arrival"] - start for sink in found["sinks"]
                   if sink["clocks"] == [clock] and sink["kind"] == "register"}
        if not latency:
            raise Missing(f"{path}: no register clock pin is on {clock}")
        ports = [value for pin, value in latency.items() if pin in found["ports"]]
        if not ports:
            raise Missing(f"{path}: no port register is on {clock}")
        figures[clock] = {"registers": len(latency), "mean": statistics.fmean(latency.values()),
                          "earliest": min(latency.values()), "latest": max(latency.values()),
                          "ports": (min(ports), max(ports), len(ports))}
    sink_clocks = {}
    for sink in found["sinks"]:
        sink_clocks[sink["pin"].rsplit("/", 1)[0]] = sink["clocks"]
    return figures, found["parasitics"][0], sink_clocks, found["tree"]


# Sign-off's report and the IR check's outputs

def report_figure(report, name, path):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        raise Missing(f"{path} has no figure {name}")
    return float(value)


def report_item(report, check, item, path):
    for entry in report.get("checks", {}).get(check, {}).get("items", []):
        if entry.get("name") == item and isinstance(entry.get("text"), str):
            return entry["text"]
    raise Missing(f"{path} has no item {item} in its {check} check")


def read_report(build, path, folders):
    report = json.loads(need(path).read_text())
    database = need(build / folders["flow"] / "final.odb")
    inputs = report.get("inputs", {})
    key = f"build/{folders['flow']}/final.odb"
    recorded = inputs.get(key)
    if recorded is None and folders["flow"] == "flow":
        # A run judged with -D flow=FOLDER names its own flow folder
        named = [value for key, value in inputs.items() if key.endswith("/final.odb")]
        recorded = named[0] if len(named) == 1 else None
    if recorded is None:
        raise Missing(f"{path} records no {key} among its inputs")
    if recorded != sha256(database):
        raise Missing(f"{path} judged another database than {database}")
    return report, recorded


def ir_check(folder, masters, estimates):
    """The IR check's analysed power, its SRAM part, the supply and each rail's worst drop."""
    grid = need(folder / "grid.tsv").read_text().splitlines()
    if not grid or grid[-1] != "END":
        raise Missing(f"{folder / 'grid.tsv'} ends early")
    given, solved = None, set()
    for line in grid[:-1]:
        fields = line.split("\t")
        if fields[0] == "GIVEN" and len(fields) == 2:
            given = number(fields[1], "grid.tsv GIVEN") * 1e3
        elif fields[0] == "SOLVED" and len(fields) == 3:
            solved.add(fields[1])
        elif fields[0] in ("RESISTANCE", "TOP", "FEED") and len(fields) in (3, 4, 5):
            continue
        else:
            raise Missing(f"{folder / 'grid.tsv'}: unparsed line '{line[:100]}'")
    if given is None or solved != {"VDD", "VSS"}:
        raise Missing(f"{folder / 'grid.tsv'} gives no power or did not solve both rails")

    units = need(folder / "units.lib").read_text()
    match = re.search(r"\bnom_voltage\s*:\s*([\d.]+)\s*;", units)
    if match is None:
        raise Missing(f"{folder / 'units.lib'} states no nom_voltage")
    supply = float(match.group(1))

    sram_mw, placed = 0.0, set()
    for line in need(folder / "powers.tsv").read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 2:
            raise Missing(f"{folder / 'powers.tsv'}: unparsed line '{line[:100]}'")
        master = masters.get(fields[0])
        if master is None:
            raise Missing(f"{folder / 'powers.tsv'}: {fields[0]} is not placed in the DEF")
        if master in estimates:
            sram_mw += number(fields[1], fields[0]) * 1e3
            placed.add(master)
    if placed != set(estimates):
        raise Missing(f"{folder / 'powers.tsv'} has no power for {', '.join(sorted(set(estimates) - placed))}")

    drops = {}
    for net in ("VDD", "VSS"):
        try:
            volts, place = worst_drop(folder / f"{net}.voltage.csv", net, supply)
        except (Unjudged, ValueError, IndexError) as reason:
            raise Missing(f"{folder / (net + '.voltage.csv')}: {reason}")
        drops[net] = (100 * volts / supply, 1e3 * volts, place)
    return given, sram_mw, supply, drops


SIGNOFF_DROP = re.compile(r"^([\d.]+) % \(at most [\d.]+\), ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)$")
CHECK_PLACE = re.compile(r"^(\S+) at \(([\d.]+), ([\d.]+)\) um$")
SIGNOFF_POWER = re.compile(r"^([\d.]+) mW on the run (\S+), mode (\S+), corner (\S+)$")


# Hand-off folders

HANDOFF_MODES = ["func", "shift"]
# The SDC read-back holds each header's mean to sign-off's report this closely
ARRIVAL_TOLERANCE_PS = 0.05

MANIFEST_ENTRY = re.compile(r"^(\S+)  ([0-9a-f]{64})  (\d+)$")
MANIFEST_VERDICT = re.compile(r"^    ((?:PASS|FAIL) .+)$")
MANIFEST_NOTE = re.compile(r"^    note: (.+)$")
MANIFEST_TOTAL = re.compile(r"^read-back: (\d+) of (\d+) passed(?:, failed: .+)?$")
COMPARE_WORST = re.compile(r"^  worst (input|output) (setup|hold) ([+-]\d+\.\d+) ps at (\S+)$")
COMPARE_UNTIMED = re.compile(r"^  untimed on both sides: (\d+) \(.+\)$")
COMPARE_MISMATCH = re.compile(r"^  mismatch \S+ (setup|hold): .+$")
COMPARE_SUMMARY = re.compile(r"^(.+): worst difference setup ([+-]\d+\.\d+) ps at (\S+), hold ([+-]\d+\.\d+) ps at (\S+), "
                             r"(?:all (\d+) within|(\d+) of (\d+) slacks beyond) ([\d.]+) ps$")
SDC_COUNTS = re.compile(r"^\S+: (\d+) clocks, (\d+) exceptions and case settings, (\d+) port delays, as the block's own SDC$")
SDC_READ = "SDC read back: no warnings, same constraints"
GDS_CELLS = re.compile(r"^\S+: top \[(.*)\], (\d+) cells, referenced and not contained: (.+)$")
GDS_REFERENCE = re.compile(r"^(\S+) \((\d+) instances\)$")
GDS_BOX = re.compile(r"^GDS read back: bounding box \(([-\d.]+), ([-\d.]+), ([-\d.]+), ([-\d.]+)\) um equals the die$")
LEF_PINS = re.compile(r"^\S+: (\d+) pins \((\d+) signal, (\d+) supply ports at bumps\), obstructions on (.+)$")
LEF_READ = re.compile(r"^LEF read back: every pin where the database has it, (\d+) moved$")
SESSION_TIME = re.compile(r"^elapsed ([\d.]+) s, peak memory (\d+) KB$")
WORST_SLACK = re.compile(r"^worst slack (max|min) (-?[\d.]+)$")


def lines_of(path):
    return need(path).read_text().splitlines()


def manifest(handoff, work):
    """Entries of MANIFEST.txt, each held to its file and to its read-back's own verdict."""
    path = handoff / "MANIFEST.txt"
    entries, total = [], None
    for index, line in enumerate(lines_of(path), 1):
        entry, verdict, note = MANIFEST_ENTRY.match(line), MANIFEST_VERDICT.match(line), MANIFEST_NOTE.match(line)
        if total is not None:
            raise Missing(f"{path}:{index}: line after the total '{line[:100]}'")
        if not line or line.startswith("# "):
            continue
        if entry:
            entries.append({"file": entry.group(1), "sha256": entry.group(2), "bytes": int(entry.group(3)),
                            "verdict": None, "note": None})
        elif note and entries and entries[-1]["verdict"] and entries[-1]["note"] is None:
            entries[-1]["note"] = note.group(1)
        elif verdict and entries and entries[-1]["verdict"] is None:
            entries[-1]["verdict"] = verdict.group(1)
        elif MANIFEST_TOTAL.match(line):
            total = MANIFEST_TOTAL.match(line)
        else:
            raise Missing(f"{path}:{index}: unparsed line '{line[:100]}'")
    if total is None or not entries:
        raise Missing(f"{path} ends before its total")
    passed = sum(entry["verdict"] is not None and entry["verdict"].startswith("PASS") for entry in entries)
    if (int(total.group(1)), int(total.group(2))) != (passed, len(entries)):
        raise Missing(f"{path}: its total reads {total.group(1)} of {total.group(2)}, its entries {passed} of {len(entries)}")

    for entry in entries:
        name = entry["file"]
        if entry["verdict"] is None:
            raise Missing(f"{path}: {name} has no verdict")
        readback = need(work / f"{name}.readback").read_text().strip()
        if readback != entry["verdict"]:
            raise Missing(f"{path}: the verdict of {name} is not the one in {work / (name + '.readback')}")
        note = work / f"{name}.note"
        if (note.read_text().strip() if note.is_file() else None) != entry["note"]:
            raise Missing(f"{path}: the note of {name} is not the one in {note}")
        view = need(handoff / name)
        if view.stat().st_size != entry["bytes"] or sha256(view) != entry["sha256"]:
            raise Missing(f"{path}: {view} is not the file that the manifest lists")
    return entries


def compare_check(path, label):
    """Worst differences by direction, the untimed count and the summary of one slack comparison."""
    found = {"worst": {}, "untimed": 0, "summary": None, "counts": None, "read": False}
    for index, line in enumerate(lines_of(path), 1):
        worst, untimed, summary = COMPARE_WORST.match(line), COMPARE_UNTIMED.match(line), COMPARE_SUMMARY.match(line)
        counts = SDC_COUNTS.match(line)
        if found["summary"] is not None:
            raise Missing(f"{path}:{index}: line after the summary '{line[:100]}'")
        if worst:
            found["worst"][worst.group(1, 2)] = (float(worst.group(3)), worst.group(4))
        elif untimed:
            found["untimed"] = int(untimed.group(1))
        elif COMPARE_MISMATCH.match(line):
            continue
        elif summary and summary.group(1) == label:
            timed = int(summary.group(6) or summary.group(8))
            found["summary"] = {"setup": (float(summary.group(2)), summary.group(3)),
                                "hold": (float(summary.group(4)), summary.group(5)),
                                "timed": timed, "beyond": 0 if summary.group(6) else int(summary.group(7)),
                                "bound": summary.group(9)}
        elif counts and index == 1:
            found["counts"] = tuple(int(value) for value in counts.groups())
        elif line == SDC_READ and found["counts"] is not None:
            found["read"] = True
        else:
            raise Missing(f"{path}:{index}: unparsed line '{line[:100]}'")
    if found["summary"] is None:
        raise Missing(f"{path} has no summary '{label}: worst difference ...'")
    return found


def slack_table(path):
    """{port: (setup, hold)} in ps, infinite where untimed."""
    rows = {}
    for index, line in enumerate(lines_of(path), 1):
        fields = line.split()
        if len(fields) != 3:
            raise Missing(f"{path}:{index}: unparsed line '{line[:100]}'")
        rows[fields[0]] = tuple(math.inf if value.upper() == "INF" else number(value, f"{path}:{index}")
                                for value in fields[1:])
    if not rows:
        raise Missing(f"{path} lists no port")
    return rows


def slack_differences(reference, result, skip, path):
    """Result less reference for every check timed on both sides, and the checks untimed on both."""
    if reference.keys() != result.keys():
        raise Missing(f"{path}: its ports differ from the flat block's")
    differences, untimed = {}, []
    for port in sorted(reference.keys() - set(skip)):
        for index, check in enumerate(("setup", "hold")):
            expected, found = reference[port][index], result[port][index]
            if math.isinf(expected) and math.isinf(found):
                untimed.append((port, check))
            elif not (math.isinf(expected) or math.isinf(found)):
                differences[(port, check)] = found - expected
    return differences, untimed


def worst_of(differences, checks=("setup", "hold"), ports=None):
    """(difference, port, check) of largest size, the first in port order on a tie, as the read-back picks it."""
    worst = None
    for (port, check), value in differences.items():
        if check in checks and (ports is None or port in ports):
            if worst is None or abs(value) > abs(worst[0]):
                worst = (value, port, check)
    return worst


def sdc_settings(path):
    """Clocks, reset pins, driving cell and load of a hand-off SDC."""
    text = need(path).read_text()
    clocks = re.findall(r"^create_clock -name (\w+) -period \S+ \[get_ports \w+\]$", text, re.M)
    resets = re.search(r"^set reset_pins \[get_ports \{([^}]*)\}\]$", text, re.M)
    driver = re.search(r"^set_driving_cell -lib_cell (\S+) -pin \S+ \[all_inputs\]$", text, re.M)
    load = re.search(r"^set_load (\S+) \[all_outputs\]$", text, re.M)
    if not clocks or resets is None or driver is None or load is None:
        raise Missing(f"{path} gives no clocks, reset pins, driving cell or load")
    return clocks, resets.group(1).split(), driver.group(1), number(load.group(1), f"{path} set_load")


def liberty_pin(text, pin, path):
    """Capacitance, clock flag and timing groups of one pin of a model."""
    start = text.find(f'pin("{pin}") {{')
    if start < 0:
        raise Missing(f"{path} has no pin {pin}")
    depth, end = 0, None
    for index in range(start, len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0 and text[index] == "}":
            end = index
            break
    if end is None:
        raise Missing(f"{path}: pin {pin} is not closed")
    found = {"capacitance": None, "clock": False, "arcs": []}
    key = None
    for line in text[start:end].splitlines()[1:]:
        words = line.strip()
        capacitance = re.fullmatch(r"capacitance : ([\d.]+);", words)
        value = re.fullmatch(r'values\("(-?[\d.]+)"\);', words)
        attribute = re.fullmatch(r'(related_pin|timing_type|timing_sense) : "?(\w+)"?;', words)
        if capacitance:
            found["capacitance"] = float(capacitance.group(1))
        elif words == "clock : true;":
            found["clock"] = True
        elif words == "timing() {":
            found["arcs"].append({})
        elif attribute and found["arcs"]:
            found["arcs"][-1][attribute.group(1)] = attribute.group(2)
        elif re.fullmatch(r"(rise|fall)_constraint\(scalar\) \{", words) and found["arcs"]:
            key = words.split("_")[0]
        elif value and key:
            found["arcs"][-1][key] = float(value.group(1))
            key = None
        elif words in ("", "}", "direction : input;") or words.startswith("mode(") or words.startswith("cell_") \
                or words.endswith("_transition(scalar) {"):
            key = None
        else:
            raise Missing(f"{path}: unparsed line '{words[:100]}' in pin {pin}")
    if found["capacitance"] is None:
        raise Missing(f"{path}: pin {pin} has no capacitance")
    return found


def model_pins(path, clocks, resets):
    """Clock pin capacitances and the reset pins' setup checks of one model."""
    text = need(path).read_text()
    figures = {"clocks": {}, "resets": {}}
    for clock in clocks:
        pin = liberty_pin(text, clock, path)
        if not pin["clock"] or pin["arcs"]:
            raise Missing(f"{path}: {clock} is no plain clock pin")
        figures["clocks"][clock] = pin["capacitance"]
    for reset in resets:
        arcs = liberty_pin(text, reset, path)["arcs"]
        if len(arcs) != 1 or arcs[0].get("timing_type") != "setup_rising" or {"rise", "fall", "related_pin"} - arcs[0].keys():
            raise Missing(f"{path}: {reset} has {len(arcs)} arcs, not one setup check with rise and fall values")
        figures["resets"][reset] = (arcs[0]["related_pin"], arcs[0]["rise"], arcs[0]["fall"])
    return figures


def lef_abstract(path):
    """Size, signal pins, supply ports of each rail and obstruction layers of the abstract."""
    size, pins, name, obstructions, in_obstruction = None, {}, None, [], False
    for index, line in enumerate(lines_of(path), 1):
        words = line.split()
        current = pins.get(name)
        if words[:1] == ["SIZE"] and len(words) == 5 and words[2] == "BY":
            size = (number(words[1], f"{path}:{index}"), number(words[3], f"{path}:{index}"))
        elif words[:1] == ["PIN"] and len(words) == 2:
            if words[1] in pins:
                raise Missing(f"{path}:{index}: pin {words[1]} given twice")
            name = words[1]
            pins[name] = {"use": None, "ports": 0}
        elif current is not None and words == ["END", name]:
            name = None
        elif current is not None and words[:1] == ["USE"] and len(words) == 3:
            current["use"] = words[1]
        elif current is not None and words == ["PORT"]:
            current["ports"] += 1
        elif words == ["OBS"]:
            in_obstruction = True
        elif in_obstruction and words[:1] == ["LAYER"]:
            obstructions.append(words[1])
        elif in_obstruction and words == ["END"]:
            in_obstruction = False
    if size is None or not pins or name is not None:
        raise Missing(f"{path} has no SIZE, no PIN or an unclosed PIN")
    unused = [name for name, pin in pins.items() if pin["use"] is None]
    if unused:
        raise Missing(f"{path}: pin {unused[0]} has no USE")
    supplies = {name: pin["ports"] for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    signals = sum(pin["use"] == "SIGNAL" for pin in pins.values())
    return {"size": size, "pins": len(pins), "signals": signals, "supplies": supplies, "obstructions": obstructions}


def lef_check(path):
    lines = lines_of(path)
    pins = [LEF_PINS.match(line) for line in lines if LEF_PINS.match(line)]
    read = [LEF_READ.match(line) for line in lines if LEF_READ.match(line)]
    known = [line for line in lines if not LEF_PINS.match(line) and not LEF_READ.match(line)
             and not re.match(r"^\[(INFO|WARNING) (ODB-0227|ORD-0039)\] ", line)]
    if len(pins) != 1 or len(read) != 1 or known:
        raise Missing(f"{path}: unparsed read-back '{(known or [''])[0][:100]}'")
    return tuple(int(value) for value in pins[0].group(1, 2, 3)), pins[0].group(4), int(read[0].group(1))


def gds_check(path):
    lines = lines_of(path)
    cells = GDS_CELLS.match(lines[0]) if lines else None
    box = GDS_BOX.match(lines[1]) if len(lines) == 2 else None
    if cells is None or box is None:
        raise Missing(f"{path}: unparsed read-back, expected the cell line and the bounding box only")
    references = []
    for item in cells.group(3).split(", "):
        reference = GDS_REFERENCE.match(item)
        if reference is None:
            raise Missing(f"{path}: unparsed reference '{item}'")
        references.append((reference.group(1), int(reference.group(2))))
    return {"tops": cells.group(1), "cells": int(cells.group(2)), "references": references,
            "box": tuple(float(value) for value in box.groups())}


def session_times(work):
    """Elapsed seconds and peak memory of every OpenROAD and OpenSTA session that left a .time file."""
    sessions = {}
    for path in sorted(work.glob("*.time")):
        lines = path.read_text().splitlines()
        match = SESSION_TIME.match(lines[0]) if len(lines) == 1 else None
        if match is None:
            raise Missing(f"{path}: unparsed line '{(lines or [''])[0][:100]}'")
        sessions[path.name[:-len(".time")]] = (float(match.group(1)), int(match.group(2)))
    if not sessions:
        raise Missing(f"{work} holds no .time file of a session")
    return sessions


def worst_slacks(path):
    """Worst setup and hold slack in ps from a session's report_worst_slack lines."""
    found = {}
    for line in lines_of(path):
        match = WORST_SLACK.match(line)
        if match:
            if match.group(1) in found:
                raise Missing(f"{path} reports worst slack {match.group(1)} twice")
            found[match.group(1)] = float(match.group(2))
    if found.keys() != {"max", "min"}:
        raise Missing(f"{path} has no 'worst slack max' and 'worst slack min' lines")
    return found["max"], found["min"]


def arrival_table(path):
    """{clock: (mean, reference pin, early, late, registers)} in ps."""
    table = {}
    for index, line in enumerate(lines_of(path), 1):
        fields = line.split()
        if len(fields) != 6:
            raise Missing(f"{path}:{index}: unparsed line '{line[:100]}'")
        clock, mean, pin, early, late, registers = fields
        table[clock] = (number(mean, f"{path}:{index}"), pin, number(early, f"{path}:{index}"),
                        number(late, f"{path}:{index}"), int(number(registers, f"{path}:{index}")))
    if sorted(table) != sorted(CLOCKS):
        raise Missing(f"{path} gives arrivals of {', '.join(sorted(table)) or 'no clock'}, not {', '.join(CLOCKS)}")
    return table


def read_handoff(build, report, report_path, folders):
    handoff, work = build / folders["handoff"], build / folders["handoff_work"]
    if not handoff.is_dir() or not work.is_dir():
        raise Missing(f"{build} has no handoff and handoff_work folders")
    found = {"manifest": manifest(handoff, work), "sessions": session_times(work),
             "gds": gds_check(work / "trento_cse.gds.check"),
             "lef": lef_abstract(handoff / "trento_cse.lef"), "lef_check": lef_check(work / "trento_cse.lef.check"),
             "models": {}, "sdc": {}}
    listed = {entry["file"] for entry in found["manifest"]}
    for name in ["trento_cse.gds", "trento_cse.lef", *(f"trento_cse_{corner}.lib" for corner in CORNERS),
                 *(f"trento_cse_{mode}_{corner}.sdc" for mode in HANDOFF_MODES for corner in CORNERS)]:
        if name not in listed:
            raise Missing(f"{handoff / 'MANIFEST.txt'} does not list {name}")

    clocks, resets, driver, load = sdc_settings(handoff / "trento_cse_func_SS.sdc")
    if sorted(clocks) != sorted(CLOCKS):
        raise Missing(f"{handoff / 'trento_cse_func_SS.sdc'} creates {', '.join(clocks)}, not {', '.join(CLOCKS)}")
    found.update(resets=resets, driver=driver, load=load)
    for corner in CORNERS:
        label = f"{corner} model against the flat block"
        check = compare_check(work / f"trento_cse_{corner}.lib.check", label)
        note_path = work / f"trento_cse_{corner}.lib.note"
        note = compare_check(note_path, f"{corner} trial arcs, before the move, against the flat block")["summary"]
        flat = slack_table(work / f"flat_func_{corner}.txt")
        model, model_untimed = slack_differences(flat, slack_table(work / f"model_{corner}.txt"), CLOCKS,
                                                 work / f"model_{corner}.txt")
        trial, _ = slack_differences(flat, slack_table(work / f"trial_slacks_{corner}.txt"), CLOCKS,
                                     work / f"trial_slacks_{corner}.txt")
        if len(check["worst"]) != 4:
            raise Missing(f"{work / f'trento_cse_{corner}.lib.check'} has {len(check['worst'])} of the four worst lines")
        if (check["untimed"], check["summary"]["timed"]) != (len(model_untimed), len(model)):
            raise Missing(f"{work / f'trento_cse_{corner}.lib.check'} compares {check['summary']['timed']} and leaves "
                          f"{check['untimed']} untimed, the slack tables {len(model)} and {len(model_untimed)}")
        for side in ("setup", "hold"):
            value, port, _ = worst_of(trial, (side,))
            if (f"{value:+.3f}", port) != (f"{note[side][0]:+.3f}", note[side][1]):
                raise Missing(f"{note_path}: worst {side} {note[side][0]:+.3f} ps at {note[side][1]}, the slack tables "
                              f"give {value:+.3f} ps at {port}")
        others, at_resets = worst_of(trial, ports=set(flat) - set(resets)), worst_of(trial, ports=set(resets))
        if others is None or at_resets is None:
            raise Missing(f"{work / f'trial_slacks_{corner}.txt'} times no data port or no reset port on both sides")
        found["models"][corner] = {
            "check": check, "untimed": model_untimed, "trial": others, "trial_resets": at_resets,
            "pins": model_pins(handoff / f"trento_cse_{corner}.lib", CLOCKS, resets)}

    for mode in HANDOFF_MODES:
        for corner in CORNERS:
            stem = f"{mode}_{corner}"
            check = compare_check(work / f"trento_cse_{stem}.sdc.check", f"{stem} port slacks against the block's own SDC")
            if check["counts"] is None or not check["read"]:
                raise Missing(f"{work / f'trento_cse_{stem}.sdc.check'} has no count of constraints or no clean read")
            arrivals = arrival_table(work / f"arrival_{stem}.txt")
            for clock, (mean, *_) in arrivals.items():
                signed_off = 1e3 * report_figure(report, f"clock_arrival_{clock}_{stem}_ns", report_path)
                if abs(mean - signed_off) > ARRIVAL_TOLERANCE_PS:
                    raise Missing(f"{work / f'arrival_{stem}.txt'}: {clock} mean {mean:.2f} ps, sign-off's report "
                                  f"{signed_off:.2f} ps, so the hand-off is not of the database that sign-off judged")
            found["sdc"][stem] = {
                "check": check, "arrivals": arrivals,
                "flat": worst_slacks(work / f"flat_{stem}.log"), "plain": worst_slacks(work / f"plain_{stem}.log"),
                "signoff": tuple(1e3 * report_figure(report, f"{side}_slack_{stem}_ns", report_path)
                                 for side in ("setup", "hold"))}
    return found


# Tables

def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header, *rows]:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def escaped(text):
    """Text taken as it stands, with no inline markup or references."""
    return re.sub(r"([\\`*_|])", r"\\\1", text)


def paragraph(text):
    return textwrap.fill(text, width=100, break_long_words=False, break_on_hyphens=False).splitlines() + [""]


def counted(count):
    words = ["no", "one", "two", "three", "four", "five", "six", "seven", "eight", "nine", "ten"]
    return words[count] if count < len(words) else grouped(count)


def span(values):
    return f"{min(values):.2f} to {max(values):.2f}"


def grouped(count):
    return f"{count:,}"


def pins_part(sides, source):
    rows = {}
    for pin, (side, layers, position, size, _) in sides.items():
        key = (interface_of(bus_name(pin)), side, layers)
        entry = rows.setdefault(key, {"positions": [], "sizes": set(), "ports": set()})
        entry["positions"].append(position)
        entry["sizes"].add(size)
        entry["ports"].add(bus_name(pin))
    order = [name for name, _ in INTERFACES]
    table = []
    for (interface, side, layers), entry in sorted(rows.items(), key=lambda item: (order.index(item[0][0]), item[0][1:])):
        table.append([interface, side, layers, span(entry["positions"]), grouped(len(entry["positions"])),
                      ", ".join(sorted(entry["sizes"]))])
    lines = paragraph(f"Pins of the routed block, from {source}. Positions are the pin centres along the edge, "
                      "x on the south and north edges and y on the west and east edges, from the die's lower-left "
                      "corner.")
    lines += list_table("Pins by interface", ["Interface", "Edge", "Layers", "Position (um)", "Pins", "Shape (um)"],
                        table)
    single = [[f"``{pin}``", sides[pin][0], sides[pin][1], f"{sides[pin][2]:.3f}"] for pin in SINGLE_PINS if pin in sides]
    lines += list_table("Clock, reset and scan enable pins", ["Pin", "Edge", "Layer", "Position (um)"], single)
    return lines


def clocks_part(latencies, parasitics, report, path, source):
    rows = []
    for clock in CLOCKS:
        for corner in CORNERS:
            figure = latencies[corner][clock]
            signoff = 1e3 * report_figure(report, f"clock_arrival_{clock}_{CLOCK_TABLE_MODE}_{corner}_ns", path)
            low, high, count = figure["ports"]
            rows.append([f"``{clock}``", corner, grouped(figure["registers"]), f"{figure['mean']:.1f}",
                         f"{figure['earliest']:.1f}", f"{figure['latest']:.1f}",
                         f"{low:.1f} to {high:.1f} ({grouped(count)})", f"{signoff:.1f}"])
    kinds = sorted(set(parasitics.values()))
    timed = {"spef": "sign-off's extracted parasitics", "extracted": "the check's own extraction",
             "global_route": "global-route estimates", "placement": "placement estimates"}
    lines = paragraph(f"Clock latency from the clock pin to the register clock pins in functional mode, from "
                      f"{source}. The clock-tree check timed it on "
                      + " and ".join(timed.get(kind, kind) for kind in kinds)
                      + " with the SDC's derates, and a register's latency is taken midway between its early and "
                      "late arrival. The last column is sign-off's own mean from its report.")
    lines += list_table("Clock latency (ps)", ["Clock", "Corner", "Registers", "Mean", "Earliest", "Latest",
                                               "Port registers (count)", "Sign-off's mean"], rows)
    return lines


def resets_part(report, path, source):
    init = report_figure(report, "bench_init_cycles", path)
    first = report_figure(report, "bench_core_reset_first_okay_fab_cycles", path)
    rows = [["``core_rst_n`` high to ``seg_tready`` high (init sequence)", f"{grouped(int(init))} core cycles"],
            ["``core_rst_n`` high to the first OKAY register access", f"{int(first)} fabric cycles"]]
    lines = paragraph(f"Reset figures of sign-off's testbench runs on the RTL, from {source}.")
    return lines + list_table("After a core reset", ["Step", "Length"], rows, [70, 30])


def power_part(report, path, given, sram_scaled, estimates, masters, source):
    total = report_figure(report, "power_mw", path)
    sram = report_figure(report, "macro_power_mw", path)
    clock = report_figure(report, "clock_power_mw", path)
    sequential = report_figure(report, "sequential_power_mw", path)
    combinational = report_figure(report, "combinational_power_mw", path)
    window = report_figure(report, "workload_ns", path)
    text = report_item(report, "power", "total", path)
    match = SIGNOFF_POWER.match(text)
    if match is None:
        raise Missing(f"{path}: power item 'total' reads '{text}'")
    run, mode, corner = match.group(2, 3, 4)
    estimate = sum(estimates[master] for master in masters.values() if master in estimates)
    if abs(given - IR_SCALE * total) > 1e-6 * given:
        raise Missing(f"the IR check analysed {given:.4f} mW, not {IR_SCALE:g} times sign-off's {total:.4f} mW, "
                      "so its outputs are not of this report")
    if abs(sram_scaled - IR_SCALE * estimate) > 1e-6 * sram_scaled:
        raise Missing(f"the IR check's SRAM power is {sram_scaled:.4f} mW, not {IR_SCALE:g} times the "
                      f"specification's {estimate:.4f} mW")
    rows = [["Workload", f"{total:.2f}", f"{total - sram:.2f}", f"{sram:.2f}",
             f"sign-off's power run, bench run ``{run.split('=', 1)[-1]}``, {mode}, {corner}"],
            [f"{IR_SCALE:g} times the workload", f"{given:.2f}", f"{given - sram_scaled:.2f}", f"{sram_scaled:.2f}",
             "IR check (``make check-ir``) on the same database"]]
    lines = paragraph(f"Power of one instance, from {source}. The workload is the testbench's sustained run, "
                      f"{window / 1e3:.2f} us of it. The SRAM part is the specification's estimate, "
                      f"{estimate:.1f} mW for the {counted(sum(master in estimates for master in masters.values()))} macros, "
                      f"and sign-off adds to it the switching of the nets that the macros drive "
                      f"({sram - estimate:.2f} mW), which the IR check counts with the logic. Of the logic at the "
                      f"workload, the clock network takes {clock:.2f} mW, the registers {sequential:.2f} mW and "
                      f"the combinational cells {combinational:.2f} mW.")
    return lines + list_table("Power (mW)", ["Case", "Total", "Logic", "SRAM (estimate)", "From"], rows,
                              [22, 11, 11, 14, 42])


def ir_part(report, path, supply, drops, source):
    rows = []
    for net in ("VDD", "VSS"):
        text = report_item(report, "ir", f"drop/{net}", path)
        match = SIGNOFF_DROP.match(text)
        if match is None:
            raise Missing(f"{path}: IR item drop/{net} reads '{text}'")
        percent, millivolts, place = drops[net]
        where = CHECK_PLACE.match(place)
        if where is None:
            raise Missing(f"the IR check's worst {net} drop is at '{place}'")
        rows.append([net, f"{float(match.group(1)):.2f} % ({float(match.group(2)):.2f} mV) at ``{match.group(3)}`` "
                     f"({float(match.group(4)):.2f}, {float(match.group(5)):.2f})",
                     f"{percent:.2f} % ({millivolts:.2f} mV) at ``{where.group(1)}`` "
                     f"({float(where.group(2)):.2f}, {float(where.group(3)):.2f})"])
    lines = paragraph(f"Static IR drop of the block alone, from {source}, on a {supply:.2f} V supply at TT. Both "
                      "analyses feed each rail at points on its M9 straps under the bump pads, with ideal supplies "
                      "there, so the figures are the block's share from the pads to the cell pins. Positions are "
                      "in um.")
    return lines + list_table("Worst static IR drop", ["Rail", "At the workload (sign-off)",
                                                       f"At {IR_SCALE:g} times the workload (IR check)"], rows,
                              [10, 45, 45])


def scan_part(chains, sides, sink_clocks, path, source):
    rows = []
    for chain, record in sorted(chains.items()):
        clocks = {tuple(sink_clocks.get(name, ["none"])) for name, _ in record["flops"]}
        if len(clocks) != 1 or len(next(iter(clocks))) != 1 or "none" in next(iter(clocks)):
            raise Missing(f"{path}: chain {chain} is not on exactly one clock ({sorted(clocks)[:3]})")
        ports = [f"scan_in[{chain}]", f"scan_out[{chain}]"]
        for port in ports:
            if port not in sides:
                raise Missing(f"the DEF has no pin {port}")
        rows.append([str(chain), f"``{ports[0]}`` at {sides[ports[0]][2]:.2f}", f"``{ports[1]}`` at {sides[ports[1]][2]:.2f}",
                     f"``{next(iter(clocks))[0]}``", grouped(record["length"]), "yes" if record["out_inverted"] else "no"])
    longest = max(record["length"] for record in chains.values())
    edges = {sides[f"scan_{way}[{chain}]"][0] for chain in chains for way in ("in", "out")}
    lines = paragraph(f"Scan chains of the routed netlist, from {source}. The ports are on the "
                      f"{' and '.join(sorted(edges))} edge, at the positions given in um. The longest chain has "
                      f"{grouped(longest)} flops, so a full load or unload takes {grouped(longest)} shift cycles, "
                      f"{longest * SHIFT_PERIOD_NS / 1e3:.2f} us at {1e3 / SHIFT_PERIOD_NS:.0f} MHz. An inverted "
                      "chain delivers the complement of the bits shifted in.")
    return lines + list_table("Scan chains", ["Chain", "In", "Out", "Clock", "Flops", "Out inverted"], rows)


def limits_part(report, path, tree, tree_limit, source):
    verdict = report.get("verdict")
    checks = report.get("checks")
    if verdict not in ("PASS", "FAIL") or not isinstance(checks, dict) or not checks:
        raise Missing(f"{path} has no verdict or no checks")
    rows = []
    for name, check in checks.items():
        status = check.get("status") if isinstance(check, dict) else None
        if status not in ("pass", "fail", "open", "n/a"):
            raise Missing(f"{path}: check {name} has status {status!r}")
        if status in ("pass", "n/a"):
            continue
        items = [item for item in check.get("items", []) if item.get("status") != "pass"]
        if not items:
            raise Missing(f"{path}: check {name} is {status} with no item that fails")
        for item in items:
            if not isinstance(item.get("text"), str) or not item.get("name"):
                raise Missing(f"{path}: check {name} has an item without name or text")
            rows.append([f"``{name}``", status, f"``{item['name']}``", escaped(item["text"])])
    skipped = [name for name in report.get("not_run", [])]
    worst = max(tree, key=lambda pin: pin["slew"])
    over = [pin for pin in tree if pin["slew"] > tree_limit]
    lines = paragraph(f"Sign-off's verdict on {source} is {verdict}"
                      + (f", with {', '.join(skipped)} not run" if skipped else "")
                      + ". The first table lists every item of a check that failed or stayed open, in sign-off's "
                      "words. The clock-tree check's slew bar of "
                      f"{tree_limit:g} ps at every pin of the tree at {CLOCK_SLEW_CORNER} reads a worst slew of "
                      f"{worst['slew']:.1f} ps at ``{worst['pin']}``, with {len(over)} pins over it.")
    if rows:
        lines += list_table("Sign-off items that did not pass", ["Check", "Status", "Item", "Sign-off's text"], rows,
                            [12, 8, 18, 62])
    return lines


def listed(items):
    items = list(items)
    if not items:
        return "none"
    return items[0] if len(items) == 1 else ", ".join(items[:-1]) + " and " + items[-1]


def port_ranges(ports):
    """Port names with the bits of a bus joined into ranges, highest bit first."""
    buses, names = {}, []
    for port in ports:
        bit = re.fullmatch(r"(\w+)\[(\d+)\]", port)
        if bit:
            buses.setdefault(bit.group(1), []).append(int(bit.group(2)))
        else:
            names.append(port)
    for bus, bits in buses.items():
        bits.sort()
        runs = [[bits[0], bits[0]]]
        for bit in bits[1:]:
            if bit == runs[-1][1] + 1:
                runs[-1][1] = bit
            else:
                runs.append([bit, bit])
        names += [f"{bus}[{high}:{low}]" if high != low else f"{bus}[{low}]" for low, high in reversed(runs)]
    return sorted(names)


def layer_span(layers):
    """M1 to M9 for a run of metal layers in order, else the layers listed."""
    indices = [int(layer[1:]) if re.fullmatch(r"M\d+", layer) else None for layer in layers]
    if len(layers) > 2 and None not in indices and indices == list(range(indices[0], indices[0] + len(layers))):
        return f"{layers[0]} to {layers[-1]}"
    return listed(layers)


def at_port(worst):
    value, port, check = worst
    return f"{value:+,.3f} (``{port}``, {check})"


def handoff_views_part(found, source):
    entries, sessions = found["manifest"], found["sessions"]
    passed = sum(entry["verdict"].startswith("PASS") for entry in entries)
    longest = max(sessions, key=lambda name: sessions[name][0])
    memory = max(peak for _, peak in sessions.values())
    total = sum(elapsed for elapsed, _ in sessions.values())
    rows = [[f"``{entry['file']}``", grouped(entry["bytes"]), escaped(entry["verdict"])] for entry in entries]
    lines = paragraph(f"The hand-off of {source} passed {passed} of its {len(entries)} read-backs, as its manifest "
                      f"lists them below. Its {len(sessions)} OpenROAD and OpenSTA sessions ran for {total:,.0f} s "
                      f"in all, the longest ({longest}) for {sessions[longest][0]:.0f} s, and none took more than "
                      f"{memory / 1024 ** 2:.1f} GB. These times leave out the Python steps, the GDS stream among "
                      "them, and do not show how many sessions ran at once, so they are not the run time of "
                      "``make handoff``.")
    return lines + list_table("Hand-off files and their read-backs", ["File", "Bytes", "Read-back"], rows, [24, 12, 64])


def handoff_gds_part(found, source):
    gds = found["gds"]
    tops = re.findall(r"'([^']*)'", gds["tops"])
    x0, y0, x1, y1 = gds["box"]
    lines = paragraph(f"The GDS of {source} has the top cell{'s' if len(tops) != 1 else ''} "
                      f"{listed(f'``{top}``' for top in tops)} and {grouped(gds['cells'])} cells in all. KLayout "
                      f"reads its bounding box as ({x0:g}, {y0:g}) to ({x1:g}, {y1:g}) um.")
    rows = [[f"``{name}``", str(count)] for name, count in gds["references"]]
    return lines + list_table("Cells referenced, not contained", ["Cell", "Instances"], rows)


def handoff_lef_part(found, source):
    lef = found["lef"]
    (pins, signals, supply_ports), layers, moved = found["lef_check"]
    supplies = lef["supplies"]
    if (pins, signals, supply_ports) != (lef["pins"], lef["signals"], sum(supplies.values())):
        raise Missing(f"the LEF read-back counts {pins} pins, {signals} signal and {supply_ports} supply ports, "
                      f"the abstract has {lef['pins']}, {lef['signals']} and {sum(supplies.values())}")
    if layers != ", ".join(lef["obstructions"]):
        raise Missing(f"the LEF read-back finds obstructions on {layers}, the abstract on {', '.join(lef['obstructions'])}")
    rails = listed(f"{count} {name}" for name, count in sorted(supplies.items()))
    width, height = lef["size"]
    return paragraph(f"The abstract of {source} is {width:g} x {height:g} um, with obstructions on "
                     f"{layer_span(lef['obstructions'])}. It has {grouped(signals)} signal pins and "
                     f"{grouped(supply_ports)} supply ports at the bumps ({rails}). The read-back compared all "
                     f"{grouped(signals)} signal pins with the database and found {moved} moved.")


def handoff_model_pins_part(found, source):
    resets = found["resets"]
    rows = []
    for corner in CORNERS:
        pins = found["models"][corner]["pins"]
        rows.append([corner, *(f"{pins['clocks'][clock]:.2f}" for clock in CLOCKS),
                     *(f"``{clock}``, {rise:.1f} rise, {fall:.1f} fall"
                       for clock, rise, fall in (pins["resets"][reset] for reset in resets))])
    lines = paragraph(f"Clock pin capacitances and reset arcs of the models of {source}. Each reset arc is a setup "
                      "check to the clock named, in ps, without clock latency.")
    return lines + list_table("Clock pins and reset arcs of the models",
                              ["Corner", *(f"``{clock}`` (fF)" for clock in CLOCKS),
                               *(f"``{reset}`` setup" for reset in resets)], rows)


def untimed_sentence(untimed):
    kinds = {}
    for port, check in untimed:
        kinds.setdefault(port, set()).add(check)
    phrases = []
    for checks, words in (({"setup", "hold"}, "setup and hold"), ({"setup"}, "setup"), ({"hold"}, "hold")):
        ports = [port for port, found in kinds.items() if found == checks]
        if ports:
            phrases.append(f"{words} of {listed(f'``{name}``' for name in port_ranges(ports))}"
                           + (f" ({grouped(len(ports))} ports)" if len(ports) > 2 else ""))
    return listed(phrases)


def handoff_model_check_part(found, source):
    models = found["models"]
    groups = {}
    for corner in CORNERS:
        groups.setdefault(tuple(models[corner]["untimed"]), []).append(corner)
    sentences = []
    for untimed, corners in groups.items():
        where = "At every corner" if len(corners) == len(CORNERS) else f"At {listed(corners)}"
        timed = {models[corner]["check"]["summary"]["timed"] for corner in corners}
        compared = listed(grouped(count) for count in sorted(timed))
        sentences.append(f"{where}, {grouped(len(untimed))} checks are untimed on both sides and not compared: "
                         f"{untimed_sentence(untimed) if untimed else 'none'}. The other {compared} are compared.")
    bounds = {models[corner]["check"]["summary"]["bound"] for corner in CORNERS}
    if len(bounds) != 1:
        raise Missing(f"the model read-backs have bounds of {', '.join(sorted(bounds))} ps")
    rows = []
    for corner in CORNERS:
        model = models[corner]
        worst = model["check"]["worst"]
        rows.append([corner, grouped(model["check"]["summary"]["timed"]),
                     *(f"{worst[(direction, check)][0]:+.3f}" for direction in ("input", "output")
                       for check in ("setup", "hold")),
                     at_port(model["trial"]), at_port(model["trial_resets"])])
    lines = paragraph(f"Read-back of the models of {source} against the flat block. " + " ".join(sentences)
                      + " The trial columns give the worst difference of the trial arcs before the move, with the "
                      "reset ports apart.")
    return lines + list_table(f"Worst differences, model less flat (ps), bound {bounds.pop()} ps",
                              ["Corner", "Compared", "Inputs, setup", "Inputs, hold", "Outputs, setup",
                               "Outputs, hold", "Trial arcs, worst", "Trial arcs, reset ports"], rows)


def handoff_arrivals_part(found, report, path, source):
    rows, deviation = {}, 0.0
    for mode in HANDOFF_MODES:
        for corner in CORNERS:
            for clock in CLOCKS:
                mean, pin, early, late, registers = found["sdc"][f"{mode}_{corner}"]["arrivals"][clock]
                signed_off = 1e3 * report_figure(report, f"clock_arrival_{clock}_{mode}_{corner}_ns", path)
                deviation = max(deviation, abs(mean - signed_off))
                figures = (f"{mean:.2f}", f"``{pin}``", f"{early:.2f}", f"{late:.2f}", grouped(registers))
                rows.setdefault((CORNERS.index(corner), CLOCKS.index(clock), figures), []).append(mode)
    # A row that both modes share is given once
    table = [[" and ".join(modes), CORNERS[corner], f"``{CLOCKS[clock]}``", *figures]
             for (corner, clock, figures), modes in sorted(rows.items())]
    lines = paragraph(f"Mean clock arrival at the registers and the reference register of each clock, as the "
                      f"hand-off SDCs of {source} state them. Arrivals are in ps with the derates, early for hold "
                      f"and late for setup. The means differ from sign-off's report by at most {deviation:.4f} ps.")
    return lines + list_table("Mean clock arrival at the registers (ps), sign-off's parasitics",
                              ["Mode", "Corner", "Clock", "Mean", "Reference register", "Early", "Late", "Registers"],
                              table)


def handoff_sdc_part(found, source):
    checks, slacks = [], []
    bounds = set()
    for mode in HANDOFF_MODES:
        for corner in CORNERS:
            sdc = found["sdc"][f"{mode}_{corner}"]
            summary = sdc["check"]["summary"]
            bounds.add(summary["bound"])
            clocks, exceptions, delays = sdc["check"]["counts"]
            checks.append([f"``trento_cse_{mode}_{corner}.sdc``", str(clocks), str(exceptions), grouped(delays),
                           grouped(summary["timed"]), grouped(sdc["check"]["untimed"]),
                           f"{summary['setup'][0]:+.3f}", f"{summary['hold'][0]:+.3f}"])
            (setup_flat, hold_flat), (setup_plain, hold_plain) = sdc["flat"], sdc["plain"]
            setup_signoff, hold_signoff = sdc["signoff"]
            slacks.append([mode, corner, f"{setup_signoff:.2f}", f"{setup_flat:.2f}", f"{setup_plain:.2f}",
                           f"{hold_signoff:.2f}", f"{hold_flat:.2f}", f"{hold_plain:.2f}"])
    if len(bounds) != 1:
        raise Missing(f"the SDC read-backs have bounds of {', '.join(sorted(bounds))} ps")
    lines = paragraph(f"Read-backs of the SDCs of {source}. Each count is of the file as OpenSTA wrote it out again. "
                      "The differences are the port slacks on the hand-off SDC less those on the block's own SDC, "
                      f"on the flat block, with a bound of {bounds.pop()} ps.")
    lines += list_table("SDC read-back", ["File", "Clocks", "Exceptions and case settings", "Port delays",
                                          "Compared", "Untimed", "Worst setup difference (ps)",
                                          "Worst hold difference (ps)"], checks)
    lines += paragraph("Worst slack of the flat block in each mode and corner, from sign-off's report and from the "
                       "hand-off's own sessions on the block's SDC and on the hand-off SDC.")
    lines += list_table("Worst slack (ps)", ["Mode", "Corner", "Setup, sign-off", "Setup, block's SDC",
                                             "Setup, hand-off SDC", "Hold, sign-off", "Hold, block's SDC",
                                             "Hold, hand-off SDC"], slacks)
    return lines


def generate(build, run, interface_document, limits):
    folders = FOLDERS
    def_path = build / folders["flow"] / "final.def"
    report_path = build / folders["signoff"] / "report.json"
    clock_folder = build / folders["clock_tree"]
    ir_folder = build / folders["ir"]
    chains_path = build / folders["flow"] / "reports" / "scan_chains.txt"

    for path in (def_path, report_path, chains_path, ir_folder / "grid.tsv",
                 *(clock_folder / f"{CLOCK_TABLE_MODE}_{corner}.tsv" for corner in CORNERS)):
        need(path)
    estimates = tomllib.loads(need(limits).read_text()).get("power", {}).get("macro_mw", {})
    if not estimates:
        raise Missing(f"{limits} has no [power.macro_mw]")

    try:
        report, database = read_report(build, report_path, folders)
    except ValueError as reason:
        raise Missing(f"{report_path} can't be read: {reason}")

    units, die, declared, pins_text, masters = def_sections(def_path)
    pins = parse_pins(pins_text, def_path)
    if len(pins) != declared:
        raise Missing(f"{def_path}: PINS declares {declared} pins and holds {len(pins)}")
    sides = pin_sides(units, die, pins, def_path)
    pins_against_document(sides, interface_ports(interface_document), def_path, interface_document.name)

    latencies, parasitics, sink_clocks, trees = {}, {}, {}, {}
    for corner in CORNERS:
        latencies[corner], parasitics[corner], sinks, trees[corner] = clock_latencies(clock_folder, corner)
        sink_clocks = sink_clocks or sinks
    try:
        tree_limit = slew_limit(limits)
    except Unjudged as reason:
        raise Missing(str(reason))

    given, sram_scaled, supply, drops = ir_check(ir_folder, masters, estimates)

    try:
        chains = read_chains(chains_path)
    except (CheckError, ValueError) as reason:
        raise Missing(str(reason))

    handoff = read_handoff(build, report, report_path, folders)

    generator = "scripts/integration_tables.py"
    lines = [f".. Generated by {generator} from {build}, the {run}. Rerun it rather than edit this file.",
             f".. The build's database has sha256 {database[:16]}, as sign-off's report records it.", ""]
    parts = [
        ("pins", pins_part(sides, f"the routed DEF of the {run}")),
        ("clocks", clocks_part(latencies, parasitics, report, report_path, f"the {run}")),
        ("resets", resets_part(report, report_path, f"the {run}")),
        ("power", power_part(report, report_path, given, sram_scaled, estimates, masters, f"the {run}")),
        ("ir", ir_part(report, report_path, supply, drops, f"the {run}")),
        ("scan", scan_part(chains, sides, sink_clocks, chains_path, f"the {run}")),
        ("limits", limits_part(report, report_path, trees[CLOCK_SLEW_CORNER], tree_limit, f"the {run}")),
        ("handoff-views", handoff_views_part(handoff, f"the {run}")),
        ("handoff-gds", handoff_gds_part(handoff, f"the {run}")),
        ("handoff-lef", handoff_lef_part(handoff, f"the {run}")),
        ("handoff-model-pins", handoff_model_pins_part(handoff, f"the {run}")),
        ("handoff-model-check", handoff_model_check_part(handoff, f"the {run}")),
        ("handoff-arrivals", handoff_arrivals_part(handoff, report, report_path, f"the {run}")),
        ("handoff-sdc", handoff_sdc_part(handoff, f"the {run}")),
    ]
    for name, part in parts:
        lines += [f".. begin-{name}", "", *part, f".. end-{name}", ""]
    return "\n".join(lines).rstrip("\n") + "\n"


def main(arguments):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", type=Path, required=True, help="a finished build folder, read only")
    parser.add_argument("--run", required=True, help="the run that made the build, as the fragment names it")
    parser.add_argument("--out", type=Path, default=OUT)
    parser.add_argument("--interface", type=Path, default=INTERFACE_DOCUMENT)
    parser.add_argument("--limits", type=Path, default=LIMITS)
    options = parser.parse_args(arguments)

    try:
        if not options.build.is_dir():
            raise Missing(f"{options.build} is no folder")
        text = generate(options.build, options.run, options.interface, options.limits)
    except Missing as reason:
        print(f"integration_tables: {reason}; {options.out} is left as it was", file=sys.stderr)
        return 1

    # Written whole, so a failed run never leaves half a fragment
    partial = options.out.with_name(options.out.name + ".partial")
    partial.write_text(text)
    partial.replace(options.out)
    print(f"{options.out}: figures of {options.build} ({options.run})")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
