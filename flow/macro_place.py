#!/usr/bin/env python3
"""Macro plan: x banks in two stacks facing the lane channel, stereo banks east of them."""

import argparse
import json
import math
import os
import sys

X_BANK = "sky130_sram_1kbyte_1rw1r_32x256_8"
STEREO_BANK = "sky130_sram_2kbyte_1rw1r_32x512_8"
SITE_WIDTH = 0.46


def setting(name):
    return float(os.environ[name])


def read_lef(paths):
    """Sizes, pin boxes of the macros, and the horizontal routing pitch of met3."""
    macros = {}
    met3_pitch = None
    for path in paths:
        macro = pin = layer = None
        in_layer = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "LAYER" and macro is None and len(words) == 2:
                    in_layer = words[1]
                elif in_layer == "met3" and words[0] == "PITCH" and met3_pitch is None:
                    met3_pitch = float(words[1])
                elif words[0] == "END" and len(words) == 2 and words[1] == in_layer:
                    in_layer = None
                elif words[0] == "MACRO":
                    macro = words[1]
                    macros[macro] = {"size": None, "pins": {}}
                elif macro and words[0] == "SIZE":
                    macros[macro]["size"] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                    macros[macro]["pins"][pin] = []
                elif macro and pin and words[0] == "LAYER":
                    layer = words[1]
                elif macro and pin and words[0] == "RECT":
                    macros[macro]["pins"][pin].append((layer, *map(float, words[1:5])))
                elif macro and pin and words == ["END", pin]:
                    pin = None
                elif macro and words == ["END", macro]:
                    macro = None
    return macros, met3_pitch


def edge_pins(macro, edge):
    """Signal pins that touch one edge of the macro in its own frame."""
    width, height = macro["size"]
    found = set()
    for pin, rects in macro["pins"].items():
        if pin.startswith(("vccd", "vssd")):
            continue
        for _, x0, y0, x1, y1 in rects:
            if (edge == "top" and y1 >= height - 0.01) or (edge == "bottom" and y0 <= 0.01) \
                    or (edge == "left" and x0 <= 0.01) or (edge == "right" and x1 >= width - 0.01):
                found.add(pin)
    return found


def channel_height(macro, pitch, share, halo):
    """Gap between stacked banks: one bank's top edge faces the next one's bottom edge."""
    pins = len(edge_pins(macro, "top")) + len(edge_pins(macro, "bottom"))
    return max(2 * halo, math.ceil(pins * pitch / share))


def on_top_grid(bottom, height, pitch, offset):
    """Lowest place at or above bottom whose top edge lies offset above a multiple of pitch."""
    top = math.ceil((bottom + height - offset) / pitch - 1e-9) * pitch + offset
    return round(top - height, 3)


def snap_x(value):
    return round(round(value / SITE_WIDTH) * SITE_WIDTH, 3)


def stack(x, bottom, macro, count, channel, orient, pitch, offset):
    slots = []
    width, height = macro["size"]
    y = bottom
    for _ in range(count):
        y = on_top_grid(y, height, pitch, offset)
        slots.append({"x": x, "y": y, "orient": orient, "box": [x, y, round(x + width, 3), round(y + height, 3)]})
        y = y + height + channel
    return slots


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    with open(args.outline) as outline_file:
        outline = json.load(outline_file)
    macros, met3_pitch = read_lef(args.lef)
    halo = setting("MACRO_HALO")
    pitch = setting("MACRO_TOP_PITCH")
    offset = setting("MACRO_TOP_OFFSET")
    share = setting("CHANNEL_TRACK_SHARE")
    mouth = setting("CHANNEL_MOUTH")

    x_bank = macros[X_BANK]
    stereo_bank = macros[STEREO_BANK]
    x_width, x_height = x_bank["size"]
    s_width, s_height = stereo_bank["size"]
    x_channel = channel_height(x_bank, met3_pitch, share, halo)
    s_channel = channel_height(stereo_bank, met3_pitch, share, halo)
    core_x0, core_y0, core_x1, core_y1 = outline["core"]

    # Columns from west to east: loader band, western x stack, lane channel, eastern x stack, middle band,
    # stereo stack, projector band. The lane channel has its own width, and the other bands share what is left.
    lane = setting("LANE_CHANNEL")
    free_x = (core_x1 - core_x0) - 2 * x_width - s_width - lane
    west = free_x * setting("WEST_SHARE")
    middle = free_x * setting("MIDDLE_SHARE")
    east = free_x - west - middle
    bands = {"west": west, "lane": lane, "middle": middle, "east": east}
    for name, width in bands.items():
        least = halo if name in ("west", "east") else 2 * halo
        if width < least:
            sys.exit(f"macro plan: the {name} band is {width:.1f} um wide, under {least:.1f} um")
    west_x = snap_x(core_x0 + west)
    east_x = snap_x(west_x + x_width + lane)
    stereo_x = snap_x(east_x + x_width + middle)

    # Rows: the stacks stand under a strip at the north edge, over a south band that holds the register file
    north = setting("NORTH_STRIP")
    slots = {}
    for master, macro, channel, columns in (
            (X_BANK, x_bank, x_channel, ((west_x, "R0"), (east_x, "MY"))),
            (STEREO_BANK, stereo_bank, s_channel, ((stereo_x, "R0"),))):
        height = 3 * macro["size"][1] + 2 * channel
        bottom = core_y1 - north - height
        while stack(0, bottom, macro, 3, channel, "R0", pitch, offset)[-1]["box"][3] > core_y1 - north + 1e-6:
            bottom -= pitch / 4
        if bottom - core_y0 < 2 * halo:
            sys.exit(f"macro plan: {master} stack of {height:.1f} um leaves {bottom - core_y0:.1f} um of south band")
        slots[master] = []
        for x, orient in columns:
            slots[master] += stack(x, bottom, macro, 3, channel, orient, pitch, offset)

    # The x banks are taken in name order, which is layer-tag order: tags 0, 4 and 8 in the western stack,
    # tags 3, 7 and 11 in the eastern one, each from south to north
    x_slots = slots[X_BANK]
    slots[X_BANK] = [x_slots[0], x_slots[3], x_slots[1], x_slots[4], x_slots[2], x_slots[5]]

    for master, entries in slots.items():
        for entry in entries:
            x0, y0, x1, y1 = entry["box"]
            if x0 - core_x0 < halo - 1e-6 or core_x1 - x1 < halo - 1e-6 \
                    or y0 - core_y0 < halo - 1e-6 or core_y1 - y1 < halo - 1e-6:
                sys.exit(f"macro plan: a {master} at {x0} {y0} lies within {halo} um of the core edge")

    # Soft blockages over the channels between stacked banks, out past their mouths
    blockages = []
    for master, entries in slots.items():
        columns = {}
        for entry in entries:
            columns.setdefault(entry["x"], []).append(entry["box"])
        for boxes in columns.values():
            boxes.sort(key=lambda box: box[1])
            for lower, upper in zip(boxes, boxes[1:]):
                blockages.append([round(lower[0] - halo - mouth, 3), lower[3], round(lower[2] + halo + mouth, 3),
                                  upper[1]])

    # The lane channel's south mouth, where it meets the south band at the level of the lowest x banks, carries
    # every wire between the two and the lowest banks' bottom-edge pins. Lane logic packed there overflowed the
    # global route, so the mouth is kept clear of cells from a halo below the banks to a mouth above their bottom.
    lowest = min(entry["box"][1] for entry in slots[X_BANK])
    blockages.append([round(west_x + x_width, 3), round(lowest - halo - mouth, 3), east_x, round(lowest + mouth, 3)])

    lane_region = [round(west_x + x_width, 3), core_y0, east_x, core_y1]

    # Bands as boxes for the units placed in them, between the stacks' strips and south of them
    x_top = max(entry["box"][3] for entry in slots[X_BANK])
    x_bottom = min(entry["box"][1] for entry in slots[X_BANK])
    band_boxes = {
        "west": [core_x0, round(x_bottom - halo, 3), round(west_x - halo, 3), round(x_top + halo, 3)],
        "lane": [round(west_x + x_width + halo, 3), round(x_bottom - halo, 3), round(east_x - halo, 3),
                 round(x_top + halo, 3)],
        "middle": [round(east_x + x_width + halo, 3), round(x_bottom - halo, 3), round(stereo_x - halo, 3),
                   round(x_top + halo, 3)],
        "east": [round(stereo_x + s_width + halo, 3), core_y0, core_x1, core_y1],
        "south": [core_x0, core_y0, round(stereo_x + s_width + halo, 3), round(x_bottom - halo, 3)],
    }
    plan = {"halo": halo, "x_channel": x_channel, "stereo_channel": s_channel, "lane_channel": lane_region,
            "bands": bands, "band_boxes": band_boxes, "slots": slots, "soft_blockages": blockages}
    with open(args.json, "w") as out:
        json.dump(plan, out, indent=1)

    with open(args.tcl, "w") as tcl:
        tcl.write("# Macro plan, written by flow/macro_place.py\n")
        tcl.write(f"set macro_halo {halo}\n")
        tcl.write("set macro_slots [dict create]\n")
        for master, entries in slots.items():
            places = " ".join(f"{{{entry['x']} {entry['y']} {entry['orient']}}}" for entry in entries)
            tcl.write(f"dict set macro_slots {master} {{{places}}}\n")
        tcl.write("set band_boxes [dict create]\n")
        for name, box in band_boxes.items():
            tcl.write(f"dict set band_boxes {name} {{{' '.join(map(str, box))}}}\n")
        tcl.write("set soft_blockages {\n")
        for box in blockages:
            tcl.write(f"    {{{' '.join(map(str, box))}}}\n")
        tcl.write("}\n")
    print(f"macro plan: channels {x_channel} and {s_channel} um, lane channel {lane:.0f} um, "
          f"{len(blockages)} soft blockages")


if __name__ == "__main__":
    main()
