#!/usr/bin/env python3
"""GDS of the block: the final DEF with the layouts of its cells and macros in place of their LEF views."""

import argparse
import os

import klayout.db as db

# Metal and local interconnect layers whose pin shapes also need drawn metal
PIN_LAYERS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology's reader options with LEF and GDS given by full path, since the technology file would look for
    # them beside the DEF and drop the vias it cannot find
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.macro_layout_files = [os.path.abspath(path) for path in args.gds]
    config.macro_resolution_mode = 2
    config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"gds: {len(tops)} top cells after reading the DEF")
    top = tops[0]

    # Every cell must now have a drawn layout: a cell left empty had no GDS
    empty = [cell.name for cell in top.each_child_cell() for cell in [layout.cell(cell)]
             if cell.is_empty() or cell.is_ghost_cell()]
    if empty:
        raise SystemExit(f"gds: {len(empty)} cells have no layout, such as {empty[:5]}")

    # The block's own pins are drawn on the pin datatype alone. Their metal is added on the drawing datatype, or the
    # checks and a parent's wires would not see it.
    copied = 0
    for number in PIN_LAYERS.values():
        pins = layout.find_layer(number, PIN_DATATYPE)
        if pins is None:
            continue
        drawing = layout.layer(number, DRAWING_DATATYPE)
        region = db.Region(top.shapes(pins))
        top.shapes(drawing).insert(region)
        copied += region.count()

    layout.write(args.out)
    print(f"gds: {top.name} with {len(list(top.each_child_cell()))} cell layouts, {copied} pin shapes drawn")


if __name__ == "__main__":
    main()
