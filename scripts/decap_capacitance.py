#!/usr/bin/env python3
"""Decoupling capacitance and supply droop of a level"""

import argparse
import json
import re
import sys

EPSILON_0 = 8.854e-12
OXIDE_PERMITTIVITY = 3.9


def oxide_thickness(models, device):
    """Return the oxide thickness in m of a device model, as its first
    toxo parameter gives it at the typical corner"""
    text = open(models).read()
    start = text.find(f".model sg13g2_{device}_psp ")
    if start < 0:
        sys.exit(f"{models}: no model sg13g2_{device}_psp")
    match = re.search(r"\btoxo\s*=\s*'?([0-9.eE+-]+)", text[start:])
    if not match:
        sys.exit(f"{models}: no toxo in sg13g2_{device}_psp")
    return float(match.group(1))


def micrometres(value):
    """Return a SPICE length in um"""
    scale = {"n": 1e-3, "u": 1.0}
    if value[-1] in scale:
        return float(value[:-1]) * scale[value[-1]]
    return float(value) * 1e6


def gate_areas(spice, cells):
    """Return the gate area in um2 of each device kind of each cell"""
    areas = {}
    current = None
    for line in open(spice):
        words = line.split()
        if not words:
            continue
        if words[0].lower() == ".subckt":
            current = words[1] if words[1] in cells else None
            if current:
                areas[current] = {}
        elif words[0].lower() == ".ends":
            current = None
        elif current and words[0].upper().startswith("X"):
            values = dict(word.split("=", 1) for word in words if "=" in word)
            width = micrometres(values["w"])
            length = micrometres(values["l"])
            multiplier = float(values.get("m", "1"))
            kind = words[5]
            areas[current][kind] = areas[current].get(kind, 0.0) + width * length * multiplier
    missing = [cell for cell in cells if cell not in areas]
    if missing:
        sys.exit(f"{spice}: no netlist of {', '.join(missing)}")
    return areas


def input_capacitance(liberty):
    """Return the summed input pin capacitance in pF of each cell"""
    totals = {}
    cell = None
    pin_direction = None
    pin_capacitance = None
    for line in open(liberty):
        match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            totals[cell] = 0.0
            continue
        if re.match(r"\s*pin\s*\(", line):
            pin_direction = None
            pin_capacitance = None
            continue
        match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
        if match:
            pin_direction = match.group(1)
        match = re.match(r"\s*capacitance\s*:\s*([0-9.eE+-]+)", line)
        if match:
            pin_capacitance = float(match.group(1))
        if cell and pin_direction == "input" and pin_capacitance is not None:
            totals[cell] += pin_capacitance
            pin_direction = None
            pin_capacitance = None
    return totals


def placed_cells(def_file):
    """Return the count of each master among the placed components of a DEF"""
    counts = {}
    inside = False
    for line in open(def_file):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
            if match:
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    if not counts:
        sys.exit(f"{def_file}: no components")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the level")
    parser.add_argument("--spice", required=True, help="the kit's cell netlists")
    parser.add_argument("--models", required=True, help="the kit's MOS model parameters")
    parser.add_argument("--liberty", required=True, help="the kit's typical Liberty")
    parser.add_argument("--report", required=True, help="the level's sign-off report with its power")
    parser.add_argument("--exclude-mw", type=float, default=0.0,
                        help="power of lower levels included in the report's total, in mW")
    parser.add_argument("--rail", required=True)
    parser.add_argument("--voltage", type=float, default=1.2)
    parser.add_argument("--period-ns", type=float, default=9.71)
    parser.add_argument("--activity", type=float, default=0.1,
                        help="share of the logic's input capacitance that switches in a cycle")
    parser.add_argument("--decap", nargs="+", default=["sg13g2_decap_8", "sg13g2_decap_4"])
    options = parser.parse_args()

    # Gate capacitance per area of each device
    oxide = {device: oxide_thickness(options.models, device) for device in ("lv_nmos", "lv_pmos")}
    per_area = {f"sg13_{device}": OXIDE_PERMITTIVITY * EPSILON_0 / thickness * 1e3
                for device, thickness in oxide.items()}
    for device, thickness in oxide.items():
        print(f"oxide sg13_{device} {thickness * 1e9:.4f} nm, {per_area['sg13_' + device]:.2f} fF/um2")

    # Decap cells
    areas = gate_areas(options.spice, options.decap)
    counts = placed_cells(options.def_file)
    decap_ff = 0.0
    for cell in options.decap:
        cell_ff = sum(area * per_area[kind] for kind, area in areas[cell].items())
        count = counts.get(cell, 0)
        decap_ff += count * cell_ff
        print(f"cell {cell} {cell_ff:.2f} fF x {count}")

    # Input capacitance of the logic that does not switch in a cycle
    pins = input_capacitance(options.liberty)
    logic_pf = sum(pins.get(cell, 0.0) * count for cell, count in counts.items())
    quiet_ff = logic_pf * 1e3 * (1.0 - options.activity)

    # Charge per cycle and the droop that it gives
    report = json.load(open(options.report))
    power_mw = report["checks"]["power"]["figures"]["power_mw"]["value"] - options.exclude_mw
    current_ma = power_mw / options.voltage
    charge_pc = current_ma * options.period_ns
    total_ff = decap_ff + quiet_ff
    print(f"rail {options.rail}")
    print(f"decap_pf {decap_ff / 1e3:.1f}")
    print(f"logic_input_pf {logic_pf:.1f}")
    print(f"quiet_logic_pf {quiet_ff / 1e3:.1f} (estimate, activity {options.activity})")
    print(f"total_pf {total_ff / 1e3:.1f}")
    print(f"power_mw {power_mw:.2f}")
    print(f"current_ma {current_ma:.1f}")
    print(f"charge_pc {charge_pc:.1f}")
    print(f"droop_decap_mv {charge_pc / decap_ff * 1e6:.0f}" if decap_ff else "droop_decap_mv none")
    print(f"droop_total_mv {charge_pc / total_ff * 1e6:.0f} (estimate)")


if __name__ == "__main__":
    main()
