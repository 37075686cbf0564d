#!/usr/bin/env python3
"""Supply pins of a layout against those of its reference."""

import argparse
import re
import sys

SHAPE = re.compile(r"\+\s*LAYER\s+(\S+)(?:\s+MASK\s+\d+)?\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


def turn(box, orientation):
    x0, y0, x1, y1 = box
    if orientation == "N":
        return x0, y0, x1, y1
    if orientation == "S":
        return -x1, -y1, -x0, -y0
    if orientation == "E":
        return y0, -x1, y1, -x0
    if orientation == "W":
        return -y1, x0, -y0, x1
    raise ValueError(f"pin orientation {orientation} is not handled")


def supply_pins(path):
    """Return {net: sorted shapes (layer, x0, y0, x1, y1) in microns} and the die."""
    with open(path) as source:
        text = source.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if units is None or section is None:
        raise ValueError(f"{path} has no units or no PINS section")
    scale = int(units.group(1))
    pins = {}
    for entry in re.split(r"\n\s*-\s+", "\n" + section.group(1)):
        if not entry.strip():
            continue
        name = entry.split()[0]
        if not re.search(r"\+\s*USE\s+(POWER|GROUND)", entry) and "+ SPECIAL" not in entry:
            continue
        net = re.search(r"\+\s*NET\s+(\S+)", entry)
        net = net.group(1) if net else name
        pending = []
        shapes = pins.setdefault(net, [])
        for match in re.finditer(f"{SHAPE.pattern}|{PLACEMENT.pattern}", entry):
            if match.group(1):
                pending.append((match.group(1), tuple(int(value) for value in match.group(2, 3, 4, 5))))
                continue
            x, y, orientation = int(match.group(6)), int(match.group(7)), match.group(8)
            for layer, box in pending:
                x0, y0, x1, y1 = turn(box, orientation)
                shapes.append((layer, (x + x0) / scale, (y + y0) / scale, (x + x1) / scale, (y + y1) / scale))
            pending = []
        if pending:
            raise ValueError(f"{path}: supply pin {name} has a shape without a placement")
    return {net: sorted(shapes) for net, shapes in pins.items()}


def describe(shape):
    layer, x0, y0, x1, y1 = shape
    return f"{layer} ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="DEF whose supply pins must be kept")
    parser.add_argument("layout", help="DEF to check")
    parser.add_argument("--level", required=True)
    args = parser.parse_args()

    print(f"Comparing the supply pins of {args.layout} with {args.reference}")
    try:
        reference = supply_pins(args.reference)
        layout = supply_pins(args.layout)
    except (OSError, ValueError) as error:
        print(f"supply pins of {args.level}: FAIL, {error}")
        return 1

    failures = 0
    if not reference:
        print(f"  the reference has no supply pin")
        failures += 1
    for net in sorted(set(reference) | set(layout)):
        kept = reference.get(net, [])
        built = layout.get(net, [])
        lost = [shape for shape in kept if shape not in built]
        gained = [shape for shape in built if shape not in kept]
        if not lost and not gained:
            print(f"  {net}: {len(built)} shapes as in the reference")
            continue
        failures += 1
        print(f"  {net}: {len(kept)} shapes in the reference, {len(built)} in the layout")
        for shape in lost[:5]:
            print(f"    lost {describe(shape)}")
        for shape in gained[:5]:
            print(f"    new {describe(shape)}")
    if failures:
        print(f"supply pins of {args.level}: FAIL, {failures} nets differ")
        return 1
    print(f"supply pins of {args.level}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
