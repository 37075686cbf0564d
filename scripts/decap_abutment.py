#!/usr/bin/env python3
"""Metal1 space of the decap cells beside every cell of a library"""

import argparse
import sys

import klayout.db as db

METAL1 = (8, 0)
BOUNDARY = (189, 4)
DECAPS = ("sg13g2_decap_4", "sg13g2_decap_8")
M1_SPACE = 0.18
REACH = 1.0


def read_cells(path):
    layout = db.Layout()
    layout.read(path)
    metal1 = layout.find_layer(*METAL1)
    boundary = layout.find_layer(*BOUNDARY)
    if metal1 is None or boundary is None:
        sys.exit(f"decap_abutment: {path} has no Metal1 or no cell boundary layer")
    cells = {}
    for cell in layout.each_cell():
        box = cell.bbox_per_layer(boundary)
        if box.empty():
            sys.exit(f"decap_abutment: {cell.name} has no boundary, so its neighbours cannot be placed")
        cells[cell.name] = (db.Region(cell.begin_shapes_rec(metal1)).merged(), box)
    missing = [name for name in DECAPS if name not in cells]
    if missing:
        sys.exit(f"decap_abutment: {path} has no {', '.join(missing)}")
    return cells, layout.dbu


def place(cell, mirrored, x):
    """Metal1 of a cell in a row, its boundary from x, flipped left to right if mirrored."""
    metal1, box = cell
    if mirrored:
        metal1 = metal1.transformed(db.Trans(db.Trans.M90, db.Vector(box.left + box.right, 0)))
    return metal1.moved(x - box.left, -box.bottom)


def closest(edge_pairs):
    distances = [pair.distance() for pair in edge_pairs.each() if pair.distance() > 0]
    return min(distances) if distances else None


def measure(cells, dbu):
    space = round(M1_SPACE / dbu)
    reach = round(REACH / dbu)
    pairs = 0
    violations = []
    nearest = None
    inside = None

    # Measure each cell alone
    for name, cell in sorted(cells.items()):
        distance = closest(cell[0].space_check(reach))
        if distance is not None and (inside is None or distance < inside[0]):
            inside = (distance, name)

    # Abut each decap cell on both sides of every cell, in both orientations of each
    for name, cell in sorted(cells.items()):
        width = cell[1].width()
        cell_nearest = None
        for decap_name in DECAPS:
            decap = cells[decap_name]
            for side in ("east", "west"):
                x = width if side == "east" else -decap[1].width()
                for cell_mirrored in (False, True):
                    for decap_mirrored in (False, True):
                        pairs += 1
                        own = place(cell, cell_mirrored, 0)
                        other = place(decap, decap_mirrored, x)
                        markers = (own + other).merged().space_check(space).polygons(1)
                        markers -= own.space_check(space).polygons(1) + other.space_check(space).polygons(1)
                        orientation = f"{'FN' if cell_mirrored else 'N'}/{'FN' if decap_mirrored else 'N'}"
                        label = f"{decap_name} {side} of {name} ({orientation})"
                        if not markers.is_empty():
                            violations.append(f"{label}: {markers.count()} M1.b markers, "
                                              f"first at {markers.bbox().to_dtype(dbu)} um")
                        distance = closest(own.separation_check(other, reach))
                        if distance is not None and (cell_nearest is None or distance < cell_nearest[0]):
                            cell_nearest = (distance, label)
        if cell_nearest and (nearest is None or cell_nearest[0] < nearest[0]):
            nearest = cell_nearest
        across = f"{cell_nearest[0] * dbu:.3f} um" if cell_nearest else f"none within {REACH} um"
        print(f"  {name}: closest Metal1 across the abutment {across}")
    return pairs, violations, nearest, inside


def plant(path):
    """A library whose decap cells reach within 0.06 um of their west edge,
    beside a cell whose Metal1 reaches within 0.06 um of its east edge."""
    layout = db.Layout()
    layout.dbu = 0.001
    metal1 = layout.layer(*METAL1)
    boundary = layout.layer(*BOUNDARY)
    for name, width, finger in (("sg13g2_decap_4", 1920, db.Box(60, 600, 400, 1400)),
                                ("sg13g2_decap_8", 3360, db.Box(60, 600, 400, 1400)),
                                ("planted_cell", 960, db.Box(500, 600, 900, 1400))):
        cell = layout.create_cell(name)
        cell.shapes(boundary).insert(db.Box(0, 0, width, 3780))
        cell.shapes(metal1).insert(db.Box(0, -220, width, 220))
        cell.shapes(metal1).insert(db.Box(0, 3560, width, 4000))
        cell.shapes(metal1).insert(finger)
    layout.write(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", help="standard-cell library")
    parser.add_argument("--plant", metavar="GDS",
                        help="write a library with a pair 0.12 um apart to GDS and check it instead")
    args = parser.parse_args()
    if bool(args.gds) == bool(args.plant):
        parser.error("give exactly one of --gds and --plant")

    path = args.gds
    if args.plant:
        plant(args.plant)
        path = args.plant
        print(f"Wrote {path} with a pair whose Metal1 lies 0.120 um apart")
    print(f"Reading {path}")
    cells, dbu = read_cells(path)
    print(f"Abutting {', '.join(DECAPS)} to {len(cells)} cells")
    pairs, violations, nearest, inside = measure(cells, dbu)

    print(f"pairs measured: {pairs} ({len(cells)} cells x {len(DECAPS)} decap cells x 2 sides x 4 orientations)")
    if inside:
        print(f"closest Metal1 space or notch inside one cell: {inside[0] * dbu:.3f} um ({inside[1]})")
    if nearest:
        print(f"closest Metal1 across an abutment: {nearest[0] * dbu:.3f} um ({nearest[1]})")
    for violation in violations[:10]:
        print(f"FAIL  {violation}")
    print(f"M1.b markers that only the pairs have (space or notch under {M1_SPACE} um): "
          f"{len(violations)} pairs")
    if violations or nearest is None:
        print("decap_abutment: FAIL")
        sys.exit(1)
    print("decap_abutment: PASS")


if __name__ == "__main__":
    main()
