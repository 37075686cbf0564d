#!/usr/bin/env python3
"""Utilization and pin sides of the final layouts."""

import argparse
import re
import sys
from pathlib import Path

from check_floorplan import TOP_PIN_SIDES

# Outline target (requirements, Targets) and the placed limit of the floorplan check
TARGET_UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.015
PLACED_UTILIZATION_LIMIT = 0.65
SRAM_PREFIX = "RM_IHPSG13_"
PARTITION = "upper_bank"
BANK_MASTER = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
EDGE_REACH = 0.01

POINT = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"


class LayoutFault(Exception):
    pass


def read_lef(paths):
    """Return each macro's and site's class and size in um."""
    macros = {}
    for path in paths:
        if not path.is_file():
            raise LayoutFault(f"{path} is missing")
        name = None
        for line in path.read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] in ("MACRO", "SITE") and not line.startswith(" "):
                name = words[1]
                macros[name] = {"class": None, "size": None}
            elif name and words[:1] == ["CLASS"] and macros[name]["class"] is None:
                macros[name]["class"] = " ".join(word for word in words[1:] if word != ";")
            elif name and words[:1] == ["SIZE"]:
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words == ["END", name]:
                name = None
    for name, macro in macros.items():
        if macro["size"] is None:
            raise LayoutFault(f"LEF macro {name} has no SIZE")
    return macros


def section(text, keyword, path):
    """Return the statements of a DEF section, checked against its count."""
    match = re.search(rf"^\s*{keyword}\s+(\d+)\s*;(.*?)^\s*END\s+{keyword}\b", text, re.S | re.M)
    if not match:
        raise LayoutFault(f"{path}: section {keyword} is absent")
    statements = [item.strip() for item in match.group(2).split(";") if item.strip()]
    if len(statements) != int(match.group(1)):
        raise LayoutFault(f"{path}: {keyword} says {match.group(1)} and holds {len(statements)}")
    return statements


def orient_box(box, orient):
    """Turn a pin shape about its origin by a DEF orientation."""
    x0, y0, x1, y1 = box
    turned = {"N": (x0, y0, x1, y1), "S": (-x1, -y1, -x0, -y0), "FN": (-x1, y0, -x0, y1),
              "FS": (x0, -y1, x1, -y0), "E": (y0, -x1, y1, -x0), "W": (-y1, x0, -y0, x1),
              "FE": (y0, x0, y1, x1), "FW": (-y1, -x1, -y0, -x0)}
    if orient not in turned:
        raise LayoutFault(f"orientation {orient} is not understood")
    return turned[orient]


def read_def(path, macros):
    """Return the die, rows, components and pins of a DEF, in um."""
    if not path.is_file():
        raise LayoutFault(f"{path} is missing")
    text = path.read_text()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(rf"^\s*DIEAREA\s+{POINT}\s+{POINT}\s*;", text, re.M)
    if not units or not die:
        raise LayoutFault(f"{path}: {'UNITS' if not units else 'DIEAREA'} is absent or not a rectangle")
    scale = float(units.group(1))
    layout = {"path": path, "die": tuple(float(value) / scale for value in die.groups())}

    rows = []
    for match in re.finditer(r"^\s*ROW\s+(.*?);", text, re.M):
        words = match.group(1).split()
        try:
            site = macros[words[1]]["size"]
            x, y = float(words[2]) / scale, float(words[3]) / scale
            count_x, count_y = int(words[6]), int(words[8])
            step_x = float(words[10]) / scale
        except (IndexError, KeyError, ValueError):
            raise LayoutFault(f"{path}: cannot parse ROW {match.group(1)}")
        if count_y != 1:
            raise LayoutFault(f"{path}: ROW {words[0]} is not a single row")
        rows.append((x, y, x + count_x * step_x, y + site[1]))
    if not rows:
        raise LayoutFault(f"{path}: no ROW")
    layout["rows"] = rows

    components = {}
    for statement in section(text, "COMPONENTS", path):
        match = re.match(rf"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not match:
            raise LayoutFault(f"{path}: cannot parse component '{statement[:80]}'")
        name, master, rest = match.groups()
        place = re.search(rf"\+\s+(?:PLACED|FIXED|COVER)\s+{POINT}\s+(\S+)", rest)
        components[name] = {"master": master,
                            "origin": (float(place.group(1)) / scale, float(place.group(2)) / scale) if place else None,
                            "orient": place.group(3) if place else None}
    layout["components"] = components

    pins = {}
    for statement in section(text, "PINS", path):
        match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", statement, re.S)
        if not match:
            raise LayoutFault(f"{path}: cannot parse pin '{statement[:80]}'")
        name, _, rest = match.groups()
        use = re.search(r"\+\s+USE\s+(\S+)", rest)
        shapes = []
        for port in re.split(r"\+\s+PORT\b", rest)[1:] or [rest]:
            place = re.search(rf"\+\s+(?:PLACED|FIXED|COVER)\s+{POINT}\s+(\S+)", port)
            if not place:
                raise LayoutFault(f"{path}: pin {name} is not placed")
            dx, dy = float(place.group(1)) / scale, float(place.group(2)) / scale
            for layer, *corners in re.findall(rf"\+\s+LAYER\s+(\S+)\s+{POINT}\s+{POINT}", port):
                x0, y0, x1, y1 = orient_box([float(value) / scale for value in corners], place.group(3))
                shapes.append((layer, (min(x0, x1) + dx, min(y0, y1) + dy, max(x0, x1) + dx, max(y0, y1) + dy)))
        if not shapes:
            raise LayoutFault(f"{path}: pin {name} has no shape")
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    layout["pins"] = pins
    return layout


def component_box(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["origin"]
    return (x, y, x + width, y + height)


def edges_of(box, outline):
    edges = []
    if box[0] <= outline[0] + EDGE_REACH:
        edges.append("west")
    if box[2] >= outline[2] - EDGE_REACH:
        edges.append("east")
    if box[1] <= outline[1] + EDGE_REACH:
        edges.append("south")
    if box[3] >= outline[3] - EDGE_REACH:
        edges.append("north")
    return edges


def utilization(top, partition, macros, faults):
    print("Utilization: standard cells of both levels and the SRAMs over the txb core")
    rows = top["rows"]
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[3] for row in rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    areas = {"cells": 0.0, "srams": 0.0}
    counts = {"cells": 0, "srams": 0, "fill": 0}
    partitions = 0
    for layout in (top, partition):
        for name, component in layout["components"].items():
            master = component["master"]
            if master not in macros:
                raise LayoutFault(f"{layout['path']}: no LEF for {master} ({name})")
            if component["origin"] is None:
                faults.append(f"{layout['path']}: {name} is not placed")
            width, height = macros[master]["size"]
            kind = macros[master]["class"] or ""
            if master == PARTITION:
                partitions += 1
            elif kind.startswith("CORE SPACER"):
                counts["fill"] += 1
            elif master.startswith(SRAM_PREFIX):
                areas["srams"] += width * height
                counts["srams"] += 1
            elif kind.startswith("CORE"):
                areas["cells"] += width * height
                counts["cells"] += 1
            else:
                faults.append(f"{layout['path']}: {name} is a {master} of class {kind}, neither cell nor SRAM")
    if partitions != 1:
        faults.append(f"{top['path']} holds {partitions} {PARTITION} instances, 1 expected")
    used = (areas["cells"] + areas["srams"]) / core_area
    print(f"  cells {counts['cells']} ({areas['cells'] / 1e6:.3f} mm2), SRAMs {counts['srams']} "
          f"({areas['srams'] / 1e6:.3f} mm2), fill and decap left out {counts['fill']}")
    print(f"  core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um ({core_area / 1e6:.3f} mm2)")
    print(f"  utilization {100 * used:.1f} %, outline target {100 * TARGET_UTILIZATION:.0f} %, "
          f"placed limit {100 * PLACED_UTILIZATION_LIMIT:.0f} %")
    if used < TARGET_UTILIZATION - UTILIZATION_TOLERANCE:
        faults.append(f"utilization {100 * used:.1f} % is below the outline target of "
                      f"{100 * TARGET_UTILIZATION:.0f} % by more than {100 * UTILIZATION_TOLERANCE:.1f} %")
    if used > PLACED_UTILIZATION_LIMIT:
        faults.append(f"utilization {100 * used:.1f} % is above the placed limit of "
                      f"{100 * PLACED_UTILIZATION_LIMIT:.0f} %")


def band_of(top, macros):
    """Return the band between the lower bank and the partition."""
    partition = [c for c in top["components"].values() if c["master"] == PARTITION and c["origin"]]
    bank = [c for c in top["components"].values() if c["master"] == BANK_MASTER and c["origin"]]
    if len(partition) != 1 or not bank:
        return None
    return (max(component_box(c, macros)[3] for c in bank), component_box(partition[0], macros)[1])


def top_pin_sides(top, macros, faults):
    print(f"Pin sides of txb ({top['path']})")
    die = top["die"]
    band = band_of(top, macros)
    grouped = set()
    for pattern, edge, extent in TOP_PIN_SIDES:
        names = [name for name, pin in top["pins"].items()
                 if pin["use"] == "SIGNAL" and re.fullmatch(pattern, name)]
        grouped.update(names)
        where = edge + (" edge in the band" if extent == "band" else " edge, middle third" if extent else " edge")
        if not names:
            faults.append(f"no port matches {pattern}")
            continue
        wrong = []
        for name in names:
            for layer, box in top["pins"][name]["shapes"]:
                inside = True
                if extent == "band":
                    inside = band is not None and box[1] >= band[0] - 1e-3 and box[3] <= band[1] + 1e-3
                elif extent:
                    axis = (1, 3) if edge in ("west", "east") else (0, 2)
                    low = die[axis[0]] + extent[0] * (die[axis[1]] - die[axis[0]])
                    high = die[axis[0]] + extent[1] * (die[axis[1]] - die[axis[0]])
                    inside = box[axis[0]] >= low and box[axis[1]] <= high
                if edge not in edges_of(box, die) or not inside or layer not in SIGNAL_LAYERS:
                    wrong.append(f"{name} ({layer}, {'/'.join(edges_of(box, die)) or 'inside'})")
        print(f"  {len(names):4d} ports {pattern} on the {where}: {len(wrong)} misplaced")
        if wrong:
            faults.append(f"ports {pattern} off the {where} ({len(wrong)}): {', '.join(wrong[:4])}")
    stray = sorted(name for name, pin in top["pins"].items() if pin["use"] == "SIGNAL" and name not in grouped)
    if stray:
        faults.append(f"ports in no group: {', '.join(stray[:4])}")


def partition_pin_sides(partition, faults):
    print(f"Pin sides of upper_bank ({partition['path']})")
    die = partition["die"]
    names = [name for name, pin in partition["pins"].items() if pin["use"] == "SIGNAL"]
    wrong = [name for name in names for layer, box in partition["pins"][name]["shapes"]
             if "west" not in edges_of(box, die) or layer not in SIGNAL_LAYERS]
    print(f"  {len(names):4d} signal ports on the west edge: {len(wrong)} misplaced")
    if not names:
        faults.append("the partition has no signal port")
    if wrong:
        faults.append(f"partition ports off the west edge ({len(wrong)}): {', '.join(wrong[:4])}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", type=Path, action="append", required=True)
    parser.add_argument("--top", type=Path, required=True, help="final DEF of txb")
    parser.add_argument("--partition", type=Path, required=True, help="final DEF of upper_bank")
    args = parser.parse_args()

    faults = []
    try:
        macros = read_lef(args.lef)
        print(f"Reading {args.top} and {args.partition}")
        top = read_def(args.top, macros)
        partition = read_def(args.partition, macros)
        utilization(top, partition, macros, faults)
        top_pin_sides(top, macros, faults)
        partition_pin_sides(partition, faults)
    except LayoutFault as error:
        faults.append(str(error))

    for fault in faults:
        print(f"FAIL  {fault}")
    if faults:
        print(f"utilization: FAIL, {len(faults)} fault{'' if len(faults) == 1 else 's'}")
        sys.exit(1)
    print("utilization: PASS, utilization within its bounds and every port on its edge")


if __name__ == "__main__":
    main()
