#!/usr/bin/env python3
"""Metal and active fill of one level"""

import argparse
import math
import multiprocessing
import re
import sys
import time

import klayout.db as db

# Drawn, pin and fill datatypes of the kit's layer map
DRAWN, PIN, FILL = 0, 2, 22

# Fill layers with the kit's rules (layout rules, sections 5.6, 5.18, 5.23
# and 5.26) and the plan of this script. Large squares of side `size` keep
# `clear` to drawn shapes of the same layer, above the rules' 0.42 um to
# limit the fill's coupling to signal wires. Rectangles of `small` (width,
# height) then take what is left at `near`. Fill shapes stand `space`
# apart. Metal1 takes rectangles 1.6 um high between the rails of rows that
# hold only filler cells, 3.34 um apart. `band` is the fill-free band
# inside the outline, wider than every fill space of the kit on that
# layer, so that the fill of the level around never comes too near. Each
# planning tile is filled up to `target`, raised in steps up to `ceiling`
# until the whole level reaches `goal`.
LAYERS = {
    "Activ": dict(number=1, size=3.0, small=(1.2, 1.2), space=0.6, clear=0.6, near=0.6, lef=None, band=2.0,
                  target=0.40, goal=0.36, ceiling=0.60),
    "Metal1": dict(number=8, size=4.0, small=(4.0, 1.6), space=1.0, clear=0.6, near=0.6, lef="Metal1", band=2.0,
                   target=0.40, goal=0.38, ceiling=0.55),
    "Metal2": dict(number=10, size=4.0, small=(1.2, 1.2), space=1.0, clear=1.0, near=0.6, lef="Metal2", band=2.0,
                   target=0.40, goal=0.38, ceiling=0.55),
    "Metal3": dict(number=30, size=4.0, small=(1.2, 1.2), space=1.0, clear=1.0, near=0.6, lef="Metal3", band=2.0,
                   target=0.40, goal=0.38, ceiling=0.55),
    "Metal4": dict(number=50, size=4.0, small=(1.2, 1.2), space=1.0, clear=1.0, near=0.6, lef="Metal4", band=2.0,
                   target=0.40, goal=0.38, ceiling=0.55),
    "Metal5": dict(number=67, size=4.0, small=(1.2, 1.2), space=1.0, clear=1.0, near=0.6, lef="Metal5", band=2.0,
                   target=0.40, goal=0.38, ceiling=0.55),
    "TopMetal1": dict(number=126, size=8.0, small=(5.0, 5.0), space=3.2, clear=3.2, near=3.2, lef="TopMetal1", band=4.0,
                      target=0.35, goal=0.30, ceiling=0.60),
    "TopMetal2": dict(number=134, size=8.0, small=(5.0, 5.0), space=3.2, clear=3.2, near=3.2, lef="TopMetal2", band=4.0,
                      target=0.35, goal=0.30, ceiling=0.60),
}

# Front-end shapes that Activ fill keeps away from: layer, datatype and
# distance in um (rules AFil.c, AFil.d, AFil.e and AFil.i, each rounded up)
ACTIV_CLEAR = [
    (6, 0, 1.2),     # Cont
    (5, 0, 1.2),     # GatPoly
    (31, 0, 1.1),    # NWell
    (32, 0, 1.1),    # nBuLay
    (26, 0, 1.1),    # TRANS
    (46, 21, 1.6),   # PWell:block
]

# Kit's density rules that the report follows: global range, and window
# range over 800 um windows stepped by 400 um (rules AFil.g to AFil.g3,
# M1.j, M1.k, Mn.j, Mn.k, MnFil.h, MnFil.k, TM1.c, TM1.d, TM2.c, TM2.d)
RULES = {
    "Activ": ((0.35, 0.55), (0.25, 0.65)),
    "GatPoly": ((0.15, 1.0), None),
    "Metal1": ((0.35, 0.60), (0.25, 0.75)),
    "Metal2": ((0.35, 0.60), (0.25, 0.75)),
    "Metal3": ((0.35, 0.60), (0.25, 0.75)),
    "Metal4": ((0.35, 0.60), (0.25, 0.75)),
    "Metal5": ((0.35, 0.60), (0.25, 0.75)),
    "TopMetal1": ((0.25, 0.70), None),
    "TopMetal2": ((0.25, 0.70), None),
}
GDS_NUMBER = {"Activ": 1, "GatPoly": 5, **{name: spec["number"] for name, spec in LAYERS.items()}}
WINDOW, WINDOW_STEP = 800.0, 400.0
TILE = 100.0


def read_die(def_file):
    """Return the DEF's die area in um."""
    with open(def_file) as handle:
        units = 1000.0
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = float(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                return db.DBox(*(int(value) / units for value in match.groups()))
    sys.exit(f"fill: {def_file} has no DIEAREA")


def read_obstructions(lef_files):
    """Return {macro: set of obstructed LEF layers}."""
    obstructed = {}
    for path in lef_files:
        macro = None
        in_obs = False
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    obstructed.setdefault(macro, set())
                elif words[0] == "OBS":
                    in_obs = True
                elif words[0] == "END" and in_obs:
                    in_obs = False
                elif in_obs and words[0] == "LAYER" and macro:
                    obstructed[macro].add(words[1])
    return obstructed


def window_origins(low, high):
    """Lower edges of the 800 um windows along one axis, as the kit's deck steps them."""
    span = high - low
    count = max(1 + int(math.floor((span - WINDOW) / WINDOW_STEP)), 1)
    origins = [low + index * WINDOW_STEP for index in range(count)]
    if span > WINDOW + (count - 1) * WINDOW_STEP:
        origins.append(high - WINDOW)
    return origins


def breakpoints(low, high):
    """Edges of the planning tiles along one axis: every 100 um and every window edge."""
    edges = {low, high}
    position = low
    while position < high:
        edges.add(position)
        position += TILE
    for origin in window_origins(low, high):
        edges.update((origin, min(origin + WINDOW, high)))
    edges = sorted(round(edge, 3) for edge in edges if low <= edge <= high)
    return [edge for index, edge in enumerate(edges) if index == 0 or edge - edges[index - 1] > 0.5]


def raster(region, size, space):
    """Rectangles of size (width, height) that fit in region, space apart, as integer tuples."""
    scratch = db.Layout()
    scratch.dbu = LEVEL["dbu"]
    holder = scratch.create_cell("holder")
    square = scratch.create_cell("square")
    width, height = (size, size) if isinstance(size, float) else size
    box = db.Box(0, 0, int(round(width / scratch.dbu)), int(round(height / scratch.dbu)))
    square.shapes(scratch.layer(1, 0)).insert(box)
    step_x = int(round((width + space) / scratch.dbu))
    step_y = int(round((height + space) / scratch.dbu))
    holder.fill_region(region, square.cell_index(), box, db.Vector(step_x, 0), db.Vector(0, step_y), None)
    squares = []
    for instance in holder.each_inst():
        for transform in instance.cell_inst.each_trans():
            placed = box.transformed(transform)
            squares.append((placed.left, placed.bottom, placed.right, placed.top))
    return squares


# The level, read once before the workers fork
LEVEL = {}


def local(layer_number, datatype, box):
    """Shapes of one layer near a box, flattened and merged."""
    index = LEVEL["layout"].find_layer(layer_number, datatype)
    if index is None:
        return db.Region()
    region = db.Region(LEVEL["top"].begin_shapes_rec_touching(index, box))
    region.merge()
    return region


def plan_tile(job):
    """Drawn area of one layer in one tile, and the fill squares that fit there."""
    layer, (left, bottom, right, top) = job
    dbu = LEVEL["dbu"]
    um = lambda value: int(round(value / dbu))
    tile = db.DBox(left, bottom, right, top)
    tile_box = tile.to_itype(dbu)
    if layer == "GatPoly":
        return local(5, DRAWN, tile).area(tile_box), [], []
    spec = LAYERS[layer]
    halo = tile.enlarged(8.0, 8.0)
    # Count the fill that a partition below already carries as drawn
    drawn = local(spec["number"], DRAWN, halo) + local(spec["number"], FILL, halo)
    drawn.merge()
    drawn_area = drawn.area(tile_box)

    # Keep half a fill space inside each tile edge, so that the squares of
    # two tiles stay a whole one apart
    room = db.Region(tile_box.enlarged(-um(spec["space"] / 2), -um(spec["space"] / 2)))
    room &= db.Region(LEVEL["die"]).sized(-um(spec["band"]))
    room -= LEVEL["partitions"].sized(um(spec["band"]))
    room -= LEVEL["blocked"][layer]
    room -= LEVEL["ports"][layer]
    if layer == "Activ":
        # Keep active fill off every cell and macro, and clear of the
        # front-end shapes that its rules name
        for instance in LEVEL["top"].each_overlapping_inst(halo):
            name = instance.cell.name
            if not (name.startswith("VIA") or name.startswith("via")):
                room -= db.Region(instance.bbox())
        for shape_layer, datatype, distance in ACTIV_CLEAR:
            room -= local(shape_layer, datatype, halo).sized(um(distance))
    near = room - drawn.sized(um(spec["near"]))
    room -= drawn.sized(um(spec["clear"]))
    if near.is_empty():
        return drawn_area, [], []

    # Take large squares at the full clearance, then small rectangles
    # nearer the wires in what is left
    large = raster(room, spec["size"], spec["space"]) if not room.is_empty() else []
    used = db.Region()
    for square in large:
        used.insert(db.Box(*square))
    used = used.sized(um(spec["space"]))
    small = raster(near - used, spec["small"], spec["space"])

    # Each polygon of the room gets a raster of its own, so two shapes of
    # neighbouring polygons can come too near at a corner. Drop the later.
    kept = spaced(large + small, um(spec["space"]))
    return drawn_area, [square for square in large if square in kept], [square for square in small if square in kept]


def spaced(squares, space):
    """The squares, in order, that keep space to every square kept before them."""
    bucket = max(space * 8, 1)
    grid = {}
    kept = set()
    for square in squares:
        left, bottom, right, top = square
        near = False
        for column in range((left - space) // bucket, (right + space) // bucket + 1):
            for row in range((bottom - space) // bucket, (top + space) // bucket + 1):
                for other in grid.get((column, row), ()):
                    gap_x = max(other[0] - right, left - other[2], 0)
                    gap_y = max(other[1] - top, bottom - other[3], 0)
                    if gap_x * gap_x + gap_y * gap_y < space * space:
                        near = True
                        break
                if near:
                    break
            if near:
                break
        if near:
            continue
        kept.add(square)
        for column in range(left // bucket, right // bucket + 1):
            for row in range(bottom // bucket, top // bucket + 1):
                grid.setdefault((column, row), []).append(square)
    return kept


def choose(squares, needed):
    """Take an evenly spread share of the squares that adds up to the needed area."""
    area = lambda square: (square[2] - square[0]) * (square[3] - square[1])
    available = sum(area(square) for square in squares)
    if available <= needed:
        return list(squares)
    share = needed / available
    taken = []
    credit = 0.0
    for square in sorted(squares, key=lambda item: (item[1], item[0])):
        credit += share
        if credit >= 1.0 - 1e-9:
            taken.append(square)
            credit -= 1.0
    return taken


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="the level's GDS")
    parser.add_argument("--top", required=True, help="its top cell")
    parser.add_argument("--def", dest="def_file", required=True, help="its final DEF, for the die")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the macros, for their obstructions")
    parser.add_argument("--pin-clear", type=float, default=2.0, help="distance kept to pin shapes (um)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report", required=True)
    parser.add_argument("output")
    args = parser.parse_args()
    started = time.time()

    print(f"fill: reading {args.gds}", flush=True)
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"fill: {args.gds} has no cell {args.top}")
    dbu = layout.dbu
    die = read_die(args.def_file)
    die_box = die.to_itype(dbu)
    um = lambda value: int(round(value / dbu))
    obstructed = read_obstructions(args.lef)

    # Find the kit macros and partitions, and the layers that each blocks.
    # A partition is a macro that obstructs TopMetal1 too.
    blocked = {name: db.Region() for name in LAYERS}
    partitions = db.Region()
    open_layers = []
    for instance in top.each_inst():
        name = instance.cell.name
        if name not in obstructed:
            continue
        box = instance.bbox()
        if "TopMetal1" in obstructed[name]:
            partitions.insert(box)
            open_layers = [layer for layer, spec in LAYERS.items() if spec["lef"] and spec["lef"] not in obstructed[name]]
        for layer, spec in LAYERS.items():
            if spec["lef"] in obstructed[name]:
                blocked[layer].insert(box)
    for layer in blocked:
        blocked[layer] = blocked[layer].sized(um(1.0))

    # Keep clear of the level's own pin shapes, where the wires of the
    # level around it will land. The cells' pins inside are only metal.
    ports = {}
    for layer, spec in LAYERS.items():
        index = layout.find_layer(spec["number"], PIN)
        ports[layer] = db.Region(top.shapes(index)).sized(um(args.pin_clear)) if index is not None else db.Region()

    # The band keeps this level's fill clear of the fill around it, which
    # must keep out of the outline. The top keeps the same band around its
    # partitions, which carry their own fill.
    LEVEL.update(layout=layout, top=top, dbu=dbu, blocked=blocked, ports=ports,
                 die=die_box, partitions=partitions)

    # Plan every layer in tiles, in parallel
    xs = breakpoints(die.left, die.right)
    ys = breakpoints(die.bottom, die.top)
    tiles = [(xs[i], ys[j], xs[i + 1], ys[j + 1]) for i in range(len(xs) - 1) for j in range(len(ys) - 1)]
    names = list(LAYERS) + ["GatPoly"]
    jobs = [(layer, tile) for layer in names for tile in tiles]
    print(f"fill: planning {len(names)} layers in {len(tiles)} tiles on {args.threads} processes", flush=True)
    with multiprocessing.get_context("fork").Pool(args.threads) as pool:
        results = pool.map(plan_tile, jobs, chunksize=8)
    planned = {}
    for (layer, tile), result in zip(jobs, results):
        planned.setdefault(layer, []).append((tile, *result))
    print(f"fill: planned ({time.time() - started:.0f} s)", flush=True)

    # Raise each layer's tile target until the whole level reaches it. A
    # tile below the target takes fill up to it, large squares first.
    die_area = die_box.area()
    area = lambda square: (square[2] - square[0]) * (square[3] - square[1])
    fills = {}
    targets = {}
    for layer, spec in LAYERS.items():
        goal = spec["goal"] * die_area
        target = spec["target"]
        while True:
            chosen = []
            for tile, drawn_area, large, small in planned[layer]:
                tile_area = db.DBox(*tile).to_itype(dbu).area()
                needed = target * tile_area - drawn_area
                if needed <= 0:
                    continue
                taken = choose(large, needed)
                needed -= sum(area(square) for square in taken)
                if needed > 0:
                    taken += choose(small, needed)
                chosen += taken
            total = sum(drawn for _, drawn, _, _ in planned[layer]) + sum(area(square) for square in chosen)
            if total >= goal or target >= spec["ceiling"]:
                break
            target = min(target + 0.05, spec["ceiling"])
        fills[layer] = chosen
        targets[layer] = target

    # Report density per layer and window, worst window first
    bands = ", ".join(f"{name} {spec['band']}" for name, spec in LAYERS.items())
    report = [f"Fill of {args.top} ({args.gds})",
              f"die {die.width():.2f} x {die.height():.2f} um, band {bands} um, "
              f"pin clearance {args.pin_clear} um, {len(tiles)} planning tiles",
              "",
              "layer       tile target  fill shapes  fill mm2   global before  after    rule      "
              "worst window before  after   rule      best window after"]
    windows = [(x, y) for x in window_origins(die.left, die.right) for y in window_origins(die.bottom, die.top)]
    failed = []
    worst_lists = {}
    for layer in RULES:
        per_tile = {tile: drawn_area for tile, drawn_area, _, _ in planned[layer]}
        fill_tile = {}
        for tile, _, large, small in planned[layer]:
            fill_tile[tile] = 0
        chosen = set(fills.get(layer, []))
        for tile, _, large, small in planned[layer]:
            fill_tile[tile] = sum(area(square) for square in large + small if square in chosen)

        def density(x, y, with_fill):
            box = db.DBox(x, y, x + WINDOW, y + WINDOW) & die
            inside = [tile for tile in per_tile
                      if tile[0] >= box.left - 1e-3 and tile[2] <= box.right + 1e-3
                      and tile[1] >= box.bottom - 1e-3 and tile[3] <= box.top + 1e-3]
            covered = sum(per_tile[tile] + (fill_tile[tile] if with_fill else 0) for tile in inside)
            return covered / box.to_itype(dbu).area()
        before = sum(per_tile.values()) / die_area
        after = (sum(per_tile.values()) + sum(fill_tile.values())) / die_area
        windows_before = sorted((density(x, y, False), x, y) for x, y in windows)
        windows_after = sorted((density(x, y, True), x, y) for x, y in windows)
        worst_lists[layer] = windows_after
        (low, high), window_rule = RULES[layer]
        count = len(fills.get(layer, []))
        fill_area = sum(fill_tile.values()) * dbu * dbu / 1e6
        target_text = f"{targets[layer] * 100:.0f}%" if layer in targets else "none"
        window_text = f"{window_rule[0] * 100:.0f}-{window_rule[1] * 100:.0f}%" if window_rule else "none"
        report.append(f"{layer:10s}  {target_text:>11s}  {count:11d}  {fill_area:8.4f}   {before * 100:6.2f}%       "
                      f"{after * 100:6.2f}%  {low * 100:.0f}-{high * 100:.0f}%    "
                      f"{windows_before[0][0] * 100:6.2f}%        {windows_after[0][0] * 100:6.2f}%  {window_text:8s}  "
                      f"{windows_after[-1][0] * 100:6.2f}%")
        if not low <= after <= high:
            failed.append(f"{layer} global {after * 100:.2f}%")
        if window_rule and not (window_rule[0] <= windows_after[0][0] and windows_after[-1][0] <= window_rule[1]):
            failed.append(f"{layer} window at ({windows_after[0][1]:.0f}, {windows_after[0][2]:.0f})")
    report.append("")
    report.append("Windows of 800 um stepped by 400 um, worst first, after fill:")
    for layer in RULES:
        text = "  ".join(f"({x:.0f},{y:.0f}) {value * 100:.1f}%" for value, x, y in worst_lists[layer][:6])
        report.append(f"  {layer:10s} {text}")
    # Measure each partition in place over the layers that this level
    # draws over it, since its own report leaves them out
    for box in partitions.each():
        box = box.bbox()
        text = []
        for layer in open_layers:
            number = LAYERS[layer]["number"]
            shapes = local(number, DRAWN, box.to_dtype(dbu)) + local(number, FILL, box.to_dtype(dbu))
            shapes.merge()
            value = shapes.area(box) / box.area()
            low, high = RULES[layer][0]
            text.append(f"{layer} {value * 100:.2f}%")
            if not low <= value <= high:
                failed.append(f"{layer} over the partition at ({box.left * dbu:.0f}, {box.bottom * dbu:.0f})")
        report.append("")
        report.append(f"Partition at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) in place: " + ", ".join(text))
    report.append("")
    report.append("planned density outside the kit's limits: " + (", ".join(failed) if failed else "none"))
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))

    # Put the fill into the top cell on the fill datatype, and write the
    # layout without dates, so that a rebuild gives the same bytes
    for layer, chosen in fills.items():
        shapes = top.shapes(layout.layer(LAYERS[layer]["number"], FILL))
        for square in sorted(chosen):
            shapes.insert(db.Box(*square))
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(args.output, options)
    print(f"fill: wrote {args.output} ({time.time() - started:.0f} s)")
    if failed:
        sys.exit("fill: planned density outside the kit's limits: " + ", ".join(failed))


if __name__ == "__main__":
    main()
