#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the layouts of its cells and macros."""

import argparse
import os
import re
import sys

import klayout.db as db


def same_cell(first, second):
    """Compare two cells by their extent, instances and shape count."""
    def shapes(cell):
        layout = cell.layout()
        return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    return (first.bbox() == second.bbox() and first.child_instances() == second.child_instances()
            and shapes(first) == shapes(second))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", default=[], help="LEF file, technology first")
    parser.add_argument("--gds", action="append", default=[], help="GDS file of cells or macros")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may stay empty")
    parser.add_argument("def_file")
    parser.add_argument("output")
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.map_file = os.path.join(os.path.dirname(os.path.abspath(args.tech)), config.map_file)
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    # Leave every macro and cell empty, so that only their own GDS fills them
    # and no LEF obstruction reaches the layout
    config.macro_resolution_mode = 2
    options.lefdef_config = config

    print(f"merge_gds: reading {args.def_file}")
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    if top is None:
        sys.exit(f"merge_gds: {args.def_file} has no single top cell")

    # Fill the empty cells from the GDS files. A cell that an earlier file
    # has already given, such as a kit cell inside the partition, keeps that
    # layout, and must be the same in every file that holds it.
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in args.gds:
        print(f"merge_gds: reading {path}")
        library = db.Layout()
        library.read(path)
        for cell in library.each_cell():
            if layout.has_cell(cell.name):
                known = layout.cell(cell.name)
                if not known.is_ghost_cell() and not same_cell(known, cell):
                    sys.exit(f"merge_gds: cell {cell.name} of {path} differs from the one already read")
        layout.read(path, merge)

    # Fail on a used cell that no GDS filled
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
            empty.append(cell.name)
    if empty:
        sys.exit(f"merge_gds: no layout for {len(empty)} cells: {' '.join(sorted(empty)[:20])}")

    save = db.SaveLayoutOptions()
    save.format = "GDS2"

    # Leave the dates out, so that a rebuild gives the same bytes
    save.gds2_write_timestamps = False
    save.select_cell(top.cell_index())
    layout.write(args.output, save)
    print(f"merge_gds: wrote {args.output} with top cell {top.name}, {len(top.called_cells())} cells below it")


if __name__ == "__main__":
    main()
