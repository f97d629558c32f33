#!/usr/bin/env python3
"""Stream the final DEF to GDS with the platform's layer map, and draw a picture of it.

Run it with the Python that has the klayout module ($PYTHON_EXE).
"""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

# Macros without a layout stay empty cells, seen by the decks as black boxes
ALLOW_EMPTY = re.compile(r"^fakeram")


def stream(args):
    technology = db.Technology()
    technology.load(str(args.platform / "KLayout" / "asap7.lyt"))
    options = technology.load_layout_options
    # The .lyt names its LEFs relative to the DEF's folder, and a DEF read from
    # anywhere else loses its vias with only a warning, so we give every LEF
    # by its absolute path instead.
    lefs = [args.platform / "lef" / "asap7_tech_1x_201209.lef"]
    lefs += [args.platform / "lef" / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("L", "SL")]
    lefs += [args.platform / "lef" / f"{macro}.lef" for macro in args.macros]
    for lef in lefs:
        if not lef.is_file():
            sys.exit(f"missing LEF {lef}")
    options.lefdef_config.lef_files = [str(lef.resolve()) for lef in lefs]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(str(args.def_file), options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"{args.def_file} has no cell {args.top}")
    vias = 0
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.name.startswith("VIA_"):
            vias += 1
        else:
            cell.clear()
    if not vias:
        sys.exit("the DEF was read without any via cells")

    for gds in [args.platform / "gds" / f"asap7sc7p5t_28_{flavour}_220121a.gds" for flavour in ("L", "SL")]:
        layout.read(str(gds))

    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)

    errors = 0
    for cell in result.each_cell():
        if cell.is_empty() and not ALLOW_EMPTY.match(cell.name):
            print(f"error: cell {cell.name} has no layout")
            errors += 1
        if cell.name != args.top and cell.parent_cells() == 0:
            print(f"error: orphan cell {cell.name}")
            errors += 1
    if errors:
        sys.exit(f"{errors} errors, no GDS written")
    result.write(str(args.gds))
    print(f"{args.gds}: {sum(1 for _ in result.each_cell())} cells, {vias} via cells")
    return result


def picture(args):
    import klayout.lay as lay

    view = lay.LayoutView()
    view.load_layout(str(args.gds))
    view.load_layer_props(str(args.platform / "KLayout" / "asap7.lyp"))
    # Drawn metal from M2 up, since the cells' own layers would
    # cover the whole core
    layout = view.cellview(0).layout()
    metals = {20, 30, 40, 50, 60, 70, 80, 90}
    entry = view.begin_layers()
    while not entry.at_end():
        node = entry.current()
        info = layout.get_info(node.layer_index()) if node.layer_index() >= 0 else None
        node.visible = info is not None and info.layer in metals and info.datatype == 0
        entry.next()
    view.max_hier()
    view.zoom_fit()
    view.save_image(str(args.png), args.width, int(args.width / 1.3))
    print(f"{args.png}: {args.width} pixels wide")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--platform", type=Path, required=True)
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--gds", type=Path, required=True)
    parser.add_argument("--png", type=Path)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()
    stream(args)
    if args.png:
        picture(args)


if __name__ == "__main__":
    main()
