#!/usr/bin/env python3
"""Write the order of a routed block's signal pins along its edges from its DEF."""

import argparse
import re
import sys

SIDES = ("west", "south", "east", "north")


def read_def(path):
    with open(path) as source:
        text = source.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if section is None:
        sys.exit(f"pin_order: no PINS section in {path}")
    pins = []
    for entry in section.group(1).split(";\n"):
        name = re.search(r"-\s+(\S+)", entry)
        if name is None or "+ SPECIAL" in entry or re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        layer = re.search(r"\+ LAYER (\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        placed = re.search(r"\+ (?:PLACED|FIXED) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", entry)
        if layer is None or placed is None:
            sys.exit(f"pin_order: pin {name.group(1)} has no placed shape")
        if placed.group(3) != "N":
            sys.exit(f"pin_order: pin {name.group(1)} is turned {placed.group(3)}")
        x, y = (int(value) for value in placed.group(1, 2))
        pins.append({
            "name": name.group(1).replace("\\", ""),
            "direction": direction.group(1).lower() if direction else "inout",
            "layer": layer.group(1),
            "shape": tuple(int(value) for value in layer.group(2, 3, 4, 5)),
            "x": x,
            "y": y,
        })
    return units, die, pins


def side_of(pin, die):
    x0, y0, x1, y1 = die
    gaps = {"west": pin["x"] - x0, "east": x1 - pin["x"], "south": pin["y"] - y0, "north": y1 - pin["y"]}
    return min(gaps, key=gaps.get)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("output")
    args = parser.parse_args()

    units, die, pins = read_def(args.def_file)
    for pin in pins:
        pin["side"] = side_of(pin, die)

    # Order west and east pins from south to north, and south and north pins
    # from west to east
    lines = ["# side index name direction layer x_um y_um"]
    for side in SIDES:
        along = "y" if side in ("west", "east") else "x"
        placed = sorted((pin for pin in pins if pin["side"] == side), key=lambda pin: (pin[along], pin["name"]))
        for index, pin in enumerate(placed):
            lines.append(f"{side} {index} {pin['name']} {pin['direction']} {pin['layer']} "
                         f"{pin['x'] / units:.3f} {pin['y'] / units:.3f}")
        print(f"pin_order: {len(placed)} pins on the {side} edge")

    with open(args.output, "w") as target:
        target.write("\n".join(lines) + "\n")
    print(f"pin_order: wrote {args.output}")


if __name__ == "__main__":
    main()
