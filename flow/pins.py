#!/usr/bin/env python3
"""Pin plan: hit port west, track port east, APB, clocks, resets and test south."""

import argparse
import json
import os
import re
import sys

# Track grids of the pin layers: offset and pitch in um
TRACKS = {"met2": (0.23, 0.46), "met3": (0.34, 0.68)}


def side_of(name):
    if name.startswith("hit_"):
        return "west"
    if name.startswith("trk_"):
        return "east"
    if name.startswith(("apb_", "scan_")) or name in ("clk", "rst_n", "pclk", "presetn", "test_mode"):
        return "south"
    return None


def south_rank(name):
    """Scan inputs first, then test controls and the core reset, APB, the APB clock and reset, scan outputs."""
    order = ["scan_in", "test_mode", "scan_en", "rst_n", "apb_psel", "apb_penable", "apb_pwrite",
             "apb_paddr", "apb_pwdata", "apb_prdata", "apb_pready", "apb_pslverr", "presetn", "pclk", "scan_out"]
    return order.index(name)


def side_rank(name):
    order = ["hit_valid", "hit_last", "hit_layer", "hit_data", "hit_ready",
             "trk_ready", "trk_valid", "trk_data"]
    return order.index(name)


def on_track(value, layer):
    offset, pitch = TRACKS[layer]
    return round(offset + round((value - offset) / pitch) * pitch, 3)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    with open(args.outline) as outline_file:
        outline = json.load(outline_file)
    die_x0, die_y0, die_x1, die_y1 = outline["die"]
    core_x0, core_y0, core_x1, core_y1 = outline["core"]
    side_pitch = float(os.environ["PIN_PITCH_SIDE"])
    south_pitch = float(os.environ["PIN_PITCH_SOUTH"])
    side_layer = os.environ["PIN_LAYER_SIDE"]
    south_layer = os.environ["PIN_LAYER_SOUTH"]

    sides = {"west": [], "east": [], "south": []}
    for port in outline["ports"]:
        side = side_of(port["name"])
        if side is None:
            sys.exit(f"pin plan: {port['name']} has no side")
        bits = [port["name"]] if port["width"] == 1 else [f"{port['name']}[{i}]" for i in range(port["width"])]
        sides[side] += bits

    def rank(bit, ranking):
        base = re.sub(r"\[\d+\]$", "", bit)
        index = re.search(r"\[(\d+)\]$", bit)
        return ranking(base), int(index.group(1)) if index else 0

    lines = []
    middle_y = (core_y0 + core_y1) / 2
    middle_x = (die_x0 + die_x1) / 2
    for side, x in (("west", die_x0), ("east", die_x1)):
        bits = sorted(sides[side], key=lambda bit: rank(bit, side_rank))
        start = middle_y - (len(bits) - 1) * side_pitch / 2
        if start < core_y0 or start + (len(bits) - 1) * side_pitch > core_y1:
            sys.exit(f"pin plan: {len(bits)} pins do not fit the {side} edge")
        for i, bit in enumerate(bits):
            y = on_track(start + i * side_pitch, side_layer)
            lines.append(f"place_pin -pin_name {{{bit}}} -layer {side_layer} -location {{{x} {y}}} "
                         f"-force_to_die_boundary")
    # The core clock stands at the middle of the south edge, where the tree's root is nearest to the far corners
    bits = sorted([bit for bit in sides["south"] if bit != "clk"], key=lambda bit: rank(bit, south_rank))
    bits.insert(len(bits) // 2, "clk")
    start = middle_x - (len(bits) - 1) * south_pitch / 2
    if start < core_x0 or start + (len(bits) - 1) * south_pitch > core_x1:
        sys.exit(f"pin plan: {len(bits)} pins do not fit the south edge")
    for i, bit in enumerate(bits):
        x = on_track(start + i * south_pitch, south_layer)
        lines.append(f"place_pin -pin_name {{{bit}}} -layer {south_layer} -location {{{x} {die_y0}}} "
                     f"-force_to_die_boundary")

    with open(args.tcl, "w") as tcl:
        tcl.write("# Pin plan, written by flow/pins.py\n")
        tcl.write("\n".join(lines) + "\n")
    print(f"pin plan: {len(sides['west'])} west, {len(sides['east'])} east, {len(sides['south'])} south")


if __name__ == "__main__":
    main()
