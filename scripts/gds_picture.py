#!/usr/bin/env python3
"""Picture of a window of a GDS with its fill"""

import argparse

import klayout.db as db
import klayout.lay as lay

# Drawn layers dark and hatched, fill layers light and solid
LAYERS = [((1, 0), 0x206020), ((1, 22), 0x40a040), ((8, 0), 0x203080), ((8, 22), 0x3060ff),
          ((10, 0), 0x802020), ((10, 22), 0xd04040), ((30, 0), 0x207070), ((30, 22), 0x30b0b0),
          ((50, 0), 0x706000), ((50, 22), 0xc0a000), ((67, 0), 0x602080), ((67, 22), 0xa040c0),
          ((126, 0), 0x806020), ((126, 22), 0xd0a060), ((133, 0), 0x000000), ((134, 0), 0x2040a0),
          ((134, 22), 0x80a0ff)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("output")
    parser.add_argument("--window", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--size", nargs=2, type=int, default=(600, 400))
    parser.add_argument("--layers", nargs="+", type=int, help="GDS layer numbers to show, default all")
    args = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(args.gds)
    view.max_hier()
    view.clear_layers()
    for (number, datatype), color in LAYERS:
        if args.layers and number not in args.layers:
            continue
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/{datatype}@1"
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = 0 if datatype == 22 else 5
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("text-visible", "false")
    view.zoom_box(db.DBox(*args.window))
    view.save_image(args.output, *args.size)
    print(f"gds_picture: wrote {args.output}")


if __name__ == "__main__":
    main()
