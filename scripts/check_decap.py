#!/usr/bin/env python3
"""Decap cells of a final layout"""

import argparse
import re
import sys

DECAP = re.compile(r"sg13g2_decap_\d+$")


def read_def(path):
    """Return the units, and each component as name, master, x, y"""
    units = None
    components = []
    inside = False
    for line in open(path):
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                name, master, x, y = match.groups()
                components.append((name.replace("\\", ""), master, int(x), int(y)))
    if units is None or not components:
        sys.exit(f"{path}: no units or no components")
    return units, components


def read_sizes(lefs):
    """Return the size in um of each macro of LEF files"""
    sizes = {}
    for path in lefs:
        macro = None
        for line in open(path):
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                macro = match.group(1)
            match = re.match(r"\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", line)
            if match and macro:
                sizes[macro] = (float(match.group(1)), float(match.group(2)))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--spare-reach", type=float, required=True, help="um kept clear around spare cells")
    options = parser.parse_args()

    print(f"Checking the decap cells of {options.def_file}")
    units, components = read_def(options.def_file)
    sizes = read_sizes(options.lef)
    faults = []

    # Every decap cell stays in the netlist, as LVS and the hand-off need it
    netlist = {}
    for match in re.finditer(r"^\s*(sg13g2_decap_\d+)\s+(\S+)\s*\(", open(options.netlist).read(), re.M):
        netlist[match.group(2).lstrip("\\")] = match.group(1)
    decaps = [component for component in components if DECAP.match(component[1])]
    missing = [name for name, master, _, _ in decaps if netlist.get(name) != master]
    if missing:
        faults.append(f"{len(missing)} of {len(decaps)} decap cells are missing from the netlist, first {missing[0]}")
    extra = set(netlist) - {name for name, _, _, _ in decaps}
    if extra:
        faults.append(f"{len(extra)} decap cells of the netlist are not in the layout, first {sorted(extra)[0]}")
    print(f"  decap cells: {len(decaps)} in the layout, {len(netlist)} in the netlist")

    # Find the boxes in um of the macros, the partition and the spare cells
    def box(component):
        name, master, x, y = component
        if master not in sizes:
            sys.exit(f"no LEF gives the size of {master}")
        width, height = sizes[master]
        return (x / units, y / units, x / units + width, y / units + height)

    blocks = [box(component) for component in components
              if component[1] in sizes and not component[1].startswith("sg13g2_")]
    reach = options.spare_reach
    spares = []
    for component in components:
        if component[0].startswith("spare_"):
            x0, y0, x1, y1 = box(component)
            spares.append((x0 - reach, y0 - reach, x1 + reach, y1 + reach))
    print(f"  macros and partitions: {len(blocks)}, spare cells: {len(spares)}")

    # No decap cell lies over a macro or the partition, or near a spare cell
    def overlaps(a, b):
        return a[0] < b[2] - 1e-6 and a[2] > b[0] + 1e-6 and a[1] < b[3] - 1e-6 and a[3] > b[1] + 1e-6

    over_block = [component[0] for component in decaps if any(overlaps(box(component), block) for block in blocks)]
    if over_block:
        faults.append(f"{len(over_block)} decap cells lie over a macro or the partition, first {over_block[0]}")
    near_spare = [component[0] for component in decaps if any(overlaps(box(component), spare) for spare in spares)]
    if near_spare:
        faults.append(f"{len(near_spare)} decap cells lie within {reach} um of a spare cell, first {near_spare[0]}")

    for fault in faults:
        print(f"ERROR: {fault}")
    if faults:
        print("check_decap: FAIL")
        sys.exit(1)
    print("check_decap: pass")


if __name__ == "__main__":
    main()
