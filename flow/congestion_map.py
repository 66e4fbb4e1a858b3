#!/usr/bin/env python3
"""Picture of the global route's congestion report over the die, the macros and their channels."""

import argparse
import json
import re

import klayout.db as db
import klayout.lay as lay

# Layers of the picture: outline, macros, soft blockages, and gcells by their overflow in tracks
OUTLINE, MACRO, CHANNEL = 1, 2, 3
LEVELS = ((1, 10, "#ffd000"), (2, 11, "#ff7000"), (4, 12, "#ff0000"))
COLORS = {OUTLINE: "#c0c0c0", MACRO: "#4060a0", CHANNEL: "#305030"}


def read_report(path):
    """Gcells of the report, each with its box in um and the tracks over capacity."""
    gcells = []
    overflow = None
    with open(path) as report:
        for line in report:
            found = re.search(r"capacity:(\d+) usage:(\d+)", line)
            if found:
                overflow = int(found.group(2)) - int(found.group(1))
            found = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", line)
            if found and overflow is not None:
                gcells.append(([float(value) for value in found.groups()], overflow))
                overflow = None
    return gcells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--image", required=True)
    args = parser.parse_args()

    with open(args.outline) as outline_file:
        outline = json.load(outline_file)
    with open(args.plan) as plan_file:
        plan = json.load(plan_file)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("congestion")
    layer = {number: layout.layer(number, 0) for number in (OUTLINE, MACRO, CHANNEL)}
    for level, number, _ in LEVELS:
        layer[number] = layout.layer(number, 0)

    def box(values):
        return db.DBox(*values)

    top.shapes(layer[OUTLINE]).insert(box(outline["die"]))
    top.shapes(layer[OUTLINE]).insert(box(outline["core"]))
    for entries in plan["slots"].values():
        for entry in entries:
            top.shapes(layer[MACRO]).insert(box(entry["box"]))
    for values in plan["soft_blockages"]:
        top.shapes(layer[CHANNEL]).insert(box(values))
    gcells = read_report(args.report)
    for values, overflow in gcells:
        number = [number for level, number, _ in LEVELS if max(overflow, 1) >= level][-1]
        top.shapes(layer[number]).insert(box(values))

    view = lay.LayoutView()
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "congestion"
    colors = dict(COLORS)
    colors.update({number: color for _, number, color in LEVELS})
    for number, color in colors.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@{index + 1}"
        properties.frame_color = int(color[1:], 16)
        properties.fill_color = int(color[1:], 16)
        properties.dither_pattern = 1 if number == OUTLINE else (5 if number == CHANNEL else 0)
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.max_hier()
    view.zoom_fit()
    width = 1600
    die = outline["die"]
    height = int(width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.image, width, height)
    print(f"congestion map: {len(gcells)} gcells over capacity")


if __name__ == "__main__":
    main()
