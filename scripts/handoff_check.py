#!/usr/bin/env python3
"""Hand-off views of txb compared with the routed block."""

import argparse
import re
import sys
from pathlib import Path

# The abstract's slack at a port may differ from the block's by this much
# (ns). The timing view is written from the same routed database, parasitics
# and constraints at each corner, so it differs only where it approximates.
# Linear interpolation between its table points errs by at most 0.003 ns on
# a check and 0.008 ns on a delay at the ports' slews and loads (slow view,
# from the curvature of its tables). Each pin is one lumped capacitance, and
# across the clock pin's capacitance range (4.6 fF) the driving sg13g2_buf_4
# (1.27 ns/pF, slow) moves by 0.006 ns. The sum, 0.017 ns, is rounded up.
TOLERANCE = 0.020

# An abstract that gives less slack than the block costs the chip margin but
# hides no violation, so it may fall short by more. Release 2.4's slow view
# gives s_axis_tkeep[0] to [2] 0.025 to 0.032 ns less setup slack than the
# block, nearly the same with every drive strength of the port and the clock
# pin from sg13g2_buf_1 to sg13g2_buf_16, so the shortfall is not one of
# interpolation. Its cause was not found, and the bound is about one and a
# half times that shortfall.
SHORTFALL = 0.050

# Port groups by their budgets (ns), as named in the port constraints. The
# asynchronous inputs are timed by a max delay that ignores clock latency,
# which a timing view cannot carry, since its check arcs hold the block's
# own clock tree. Their abstract slack may exceed the block's by up to the
# latest clock arrival at a register, but not fall short of it by more than
# the tolerance.
GROUPS = [
    ("core inputs", "3.9", r"s_axis_t(data|keep|dest|last|valid)|rd_req_(valid|queue|bytes)|m_axis_tready"
                           r"|cmd_(valid|op|queue|bytes)"),
    ("pass-through inputs", "5.3", r"fh_dl_in"),
    ("register port inputs", "18", r"reg_(req|we|addr|wdata)"),
    ("core outputs", "4.4", r"m_axis_t(data|keep|dest|last|valid)|s_axis_tready|rd_req_ready|cmd_ready"
                            r"|rsp_(valid|op|queue|bytes|blocks|error)|pwr_sw_en"),
    ("pass-through outputs", "5.3", r"fh_dl_out"),
    ("register port outputs", "18", r"reg_(ack|rdata)"),
    ("scan", "3.9/4.4", r"scan_(in|out)"),
    ("asynchronous inputs", "max delay", r"pwr_good|rst_core_n|rst_reg_n"),
    ("held in function", "constant", r"scan_en|test_mode"),
]
LATENCY_FREE = "asynchronous inputs"

NUMBER = r"-?\d+(?:\.\d+)?"
SLACK = rf"({NUMBER}|none)"
PORT_LINE = re.compile(rf"port (\S+) (input|output|inout) (?:setup {SLACK} hold {SLACK}|constant ([01]))")


class Check:
    """Collect the faults of one part and print its verdict."""

    def __init__(self, name):
        self.name = name
        self.faults = []
        print(f"=== {name}")

    def fault(self, text):
        self.faults.append(text)
        print(f"  FAIL {text}")

    def verdict(self):
        print(f"{self.name}: {'FAIL' if self.faults else 'PASS'}"
              + (f" ({len(self.faults)} fault{'' if len(self.faults) == 1 else 's'})" if self.faults else ""))
        return not self.faults


def group_of(port):
    base = re.sub(r"\[\d+\]$", "", port)
    for name, budget, pattern in GROUPS:
        if re.fullmatch(pattern, base):
            return name
    return None


def read_slacks(path, check):
    """Return {port: (direction, setup, hold) or (direction, 'constant', value)} and the extra figures."""
    if not path.is_file():
        check.fault(f"{path} is missing, so its session did not finish")
        return None, {}
    ports = {}
    figures = {}
    lines = [line.strip() for line in path.read_text().splitlines() if line.strip()]
    for number, line in enumerate(lines, 1):
        match = PORT_LINE.fullmatch(line)
        if match:
            name, direction, setup, hold, constant = match.groups()
            ports[name] = (direction, "constant", constant) if constant else (direction, setup, hold)
        elif re.fullmatch(rf"(ports|latest_clock_arrival) {NUMBER}", line):
            key, value = line.split()
            figures[key] = int(value) if key == "ports" and value.isdigit() else float(value)
        elif re.fullmatch(rf"mean_clock_arrival \S+ {NUMBER}", line):
            _, clock, value = line.split()
            figures.setdefault("mean", {})[clock] = float(value)
        elif line != "end":
            check.fault(f"{path}:{number}: cannot parse '{line}'")
    if not lines or lines[-1] != "end":
        check.fault(f"{path} is cut short, its last line is not 'end'")
    if figures.get("ports") != len(ports):
        check.fault(f"{path} lists {len(ports)} ports but counts {figures.get('ports')}")
    return ports, figures


def compare_timing(folder, corners):
    check = Check("timing of the abstract against the routed block")
    print(f"  tolerance {TOLERANCE:.3f} ns above and {SHORTFALL:.3f} ns below the block on every port's setup and hold slack")
    print("  The budgets count from the clock edge at the clock port here, and from the registers' mean clock"
          " arrival in sign-off, which lowers an input's setup and an output's hold slack by that arrival and"
          " raises the others by it.")
    for corner in corners:
        abstract, _ = read_slacks(folder / f"abstract_{corner}.txt", check)
        block, figures = read_slacks(folder / f"block_{corner}.txt", check)
        if abstract is None or block is None:
            continue
        latest = figures.get("latest_clock_arrival")
        if latest is None:
            check.fault(f"{corner}: the block's summary lacks latest_clock_arrival")
            continue
        for name in sorted(set(abstract) ^ set(block)):
            side = "abstract" if name in abstract else "block"
            check.fault(f"{corner}: port {name} is timed in the {side} alone")

        # Compare each port and gather the worst figures of each group
        rows = {}
        for name in sorted(set(abstract) & set(block)):
            group = group_of(name)
            if group is None:
                check.fault(f"{corner}: port {name} belongs to no port group")
                continue
            row = rows.setdefault(group, {"ports": 0, "setup": [None, None], "hold": [None, None], "difference": 0.0})
            row["ports"] += 1
            mine, theirs = abstract[name], block[name]
            if mine[0] != theirs[0]:
                check.fault(f"{corner}: port {name} is an {mine[0]} of the abstract and an {theirs[0]} of the block")
            if mine[1] == "constant" or theirs[1] == "constant":
                if mine[1:] != theirs[1:]:
                    check.fault(f"{corner}: port {name} is held at {' '.join(mine[1:])} in the abstract"
                                f" and {' '.join(theirs[1:])} in the block")
                continue
            for index, kind in ((1, "setup"), (2, "hold")):
                ours, reference = mine[index], theirs[index]
                if (ours == "none") != (reference == "none"):
                    timed = "abstract" if reference == "none" else "block"
                    check.fault(f"{corner}: {kind} of port {name} is timed in the {timed} alone")
                    continue
                if ours == "none":
                    continue
                ours, reference = float(ours), float(reference)
                worst = row[kind]
                worst[0] = ours if worst[0] is None else min(worst[0], ours)
                worst[1] = reference if worst[1] is None else min(worst[1], reference)
                difference = ours - reference
                if group == LATENCY_FREE:
                    low, high = -TOLERANCE, latest + TOLERANCE
                    row["difference"] = max(row["difference"], difference)
                else:
                    low, high = -SHORTFALL, TOLERANCE
                    row["difference"] = max(row["difference"], abs(difference))
                if not low <= difference <= high:
                    check.fault(f"{corner}: {kind} slack of port {name} is {ours:.3f} ns in the abstract and"
                                f" {reference:.3f} ns in the block, {difference:+.3f} ns apart")

        # Print the groups
        means = ", ".join(f"{clock} {value:.3f} ns" for clock, value in sorted(figures.get("mean", {}).items()))
        print(f"  {corner}: clock arrival at the block's registers, latest {latest:.3f} ns, mean {means or 'unknown'}")
        for group, budget, _ in GROUPS:
            row = rows.get(group)
            if row is None:
                continue
            slacks = []
            for kind in ("setup", "hold"):
                ours, reference = row[kind]
                if ours is not None:
                    slacks.append(f"{kind} {ours:7.3f} / {reference:7.3f}")
            if not slacks:
                spread = ""
            elif group == LATENCY_FREE:
                spread = f", abstract ahead by up to {row['difference']:.4f} ns of {latest:.3f} ns allowed"
            else:
                spread = f", largest difference {row['difference']:.4f} ns"
            print(f"  {corner:<5} {group} ({budget}), {row['ports']} ports, abstract / block:"
                  f" {', '.join(slacks) or 'no timed path'}{spread}")
    return check.verdict()


def read_lef(path, check):
    """Return the macro's name, size, origin and foreign name, and its signal pins' shapes and directions."""
    text = path.read_text()
    units = re.search(r"DATABASE MICRONS (\d+)", text)
    macros = re.findall(r"^\s*MACRO (\S+)(.*?)^\s*END \1\s*$", text, re.S | re.M)
    if units is None or len(macros) != 1:
        check.fault(f"{path} holds {len(macros)} macros{'' if units else ' and no units'}, not one")
        return None
    units = int(units.group(1))
    name, body = macros[0]
    size = re.search(rf"^\s*SIZE ({NUMBER}) BY ({NUMBER}) ;", body, re.M)
    if size is None:
        check.fault(f"{path}: macro {name} has no SIZE")
        return None
    origin = re.search(rf"^\s*ORIGIN ({NUMBER}) ({NUMBER}) ;", body, re.M)
    foreign = re.search(rf"^\s*FOREIGN (\S+)(?: ({NUMBER}) ({NUMBER}))? ;", body, re.M)
    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", body, re.S | re.M):
        use = re.search(r"USE (\w+)", pin_body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"DIRECTION (\w+)", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(round(float(value) * units) for value in words[1:5])))
        pins[pin] = {"direction": direction.group(1).lower() if direction else "inout", "shapes": sorted(shapes)}
    return {
        "name": name,
        "units": units,
        "size": tuple(round(float(value) * units) for value in size.groups()),
        "origin": tuple(round(float(value) * units) for value in origin.groups()) if origin else (0, 0),
        "foreign": foreign.groups() if foreign else None,
        "pins": pins,
    }


def compare_layout(lef_path, gds_path, map_path, top, def_path):
    check = Check("GDS top cell against the LEF and the database")
    import klayout.db as db

    # Find the layer that the stream gives the die area
    boundary = None
    for line in map_path.read_text().splitlines():
        words = line.split()
        if len(words) >= 4 and words[0] == "DIEAREA" and words[1] == "ALL":
            boundary = (int(words[2]), int(words[3]))
    if boundary is None:
        check.fault(f"{map_path} maps no DIEAREA layer")
        return check.verdict()

    macro = read_lef(lef_path, check)
    if macro is None:
        return check.verdict()
    if not gds_path.is_file():
        check.fault(f"{gds_path} is missing")
        return check.verdict()
    layout = db.Layout()
    layout.read(str(gds_path))
    tops = [cell.name for cell in layout.top_cells()]
    print(f"  LEF macro {macro['name']} SIZE {macro['size'][0] / macro['units']:.3f} x"
          f" {macro['size'][1] / macro['units']:.3f} um, GDS top cells {' '.join(tops)}")
    if tops != [top]:
        check.fault(f"GDS top cells are {' '.join(tops) or 'none'}, not {top} alone")
    if macro["name"] != top:
        check.fault(f"LEF macro is {macro['name']}, not {top}")
    if macro["foreign"] is not None and (macro["foreign"][0] != macro["name"]
                                         or any(float(value or 0) != 0 for value in macro["foreign"][1:])):
        check.fault(f"LEF FOREIGN {' '.join(value for value in macro['foreign'] if value)} is not {macro['name']} at 0 0")
    if len(tops) != 1:
        return check.verdict()

    # Compare in nanometres, on which both stand exactly
    cell = layout.top_cell()
    scale = layout.dbu * 1000
    nm = lambda box: tuple(round(value * scale) for value in (box.left, box.bottom, box.right, box.top))
    lef_scale = 1000 / macro["units"]
    x0, y0 = (round(-value * lef_scale) for value in macro["origin"])
    width, height = (round(value * lef_scale) for value in macro["size"])
    expected = (x0, y0, x0 + width, y0 + height)
    layer = layout.find_layer(*boundary)
    shapes = [] if layer is None else [nm(shape.bbox()) for shape in cell.shapes(layer).each()]
    extent = nm(cell.bbox())
    print(f"  GDS top cell {cell.name}: extent {(extent[2] - extent[0]) / 1000:.3f} x {(extent[3] - extent[1]) / 1000:.3f} um,"
          f" {len(shapes)} boundary shapes on {boundary[0]}/{boundary[1]}")
    if len(shapes) != 1:
        check.fault(f"GDS top cell {cell.name} has {len(shapes)} boundary shapes on {boundary[0]}/{boundary[1]}, not one")
    elif shapes[0] != expected:
        size = lambda box: f"{(box[2] - box[0]) / 1000:.3f} x {(box[3] - box[1]) / 1000:.3f} um at ({box[0] / 1000:.3f}, {box[1] / 1000:.3f})"
        check.fault(f"GDS top cell {cell.name} boundary is {size(shapes[0])}, LEF SIZE gives {size(expected)}")
    if not (extent[0] >= expected[0] and extent[1] >= expected[1] and extent[2] <= expected[2] and extent[3] <= expected[3]):
        check.fault(f"GDS top cell {cell.name} reaches out of the LEF outline: extent {extent} nm")
    compare_database(layout, cell, def_path, expected, check)
    return check.verdict()


# Fill layers of the kit, with the band inside the outline that the fill
# keeps clear (um)
FILL_DATATYPE = 22
FILL_BANDS = {1: 2.0, 8: 2.0, 10: 2.0, 30: 2.0, 50: 2.0, 67: 2.0, 126: 4.0, 134: 4.0}


def compare_database(layout, cell, def_path, outline, check):
    """Compare the GDS top cell's instances with the final DEF's components, and find its fill."""
    import klayout.db as db

    # Count the components of the database by master
    in_components = False
    expected = {}
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                words = line.split()
                if words[:1] == ["-"] and len(words) > 2:
                    expected[words[2]] = expected.get(words[2], 0) + 1
    if not expected:
        check.fault(f"{def_path} lists no components")
        return

    # Count the GDS instances by cell, leaving out the streamed vias
    found = {}
    partitions = []
    for instance in cell.each_inst():
        name = instance.cell.name
        if re.match(r"(?i)via", name):
            continue
        found[name] = found.get(name, 0) + instance.size()
        if name not in expected or name.startswith("sg13g2_") or name.startswith("RM_"):
            continue
        partitions.append(instance.bbox())
    print(f"  database: {sum(expected.values())} components of {len(expected)} masters;"
          f" GDS top cell: {sum(found.values())} instances of {len(found)} cells")
    for master in sorted(set(expected) | set(found)):
        if expected.get(master, 0) != found.get(master, 0):
            check.fault(f"master {master}: {expected.get(master, 0)} in the database, {found.get(master, 0)} in the GDS")

    # Hold the fill inside the outline's band and out of the partitions
    die = db.Box(*(round(value / (layout.dbu * 1000)) for value in outline))
    counts = []
    for number, band in FILL_BANDS.items():
        index = layout.find_layer(number, FILL_DATATYPE)
        if index is None:
            continue
        fill = db.Region(cell.shapes(index))
        counts.append(f"{number}/{FILL_DATATYPE} {fill.count()}")
        inside = db.Region(die.enlarged(-round(band / layout.dbu), -round(band / layout.dbu)))
        outside = fill - inside
        for box in partitions:
            outside += fill & db.Region(box)
        if not outside.is_empty():
            first = outside.bbox().to_dtype(layout.dbu)
            check.fault(f"fill on {number}/{FILL_DATATYPE} lies in the band or a partition, first at ({first.left:.3f}, {first.bottom:.3f})")
    print(f"  fill shapes in the top cell: {', '.join(counts) if counts else 'none'}")


ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_def_pins(path, check):
    """Return the die and {pin: direction, layer, placed point, shape} of a DEF's signal pins."""
    text = path.read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.S | re.M)
    if units is None or die is None or section is None:
        check.fault(f"{path}: section {'PINS' if section is None else 'UNITS or DIEAREA'} is absent")
        return None, None, {}
    units = int(units.group(1))
    die = tuple(int(value) for value in die.groups())
    entries = [entry for entry in re.split(r";\s*$", section.group(2), flags=re.M) if entry.strip()]
    if len(entries) != int(section.group(1)):
        check.fault(f"{path}: PINS counts {section.group(1)} pins but holds {len(entries)}")
    pins = {}
    for entry in entries:
        name = re.match(r"\s*-\s+(\S+)", entry)
        if name is None:
            check.fault(f"{path}: cannot parse pin '{' '.join(entry.split())[:80]}'")
            continue
        if re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        name = name.group(1).replace("\\", "")
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        shapes = re.findall(r"\+ LAYER (\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        places = re.findall(r"\+ (?:PLACED|FIXED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", entry)
        if len(shapes) != 1 or len(places) != 1 or places[0][2] not in ORIENTATIONS:
            check.fault(f"{path}: pin {name} has {len(shapes)} shapes and {len(places)} placements, not one each")
            continue
        layer, *box = shapes[0]
        x, y, orientation = int(places[0][0]), int(places[0][1]), places[0][2]
        corners = [ORIENTATIONS[orientation](int(box[i]), int(box[j])) for i, j in ((0, 1), (2, 3))]
        shape = (x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                 x + max(c[0] for c in corners), y + max(c[1] for c in corners))
        pins[name] = {"direction": direction.group(1).lower() if direction else "inout",
                      "layer": layer, "x": x, "y": y, "shape": shape}
    return units, die, pins


def compare_pins(def_path, pins_path, lef_path):
    check = Check("pin order against the final DEF")
    units, die, pins = read_def_pins(def_path, check)
    if not pins:
        check.fault(f"{def_path} gives no signal pins")
        return check.verdict()

    # Put each pin on the die edge that its shape touches
    sides = {side: [] for side in ("west", "south", "east", "north")}
    for name, pin in pins.items():
        x0, y0, x1, y1 = pin["shape"]
        touched = [side for side, hit in (("west", x0 == die[0]), ("south", y0 == die[1]),
                                          ("east", x1 == die[2]), ("north", y1 == die[3])) if hit]
        if len(touched) != 1:
            check.fault(f"pin {name} touches {' and '.join(touched) or 'no'} die edge{'s' if touched else ''}, not one")
            continue
        sides[touched[0]].append(name)
    expected = {}
    for side, names in sides.items():
        along = "y" if side in ("west", "east") else "x"
        for index, name in enumerate(sorted(names, key=lambda name: (pins[name][along], name))):
            pin = pins[name]
            expected[name] = (side, index, pin["direction"], pin["layer"],
                              f"{pin['x'] / units:.3f}", f"{pin['y'] / units:.3f}")
    print("  final DEF: " + ", ".join(f"{len(names)} pins on the {side} edge" for side, names in sides.items()))

    # Read the pin order and compare each line
    if not pins_path.is_file():
        check.fault(f"{pins_path} is missing")
        return check.verdict()
    listed = {}
    for number, line in enumerate(pins_path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 7 or not words[1].isdigit():
            check.fault(f"{pins_path}:{number}: cannot parse '{line}'")
            continue
        side, index, name, direction, layer, x, y = words
        if name in listed:
            check.fault(f"{pins_path}:{number}: pin {name} is listed twice")
        listed[name] = (side, int(index), direction, layer, x, y)
    for name in sorted(set(expected) - set(listed)):
        check.fault(f"pin {name} of the final DEF is missing from the pin order")
    for name in sorted(set(listed) - set(expected)):
        check.fault(f"pin {name} of the pin order is not a signal pin of the final DEF")
    for name in sorted(set(listed) & set(expected)):
        if listed[name] != expected[name]:
            check.fault(f"pin {name} is listed as {' '.join(map(str, listed[name]))},"
                        f" the final DEF has {' '.join(map(str, expected[name]))}")
    print(f"  pin order: {len(listed)} pins, {len(set(listed) & set(expected))} found in the final DEF")

    # Compare the abstract's pin shapes with the final DEF's
    macro = read_lef(lef_path, check)
    if macro is not None:
        scale = units / macro["units"]
        for name in sorted(set(macro["pins"]) ^ set(pins)):
            check.fault(f"signal pin {name} is in the {'LEF' if name in macro['pins'] else 'final DEF'} alone")
        moved = 0
        for name in sorted(set(macro["pins"]) & set(pins)):
            pin = pins[name]
            shape = (pin["layer"], tuple(value - offset for value, offset in zip(pin["shape"], die[:2] * 2)))
            lef_shapes = [(layer, tuple(round(value * scale) for value in box)) for layer, box in macro["pins"][name]["shapes"]]
            if lef_shapes != [shape] or macro["pins"][name]["direction"] != pin["direction"]:
                moved += 1
                if moved <= 10:
                    check.fault(f"LEF pin {name} is {macro['pins'][name]['direction']} {lef_shapes},"
                                f" the final DEF's is {pin['direction']} {shape}")
        if moved > 10:
            check.fault(f"{moved} LEF pins differ from the final DEF in all")
        print(f"  LEF: {len(macro['pins'])} signal pins, {len(set(macro['pins']) & set(pins)) - moved} of them"
              " where the final DEF has them")
    return check.verdict()


def check_power(path):
    check = Check("power intent read back")
    if not path.is_file():
        check.fault(f"{path} is missing, so the power intent was not read")
        return check.verdict()
    lines = [line.strip() for line in path.read_text().splitlines() if line.strip()]
    for line in lines:
        if line.startswith("fault "):
            check.fault(line[len("fault "):])
        elif line != "end":
            print(f"  {line}")
    if not lines or lines[-1] != "end":
        check.fault(f"{path} is cut short, its last line is not 'end'")
    if not any(line.startswith("domain ") for line in lines):
        check.fault(f"{path} names no power domain")
    return check.verdict()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", type=Path, help="folder of the sessions' summaries")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--lef", type=Path, required=True)
    parser.add_argument("--gds", type=Path, required=True)
    parser.add_argument("--map", type=Path, required=True, help="layer map of the stream, for the die area")
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="final DEF of the block")
    parser.add_argument("--pins", type=Path, required=True, help="pin order of the hand-off")
    parser.add_argument("--top", default="txb")
    args = parser.parse_args()

    for path in (args.lef, args.map, args.def_file):
        if not path.is_file():
            sys.exit(f"handoff_check: {path} is missing, so the check cannot run")
    results = {
        "timing": compare_timing(args.reports, args.corners),
        "layout": compare_layout(args.lef, args.gds, args.map, args.top, args.def_file),
        "pins": compare_pins(args.def_file, args.pins, args.lef),
        "power": check_power(args.reports / "power.txt"),
    }
    failed = [name for name, passed in results.items() if not passed]
    print(f"handoff_check: {'FAIL in ' + ' '.join(failed) if failed else 'PASS'},"
          f" {len(results) - len(failed)} of {len(results)} parts passed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
