#!/usr/bin/env python3
"""Picture of the routed layout from its GDS: M2 (rails, dark blue), M3 (green) and M4 (orange), macros black."""

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

# The straps on M5 to M9 would hide everything below them, so only the lower routing layers are drawn
LAYERS = [(20, 0x203060), (30, 0x20a040), (40, 0xff8020)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("out")
    parser.add_argument("--width", type=int, default=1000)
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"FAIL: {error}")
        return 1
    top = layout.top_cell()
    box = top.dbbox() if top is not None else None
    if box is None or box.empty() or box.width() <= 0:
        print(f"FAIL: {args.gds} has no top cell with an extent")
        return 1
    found = {(info.layer, info.datatype) for info in layout.layer_infos()}
    missing = [number for number, _ in LAYERS if (number, 0) not in found]
    if missing:
        print(f"FAIL: layers {missing} are not in {args.gds}")
        return 1

    view = lay.LayoutView()
    view.load_layout(args.gds, False)
    view.clear_layers()
    for number, color in LAYERS:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0"
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    view.set_config("inst-visible", "false")
    view.zoom_box(box.enlarged(1.0, 1.0))
    height = round(args.width * (box.height() + 2.0) / (box.width() + 2.0))
    view.save_image(args.out, args.width, height)
    print(f"{args.out}: {args.width} x {height} pixels, {box.width():.2f} x {box.height():.2f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
