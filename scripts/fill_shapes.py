#!/usr/bin/env python3
"""Fill shapes of a level's top cell as a list for the router"""

import argparse
import sys

import klayout.db as db

# Metal layers of the fill and their names in the technology LEF
METALS = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5", 126: "TopMetal1", 134: "TopMetal2"}
FILL = 22


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("output")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"fill_shapes: {args.gds} has no cell {args.top}")

    # Write one line per rectangle in database units of 1 nm
    scale = layout.dbu / 0.001
    count = 0
    with open(args.output, "w") as handle:
        for number, name in METALS.items():
            index = layout.find_layer(number, FILL)
            if index is None:
                continue
            for shape in top.shapes(index).each():
                box = shape.bbox()
                handle.write(f"{name} {round(box.left * scale)} {round(box.bottom * scale)} "
                             f"{round(box.right * scale)} {round(box.top * scale)}\n")
                count += 1
    if count == 0:
        sys.exit(f"fill_shapes: {args.gds} holds no metal fill in {args.top}")
    print(f"fill_shapes: {count} rectangles of {args.top} written to {args.output}")


if __name__ == "__main__":
    main()
