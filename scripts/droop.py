#!/usr/bin/env python3
"""Supply droop per tile of a level, a first-order estimate"""

import argparse
import csv
import math
import re
import sys

EPSILON_0 = 8.854e-12
OXIDE_PERMITTIVITY = 3.9


def oxide_capacitance(models, device):
    """Return the gate capacitance in fF/um2 of a device, from the first
    toxo of its typical model"""
    text = open(models).read()
    start = text.find(f".model sg13g2_{device}_psp ")
    if start < 0:
        sys.exit(f"{models}: no model sg13g2_{device}_psp")
    match = re.search(r"\btoxo\s*=\s*'?([0-9.eE+-]+)", text[start:])
    if not match:
        sys.exit(f"{models}: no toxo in sg13g2_{device}_psp")
    return OXIDE_PERMITTIVITY * EPSILON_0 / float(match.group(1)) * 1e3


def micrometres(value):
    """Return a SPICE length in um"""
    scale = {"n": 1e-3, "u": 1.0}
    if value[-1] in scale:
        return float(value[:-1]) * scale[value[-1]]
    return float(value) * 1e6


def spice_lines(path):
    """Yield the lines of a SPICE or CDL netlist with continuations joined"""
    pending = None
    for line in open(path):
        line = line.rstrip("\n")
        if line.startswith("+"):
            pending = (pending or "") + " " + line[1:]
            continue
        if pending is not None:
            yield pending
        pending = line
    if pending is not None:
        yield pending


def gate_capacitance(netlist, subcircuits, per_area, counted=None):
    """Return the gate capacitance in fF of each named subcircuit, counting
    only the devices inside subcircuits that match counted (all when None)
    and going down through the hierarchy"""
    devices = {}
    children = {}
    current = None
    for line in spice_lines(netlist):
        words = line.split()
        if not words:
            continue
        keyword = words[0].upper()
        if keyword == ".SUBCKT":
            current = words[1]
            devices[current] = 0.0
            children[current] = []
        elif keyword == ".ENDS":
            current = None
        elif current and (keyword.startswith("M") or any(word in per_area for word in words)):
            values = dict(word.split("=", 1) for word in words if "=" in word)
            kind = next((word for word in words[1:] if word in per_area), None)
            if kind is None:
                sys.exit(f"{netlist}: device of no known model in {current}: {line[:80]}")
            area = micrometres(values["w"]) * micrometres(values["l"]) * float(values.get("m", "1"))
            devices[current] += area * per_area[kind]
        elif current and keyword.startswith("X"):
            plain = [word for word in words[1:] if "=" not in word and word != "/"]
            children[current].append(plain[-1])

    def total(name, inside):
        inside = inside or counted is None or re.search(counted, name) is not None
        own = devices[name] if inside else 0.0
        return own + sum(total(child, inside) for child in children[name] if child in devices)

    missing = [name for name in subcircuits if name not in devices]
    if missing:
        sys.exit(f"{netlist}: no subcircuit {', '.join(missing)}")
    return {name: total(name, False) for name in subcircuits}


def liberty_cells(liberty):
    """Return the summed input pin capacitance in pF of each cell and the
    shortest clock-to-output delay in ns of each cell that has one"""
    inputs = {}
    access = {}
    cell = None
    direction = None
    timing_type = None
    in_delay = False
    for line in open(liberty):
        match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            inputs[cell] = 0.0
            continue
        if re.match(r"\s*(pin|bus)\s*\(", line):
            direction = None
        match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
        if match:
            direction = match.group(1)
        match = re.match(r"\s*capacitance\s*:\s*([0-9.eE+-]+)", line)
        if match and cell and direction == "input":
            inputs[cell] += float(match.group(1))
        match = re.match(r"\s*timing_type\s*:\s*\"?(\w+)", line)
        if match:
            timing_type = match.group(1)
        if re.match(r"\s*cell_(rise|fall)\s*\(", line):
            in_delay = timing_type == "rising_edge"
        if in_delay:
            match = re.search(r"values\s*\(\s*\"([0-9.eE+-]+)", line)
            if match:
                delay = float(match.group(1))
                access[cell] = min(access.get(cell, delay), delay)
                in_delay = False
    return inputs, access


def lef_macros(paths):
    """Return the size in um and the signal pin box in the master's frame of
    each macro of some LEF files"""
    macros = {}
    for path in paths:
        name = None
        pin = None
        use = None
        in_port = False
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "pins": None}
            elif words[0] == "SIZE" and name:
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and name:
                pin = words[1]
                use = "SIGNAL"
            elif words[0] == "USE" and pin:
                use = words[1].rstrip(";")
            elif words[0] == "PORT" and pin:
                in_port = True
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
                in_port = False
            elif words[0] == "RECT" and in_port and use == "SIGNAL":
                x0, y0, x1, y1 = (float(word) for word in words[1:5])
                box = macros[name]["pins"]
                macros[name]["pins"] = (x0, y0, x1, y1) if box is None else (
                    min(box[0], x0), min(box[1], y0), max(box[2], x1), max(box[3], y1))
    return macros


def def_components(path):
    """Return the DEF's database units per um, die box and components as
    (name, master, x, y, orientation) with x and y in um"""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    start = text.index("\nCOMPONENTS")
    end = text.index("\nEND COMPONENTS")
    components = []
    for entry in text[start:end].split(";")[1:]:
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                          entry, re.S)
        if match:
            name, master, x, y, orientation = match.groups()
            components.append((name.replace("\\", ""), master, float(x) / units, float(y) / units, orientation))
        elif entry.strip():
            sys.exit(f"{path}: unplaced or unparsed component: {entry.strip()[:80]}")
    if not components:
        sys.exit(f"{path}: no components")
    return units, die, components


def pin_band(macro, x, y, orientation):
    """Return the box in um of the quarter of a placed macro next to its
    signal pins, where its periphery draws its current"""
    width, height = macro["size"]
    pins = macro["pins"]
    if orientation in ("N", "FN"):
        low = pins[1] < height / 2
    elif orientation in ("S", "FS"):
        low = pins[1] >= height / 2
    else:
        sys.exit(f"macro in orientation {orientation}, which the model does not map")
    band = height / 4
    if low:
        return (x, y, x + width, y + band)
    return (x, y + height - band, x + width, y + height)


def wire_capacitance(spef):
    """Return the wire capacitance in F of the nets that each instance
    drives, from a SPEF file"""
    names = {}
    driven = {}
    unit = None
    net_farads = None
    in_map = False
    for line in open(spef):
        if line.startswith("*C_UNIT"):
            words = line.split()
            unit = float(words[1]) * {"PF": 1e-12, "FF": 1e-15, "NF": 1e-9}[words[2].upper()]
        elif line.startswith("*NAME_MAP"):
            in_map = True
        elif in_map and line.startswith("*") and not line.startswith("*D_NET") and " " in line \
                and line.split()[0][1:].isdigit():
            key, name = line.split(None, 1)
            names[key] = name.strip().replace("\\", "")
        elif line.startswith("*D_NET"):
            in_map = False
            net_farads = float(line.split()[2]) * unit
        elif line.startswith("*I ") and net_farads is not None:
            words = line.split()
            if words[2] == "O":
                instance = words[1].rsplit(":", 1)[0]
                instance = names.get(instance, instance)
                driven[instance] = driven.get(instance, 0.0) + net_farads
        elif line.startswith("*END"):
            net_farads = None
    if unit is None or not driven:
        sys.exit(f"{spef}: no capacitance unit or no driven nets")
    return driven


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the level")
    parser.add_argument("--power", required=True, help="sign-off's per-instance power of the workload")
    parser.add_argument("--voltage-map", required=True, help="sign-off's static IR voltages of the rail")
    parser.add_argument("--latency", required=True, help="the flow's final clock latency report, fast corner")
    parser.add_argument("--spice", required=True, help="the kit's cell netlists")
    parser.add_argument("--models", required=True, help="the kit's MOS model parameters")
    parser.add_argument("--liberty", required=True, help="the kit's typical Liberty of its cells")
    parser.add_argument("--sram-liberty", nargs="+", required=True, help="typical Liberty of each SRAM")
    parser.add_argument("--sram-lef", nargs="+", required=True, help="LEF of each SRAM")
    parser.add_argument("--sram-cdl", nargs="+", required=True, help="CDL of each SRAM")
    parser.add_argument("--spef", required=True, help="typical parasitics of the level")
    parser.add_argument("--rail", required=True)
    parser.add_argument("--skip", nargs="*", default=[], help="instances counted at another level")
    parser.add_argument("--without-decap", action="store_true", help="leave the decap cells out")
    parser.add_argument("--voltage", type=float, default=1.2)
    parser.add_argument("--period-ns", type=float, default=9.71)
    parser.add_argument("--budget-mv", type=float, required=True)
    parser.add_argument("--tile-um", type=float, default=100.0)
    parser.add_argument("--activity", type=float, default=0.1,
                        help="share of the logic's input capacitance that switches in a cycle")
    parser.add_argument("--decap", nargs="+", default=["sg13g2_decap_8", "sg13g2_decap_4"])
    parser.add_argument("--tiles", help="write every tile's figures to this file")
    options = parser.parse_args()

    # Capacitance of the decap cells and of the SRAMs' own decap
    per_area = {f"sg13_{device}": oxide_capacitance(options.models, device) for device in ("lv_nmos", "lv_pmos")}
    decap_ff = gate_capacitance(options.spice, options.decap, per_area)
    for cell, value in decap_ff.items():
        print(f"decap cell {cell} {value:.1f} fF")
    sram_ff = {}
    for path in options.sram_cdl:
        name = re.sub(r"\.cdl$", "", path.split("/")[-1])
        sram_ff.update(gate_capacitance(path, [name], per_area, counted=r"FILLCAP"))
        print(f"sram {name} own decap {sram_ff[name] / 1e3:.1f} pF")

    # Windows: the clock tree's arrival spread and each SRAM's access time
    latency = open(options.latency).read()
    match = re.search(r"Clock clk_core.*?\n\s+([0-9.]+)\s+([0-9.]+) latency", latency, re.S)
    if not match:
        sys.exit(f"{options.latency}: no clk_core latency")
    logic_window = float(match.group(2)) - float(match.group(1))
    print(f"logic window {logic_window:.3f} ns (clock arrival spread)")
    inputs, access = liberty_cells(options.liberty)
    sram_window = {}
    for path in options.sram_liberty:
        _, sram_access = liberty_cells(path)
        sram_window.update(sram_access)
    for name, window in sorted(sram_window.items()):
        print(f"sram {name} window {window:.3f} ns (access time)")
    macros = lef_macros(options.sram_lef)
    wires = wire_capacitance(options.spef)

    # Power of every instance at the workload
    power = {}
    with open(options.power) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            power[row["instance"]] = float(row["total_w"])
    if not power:
        sys.exit(f"{options.power}: no instances")

    # Grid resistance of each tile from the static run: the spread of its
    # cells' supply voltage over the tile's current, which is the drop along
    # the Metal1 rails and via stacks that join the tile to the straps
    voltages = {}
    for row in csv.DictReader(open(options.voltage_map)):
        voltages[row["Instance"]] = (float(row["X location"]), float(row["Y location"]), float(row["Voltage"]))
    if not voltages:
        sys.exit(f"{options.voltage_map}: no voltages")
    lowest = min(value[2] for value in voltages.values())
    rail_watts = sum(value for name, value in power.items() if name not in options.skip)
    print(f"rail {options.rail} {rail_watts * 1e3:.2f} mW, static drop {(options.voltage - lowest) * 1e3:.2f} mV")
    tile = options.tile_um
    spans = {}
    for name, (x, y, volts) in voltages.items():
        key = (int(x // tile), int(y // tile))
        low, high, watts, count = spans.get(key, (volts, volts, 0.0, 0))
        spans[key] = (min(low, volts), max(high, volts), watts + power.get(name, 0.0), count + 1)
    tile_ohms = {key: (high - low) / (watts / options.voltage)
                 for key, (low, high, watts, count) in spans.items() if count >= 20 and watts > 1e-5 and high > low}
    if not tile_ohms:
        sys.exit(f"{options.voltage_map}: no tile with enough cells to give the grid's resistance")
    typical_ohms = sorted(tile_ohms.values())[len(tile_ohms) // 2]
    print(f"tile grid resistance median {typical_ohms:.2f} Ohm over {len(tile_ohms)} tiles")

    # Charge above the mean current and capacitance, per tile
    _, die, components = def_components(options.def_file)
    columns = math.ceil((die[2] - die[0]) / tile)
    rows = math.ceil((die[3] - die[1]) / tile)
    excess = [[0.0] * rows for _ in range(columns)]
    windows = [[{} for _ in range(rows)] for _ in range(columns)]
    capacitance = [[0.0] * rows for _ in range(columns)]
    period = options.period_ns

    def spread(box, charge, farads, window=None):
        x0, y0, x1, y1 = box
        area = (x1 - x0) * (y1 - y0)
        for column in range(max(0, int((x0 - die[0]) // tile)), min(columns, int((x1 - die[0]) // tile) + 1)):
            for row in range(max(0, int((y0 - die[1]) // tile)), min(rows, int((y1 - die[1]) // tile) + 1)):
                left = max(x0, die[0] + column * tile)
                right = min(x1, die[0] + (column + 1) * tile)
                bottom = max(y0, die[1] + row * tile)
                top = min(y1, die[1] + (row + 1) * tile)
                share = max(0.0, right - left) * max(0.0, top - bottom) / area
                excess[column][row] += charge * share
                if window is not None and charge > 0.0:
                    windows[column][row][window] = windows[column][row].get(window, 0.0) + charge * share
                capacitance[column][row] += farads * share

    found = set()
    totals = {"decap": 0.0, "sram": 0.0, "quiet": 0.0, "charge": 0.0, "excess": 0.0}
    decap_count = 0
    for name, master, x, y, orientation in components:
        if name in options.skip:
            continue
        watts = power.get(name)
        if master in options.decap:
            if options.without_decap:
                continue
            decap_count += 1
            farads = decap_ff[master] * 1e-15
            totals["decap"] += farads
            spread((x, y, x + 1e-3, y + 1e-3), 0.0, farads)
            continue
        if watts is None:
            continue
        found.add(name)
        charge = watts / options.voltage * period * 1e-9
        if master in macros:
            window = sram_window.get(master)
            if window is None or master not in sram_ff:
                sys.exit(f"SRAM {master} has no access time or no CDL")
            farads = sram_ff[master] * 1e-15
            totals["sram"] += farads
            box = pin_band(macros[master], x, y, orientation)
        else:
            window = logic_window
            farads = (inputs.get(master, 0.0) * 1e-12 + wires.get(name, 0.0)) * (1.0 - options.activity)
            totals["quiet"] += farads
            box = (x, y, x + 1e-3, y + 1e-3)
        above_mean = charge * max(0.0, 1.0 - window / period)
        totals["charge"] += charge
        totals["excess"] += above_mean
        spread(box, above_mean, farads, window)
    placed = {component[0] for component in components}
    missing = [name for name in power if name not in placed and name not in options.skip]
    if missing:
        sys.exit(f"{len(missing)} instances with power are not in the DEF, for example {missing[0]}")
    print(f"decap cells {decap_count}, {totals['decap'] * 1e12:.1f} pF")
    print(f"sram own decap {totals['sram'] * 1e12:.1f} pF")
    print(f"quiet logic inputs and wires {totals['quiet'] * 1e12:.1f} pF (estimate, activity {options.activity})")
    print(f"charge per cycle {totals['charge'] * 1e12:.1f} pC, above the mean current {totals['excess'] * 1e12:.1f} pC")

    # Solve the tiles as an RC grid over the windows: each tile holds its
    # capacitance, each pair of neighbours is joined by the mean of their
    # grid resistances, and each tile draws its charge above the mean
    # current evenly over its window. The supply network outside the level
    # delivers the mean current only, so no tile is tied to a source.
    budget = options.budget_mv
    floor = 1e-15
    nodes = [(column, row) for column in range(columns) for row in range(rows)]
    ohms = {node: tile_ohms.get(node, typical_ohms) for node in nodes}
    farads = {node: capacitance[node[0]][node[1]] + floor for node in nodes}
    draws = {}
    for node in nodes:
        for window, charge in windows[node[0]][node[1]].items():
            draws.setdefault(node, []).append((window * 1e-9, charge / (window * 1e-9)))
    neighbours = {}
    for column, row in nodes:
        links = []
        for near in ((column - 1, row), (column + 1, row), (column, row - 1), (column, row + 1)):
            if near in ohms:
                links.append((near, 1.0 / ((ohms[(column, row)] + ohms[near]) / 2)))
        neighbours[(column, row)] = links
    longest = max((window for entries in draws.values() for window, _ in entries), default=0.0)
    if longest <= 0.0:
        sys.exit("no tile draws charge above the mean current")
    step = logic_window * 1e-9 / 20
    drop = {node: 0.0 for node in nodes}
    worst = dict(drop)
    time = 0.0
    while time < longest:
        time += step
        previous = dict(drop)
        for _ in range(500):
            change = 0.0
            for node in nodes:
                current = sum(amps for window, amps in draws.get(node, []) if time <= window + step / 2)
                conductance = farads[node] / step
                total = farads[node] / step * previous[node] + current
                for near, siemens in neighbours[node]:
                    conductance += siemens
                    total += siemens * drop[near]
                value = total / conductance
                change = max(change, abs(value - drop[node]))
                drop[node] += 1.6 * (value - drop[node])
            if change < 1e-6:
                break
        else:
            sys.exit(f"the grid solution did not settle at {time * 1e9:.2f} ns")
        for node in nodes:
            worst[node] = max(worst[node], drop[node])
    print(f"grid of {columns} x {rows} tiles solved over {longest * 1e9:.3f} ns in steps of {step * 1e12:.0f} ps")

    # Report the tiles that draw charge
    results = []
    for node in nodes:
        if excess[node[0]][node[1]] <= 0.0:
            continue
        results.append((worst[node] * 1e3, node[0], node[1], excess[node[0]][node[1]], capacitance[node[0]][node[1]]))
    results.sort(reverse=True)
    if options.tiles:
        with open(options.tiles, "w") as table:
            table.write("x_um\ty_um\tdroop_mv\texcess_pc\tcapacitance_pf\n")
            for droop, column, row, charge, tile_farads in results:
                table.write(f"{die[0] + column * tile:.0f}\t{die[1] + row * tile:.0f}\t{droop:.1f}\t"
                            f"{charge * 1e12:.3f}\t{tile_farads * 1e12:.2f}\n")
    over = [entry for entry in results if entry[0] > budget]
    print(f"tiles {len(results)} of {tile:.0f} um drawing current, {len(over)} over {budget:.0f} mV (estimate)")
    for droop, column, row, charge, tile_farads in results[:5]:
        print(f"tile at ({die[0] + column * tile:.0f}, {die[1] + row * tile:.0f}) um: droop {droop:.1f} mV, "
              f"{charge * 1e12:.2f} pC above the mean, {tile_farads * 1e12:.1f} pF in the tile")
    print(f"worst droop {results[0][0]:.1f} mV (estimate)")


if __name__ == "__main__":
    main()
