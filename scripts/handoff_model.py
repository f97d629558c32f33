#!/usr/bin/env python3
"""Boundary timing model of the block at one corner, solved from its flat timing at the hand-off's drivers and loads."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

EDGES = ("rise", "fall")
# Columns of the boundary table after port, direction and clock
FIGURES = [f"{figure}_{delay}_{edge}" for figure in ("slack", "arrival", "slew")
           for delay in ("max", "min") for edge in EDGES]
BIT = re.compile(r"^(\w+)\[(\d+)\]$")
# Gated with scan_en, so untimed in functional mode
SCAN_OUT = [f"scan_out[{bit}]" for bit in range(8)]


def number(text):
    return None if text.upper() == "INF" else float(text)


def boundary(path):
    """{port: {"direction", "clock", figure: ps or None, "capacitance": fF}} from a boundary table."""
    ports = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) != 4 + len(FIGURES):
            sys.exit(f"{path}: unparsed line: {line}")
        port, direction, clock = fields[:3]
        row = {"direction": direction, "clock": None if clock == "-" else clock,
               "capacitance": float(fields[-1])}
        row.update(zip(FIGURES, map(number, fields[3:-1])))
        ports[port] = row
    if not ports:
        sys.exit(f"{path}: no ports")
    return ports


def gated_outputs(ports, path):
    """Stop unless every scan_out bit is untimed in the functional table, as the model's header states."""
    missing = [port for port in SCAN_OUT if port not in ports]
    if missing:
        sys.exit(f"{path}: no port {missing[0]}")
    timed = [port for port in SCAN_OUT
             if ports[port]["clock"] is not None
             or any(ports[port][f"slack_{delay}_{edge}"] is not None for delay in ("max", "min") for edge in EDGES)]
    if timed:
        sys.exit(f"{path}: {' '.join(timed)} timed in functional mode (a clock or a finite slack), but the model "
                 "states that scan_out[7:0] are held at zero there")


def constraints(sdc):
    """Periods and setup and hold uncertainty of each clock, the driving cell and the load, from the hand-off SDC."""
    text = Path(sdc).read_text()
    clocks = {name: {"period": float(period)}
              for period, name in re.findall(r"^create_clock -name \S+ -period (\S+) \[get_ports (\w+)\]", text, re.M)}
    for side, value, name in re.findall(r"^set_clock_uncertainty -(setup|hold) (\S+) \[get_clocks (\w+)\]", text, re.M):
        clocks[name][side] = float(value)
    driver = re.search(r"^set_driving_cell -lib_cell (\S+) -pin (\S+) \[all_inputs\]", text, re.M)
    load = re.search(r"^set_load (\S+) \[all_outputs\]", text, re.M)
    reset = re.search(r"^set reset_pins \[get_ports \{([^}]*)\}\]", text, re.M)
    if not clocks or any({"setup", "hold"} - clock.keys() for clock in clocks.values()) or not driver or not load or not reset:
        sys.exit(f"{sdc}: no clocks with uncertainties, driving cell, load or reset pins found")
    return clocks, driver.group(1), float(load.group(1)), reset.group(1).split()


def trial_arcs(ports, clocks):
    """First arcs from the flat figures alone, as if the top drove each input pin exactly as the flat block's driver."""
    arcs = {}
    for port, row in ports.items():
        clock = row["clock"]
        if clock is None or port in clocks:
            continue
        period, setup, hold = clocks[clock]["period"], clocks[clock]["setup"], clocks[clock]["hold"]
        values = {}
        for edge in EDGES:
            if row["direction"] == "input":
                slack, arrival = row[f"slack_max_{edge}"], row[f"arrival_max_{edge}"]
                if slack is not None and arrival is not None:
                    values[f"setup_{edge}"] = period - setup - slack - arrival
                slack, arrival = row[f"slack_min_{edge}"], row[f"arrival_min_{edge}"]
                if slack is not None and arrival is not None:
                    values[f"hold_{edge}"] = arrival - hold - slack
            else:
                for delay in ("max", "min"):
                    arrival = row[f"arrival_{delay}_{edge}"]
                    if arrival is not None:
                        values[f"{delay}_{edge}"] = arrival
                        values[f"{delay}_{edge}_slew"] = row[f"slew_{delay}_{edge}"] or 0.0
        if values:
            arcs[port] = values
    return arcs


def fit(arcs, ports, trial):
    """Each arc moved by its pin's slack difference on the top that read the trial arcs, one picosecond for one."""
    moved = {}
    for port, values in arcs.items():
        if port not in trial:
            sys.exit(f"trial top has no port {port}")
        values = dict(values)
        for edge in EDGES:
            for delay, key in (("max", f"setup_{edge}"), ("min", f"hold_{edge}"),
                               ("max", f"max_{edge}"), ("min", f"min_{edge}")):
                if key not in values:
                    continue
                flat, top = ports[port][f"slack_{delay}_{edge}"], trial[port][f"slack_{delay}_{edge}"]
                if flat is None or top is None:
                    continue
                # A larger check value or a later output lowers setup slack; a later output raises hold slack
                sign = -1 if key.startswith("min_") else 1
                values[key] += sign * (top - flat)
        moved[port] = values
    return moved


def scalar(name, value):
    return [f"        {name}(scalar) {{", f'          values("{value:.4f}");', "        }"]


def pin_lines(port, row, values, clock, indent):
    lines = [f'{indent}pin("{port}") {{', f"{indent}  direction : {row['direction']};"]
    if row["direction"] == "input":
        lines.append(f"{indent}  capacitance : {row['capacitance']:.4f};")
    timing = []
    if row["direction"] == "input":
        for check in ("setup", "hold"):
            if f"{check}_rise" not in values and f"{check}_fall" not in values:
                continue
            timing.append([f'        related_pin : "{clock}";', f"        timing_type : {check}_rising;"])
            for edge in EDGES:
                if f"{check}_{edge}" in values:
                    timing[-1] += scalar(f"{edge}_constraint", values[f"{check}_{edge}"])
    else:
        for delay, mode in (("max", "late"), ("min", "early")):
            if f"{delay}_rise" not in values and f"{delay}_fall" not in values:
                continue
            timing.append([f'        related_pin : "{clock}";', "        timing_type : rising_edge;",
                           "        timing_sense : non_unate;", f'        mode(delay, "{mode}");'])
            for edge in EDGES:
                if f"{delay}_{edge}" in values:
                    timing[-1] += scalar(f"cell_{edge}", values[f"{delay}_{edge}"])
                    timing[-1] += scalar(f"{edge}_transition", values[f"{delay}_{edge}_slew"])
    for group in timing:
        lines.append(f"{indent}  timing() {{")
        lines += [indent + line[4:] for line in group]
        lines.append(f"{indent}  }}")
    lines.append(f"{indent}}}")
    return lines


def liberty(ports, arcs, clocks, corner, library, driver, load, resets, source):
    voltage, temperature = {"SS": (0.63, 100.0), "TT": (0.70, 25.0), "FF": (0.77, 0.0)}[corner]
    lines = [
        f"/* Trento-CSE boundary timing model, functional mode, {corner}. Generated by scripts/handoff_model.py",
        f"   from {source}, the flat timing of the routed netlist on sign-off's {corner} parasitics with the",
        "   block's own functional SDC. Do not edit.",
        "",
        "   scan_out[7:0] pass an AND2 with scan_en, so in functional mode these outputs are zero and have",
        "   no arc. In shift mode they carry the scan chains through the gate.",
        "",
        f"   Every arc is exact with a {driver} driving each input and {load:g} fF on each output, and the",
        "   values are scalars taken at that condition. The arcs carry sign-off's on-chip variation (5% early",
        "   and late on cells and nets, 10% on the SRAMs), so the top must not derate this cell again.",
        "   The SRAM timing rests on the kit's typical-only views and is an estimate at every corner.",
        "",
        "   Inputs have a setup and a hold check to their clock from the flat required times. Outputs have",
        "   two clock-to-output arcs, late values for setup and early values for hold, kept apart by mode",
        "   because OpenSTA merges two arcs of the same kind between the same pins.",
        f"   The reset inputs ({', '.join(resets)}) have a setup check only, exact under the hand-off SDC's",
        "   set_max_delay -ignore_clock_latency and set_false_path -hold from them. */",
        f"library ({library}) {{",
        "  delay_model : table_lookup;",
        "  time_unit : \"1ps\";",
        "  voltage_unit : \"1V\";",
        "  current_unit : \"1mA\";",
        "  pulling_resistance_unit : \"1kohm\";",
        "  leakage_power_unit : \"1pW\";",
        "  capacitive_load_unit (1, ff);",
        "  input_threshold_pct_rise : 50;",
        "  input_threshold_pct_fall : 50;",
        "  output_threshold_pct_rise : 50;",
        "  output_threshold_pct_fall : 50;",
        "  slew_lower_threshold_pct_rise : 10;",
        "  slew_lower_threshold_pct_fall : 10;",
        "  slew_upper_threshold_pct_rise : 90;",
        "  slew_upper_threshold_pct_fall : 90;",
        "  nom_process : 1.0;",
        f"  nom_voltage : {voltage:.2f};",
        f"  nom_temperature : {temperature:.1f};",
    ]

    buses = defaultdict(list)
    for port in ports:
        bit = BIT.match(port)
        if bit:
            buses[bit.group(1)].append(int(bit.group(2)))
    for bus, bits in sorted(buses.items()):
        lines += [f'  type ("{bus}") {{', "    base_type : array;", "    data_type : bit;",
                  f"    bit_width : {len(bits)};", f"    bit_from : {max(bits)};", f"    bit_to : {min(bits)};", "  }"]

    lines += ['  cell ("trento_cse") {', "    is_macro_cell : true;", "    mode_definition(delay) {",
              "      mode_value(late) {", "      }", "      mode_value(early) {", "      }", "    }"]
    for clock in sorted(clocks):
        lines += [f'    pin("{clock}") {{', "      direction : input;", "      clock : true;",
                  f"      capacitance : {ports[clock]['capacitance']:.4f};", "    }"]
    singles = sorted(port for port in ports if not BIT.match(port) and port not in clocks)
    for port in singles:
        lines += pin_lines(port, ports[port], arcs.get(port, {}), ports[port]["clock"], "    ")
    for bus, bits in sorted(buses.items()):
        direction = ports[f"{bus}[{bits[0]}]"]["direction"]
        lines += [f'    bus("{bus}") {{', f"      bus_type : {bus};", f"      direction : {direction};"]
        for index in sorted(bits, reverse=True):
            port = f"{bus}[{index}]"
            lines += pin_lines(port, ports[port], arcs.get(port, {}), ports[port]["clock"], "      ")
        lines.append("    }")
    lines += ["  }", "}"]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--boundary", required=True, help="the flat block's boundary table at this corner")
    parser.add_argument("--sdc", required=True, help="the hand-off SDC of the corner, for clocks, driver and load")
    parser.add_argument("--corner", required=True, choices=("SS", "TT", "FF"))
    parser.add_argument("--trial", help="the boundary table of the top that read the trial model; without it, write that model")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    ports = boundary(args.boundary)
    gated_outputs(ports, args.boundary)
    clocks, driver, load, resets = constraints(args.sdc)
    missing = [clock for clock in clocks if clock not in ports]
    if missing:
        sys.exit(f"{args.boundary}: no clock port {missing[0]}")
    arcs = trial_arcs(ports, clocks)
    if args.trial:
        arcs = fit(arcs, ports, boundary(args.trial))
    lines = liberty(ports, arcs, clocks, args.corner, f"trento_cse_{args.corner.lower()}", driver, load, resets,
                    args.boundary)
    args.out.write_text("\n".join(lines) + "\n")
    untimed = sorted(port for port in ports if port not in arcs and port not in clocks)
    print(f"{args.out}: {'moved' if args.trial else 'trial'} arcs on {len(arcs)} ports, none on {len(untimed)} "
          f"untimed ports ({' '.join(untimed[:3])}{' ...' if len(untimed) > 3 else ''})")


if __name__ == "__main__":
    main()
