#!/usr/bin/env python3
"""Stream the routed DEF to GDS with the kit's cell layouts; macros without a layout stay black boxes."""

import argparse
import pathlib
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, type=pathlib.Path)
    parser.add_argument("--platform", required=True, type=pathlib.Path)
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--output", required=True, type=pathlib.Path)
    args = parser.parse_args()

    # The platform's technology gives the layer map and the reader's options for LEF and DEF
    technology = db.Technology()
    technology.load(str(args.platform / "KLayout" / "asap7.lyt"))
    options = technology.load_layout_options
    lef_dir = args.platform / "lef"
    lef_files = [lef_dir / "asap7_tech_1x_201209.lef"]
    lef_files += [lef_dir / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
    lef_files += [lef_dir / f"{macro}.lef" for macro in args.macros]
    missing = [str(path) for path in lef_files if not path.is_file()]
    if missing:
        sys.exit(f"missing LEF: {', '.join(missing)}")
    # Absolute paths, since the reader would take relative ones from the DEF's folder
    options.lefdef_config.lef_files = [str(path.resolve()) for path in lef_files]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(str(args.def_file), options)
    top = layout.top_cell()
    print(f"read {args.def_file}: top cell {top.name}, {layout.cells()} cells")

    # Cell layouts from the kit replace the LEF abstracts
    kit = db.Layout()
    for vt in ("L", "R", "SL"):
        kit.read(str(args.platform / "gds" / f"asap7sc7p5t_28_{vt}_220121a.gds"))
    lef_macros = set()
    for path in lef_files:
        lef_macros.update(re.findall(r"^MACRO (\S+)", path.read_text(errors="replace"), re.MULTILINE))
    replaced = 0
    blank = []
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index() or cell.name not in lef_macros:
            continue
        source = kit.cell(cell.name)
        if source is None:
            blank.append(cell.name)
            continue
        cell.clear()
        cell.copy_tree(source)
        replaced += 1
    black_boxes = [name for name in blank if name in args.macros]
    unknown = [name for name in blank if name not in args.macros]
    if unknown:
        sys.exit(f"no layout for {len(unknown)} cells, such as {unknown[0]}")
    print(f"{replaced} cells from the kit, {len(black_boxes)} macros as black boxes: {' '.join(sorted(black_boxes))}")

    # Block pins on the drawing layer too, so that the metal under each pin label is there in the GDS
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != 251:
            continue
        drawing = layout.layer(info.layer, 0)
        for shape in top.shapes(index).each():
            top.shapes(drawing).insert(shape)
            copied += 1
    print(f"{copied} pin shapes copied to the drawing layers")

    layout.write(str(args.output))
    print(f"wrote {args.output}")


if __name__ == "__main__":
    main()
