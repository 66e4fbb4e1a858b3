#!/usr/bin/env python3
"""Placed cell area by band and by unit, against the area each band leaves for cells."""

import argparse
import collections
import json
import math
import re
import sys

import numpy

# Units by the register names that synthesis keeps, most specific first
UNITS = [
    ("lane0", r"u_search_core\.g_lane\[0\]"),
    ("lane1", r"u_search_core\.g_lane\[1\]"),
    ("lane2", r"u_search_core\.g_lane\[2\]"),
    ("crossbar", r"u_search_core\.u_xbar"),
    ("merge", r"u_search_core\.u_merge"),
    ("dispatcher", r"u_search_core\."),
    ("projector", r"u_back_core\.u_stereo_proj"),
    ("histogram", r"u_back_core\.u_y_hist"),
    ("track output", r"u_back_core\.u_trk_out"),
    ("back core", r"u_back_core\."),
    ("former", r"u_triplet_former\."),
    ("loader", r"u_hit_loader\."),
    ("hit input", r"u_hit_in\."),
    ("register file", r"u_apb_regs\.|u_apb_reset_sync\."),
    ("core control", r"u_core_ctrl\.|u_event_ctrl\.|u_core_reset_sync\."),
]
FILL = re.compile(r"__(fill|decap|tapvpwrvgnd)_")
CLOCK = re.compile(r"__clk(buf|inv)_|^clkbuf|^clkload|^cts")
# Nets wider than this join unrelated logic, so the unit search does not cross them
WIDE_NET = 40


def read_lef(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes


def read_def(path):
    """Components with master and lower-left corner, and the cells on each signal net."""
    cells = {}
    nets = []
    scale = 1000.0
    section = None
    with open(path) as def_file:
        text = def_file.read()
    found = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if found:
        scale = float(found.group(1))
    for statement in text.split(";"):
        words = statement.split()
        while words and words[0] == "END":
            section = None
            words = words[2:]
        if not words:
            continue
        if words[0] in ("COMPONENTS", "NETS"):
            section = words[0].lower()
            continue
        if section == "components" and words[0] == "-":
            name = words[1].replace("\\", "")
            place = None
            if "(" in words:
                at = words.index("(")
                place = (float(words[at + 1]) / scale, float(words[at + 2]) / scale)
            cells[name] = (words[2], place)
        elif section == "nets" and words[0] == "-":
            members = set()
            for index, word in enumerate(words[:-2]):
                if word == "(" and words[index + 1] != "PIN" and words[index + 2] != ")":
                    members.add(words[index + 1].replace("\\", ""))
            nets.append((words[1], members))
    return cells, nets


def assign_units(cells, nets):
    """Unit of each cell: its own name, else that of the nearest named cell over the netlist."""
    unit = {}
    patterns = [(name, re.compile(pattern)) for name, pattern in UNITS]
    for name, (master, _) in cells.items():
        if name.startswith("spare_"):
            unit[name] = "spares"
        elif FILL.search(master):
            unit[name] = "fill and taps"
        elif CLOCK.search(master) or CLOCK.search(name):
            unit[name] = "clock tree"
        else:
            for label, pattern in patterns:
                if pattern.match(name):
                    unit[name] = label
                    break
    neighbours = collections.defaultdict(set)
    for net, members in nets:
        if len(members) > WIDE_NET or net.startswith(("spare_", "scan_")):
            continue
        for member in members:
            neighbours[member] |= members
    frontier = [name for name in unit if unit[name] not in ("spares", "fill and taps", "clock tree")]
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for name in frontier:
            for other in neighbours[name]:
                if other not in unit and other in cells:
                    votes[other][unit[name]] += 1
        frontier = []
        for name, counter in votes.items():
            unit[name] = counter.most_common(1)[0][0]
            frontier.append(name)
    for name in cells:
        unit.setdefault(name, "other")
    return unit


def band_boxes(outline, plan):
    """Bands of the floorplan as boxes, west to east and south to north."""
    core_x0, core_y0, core_x1, core_y1 = outline["core"]
    halo = plan["halo"]
    boxes = [entry["box"] for entries in plan["slots"].values() for entry in entries]
    columns = sorted({(box[0], box[2]) for box in boxes})
    stack_bottom = min(box[1] for box in boxes) - halo
    stack_top = max(box[3] for box in boxes) + halo
    edges = [core_x0] + [x for column in columns for x in (column[0] - halo, column[1] + halo)] + [core_x1]
    names = ["west band", "western x stack", "lane channel", "eastern x stack", "middle band", "stereo stack",
             "east band"]
    bands = {}
    for index, name in enumerate(names):
        bands[name] = [[edges[index], stack_bottom, edges[index + 1], stack_top]]
    bands["south band"] = [[core_x0, core_y0, core_x1, stack_bottom]]
    bands["north strip"] = [[core_x0, stack_top, core_x1, core_y1]]
    return bands


def free_map(core, keepouts, soft, step):
    """Map of the core on a grid of step um: True where cells may stand."""
    columns = int(math.ceil((core[2] - core[0]) / step))
    rows = int(math.ceil((core[3] - core[1]) / step))
    free = numpy.ones((rows, columns), dtype=bool)
    for box in keepouts + soft:
        x0 = max(0, int(round((box[0] - core[0]) / step)))
        x1 = min(columns, int(round((box[2] - core[0]) / step)))
        y0 = max(0, int(round((box[1] - core[1]) / step)))
        y1 = min(rows, int(round((box[3] - core[1]) / step)))
        free[y0:y1, x0:x1] = False
    return free


def free_area(free, core, box, step):
    x0 = max(0, int(round((box[0] - core[0]) / step)))
    x1 = int(round((box[2] - core[0]) / step))
    y0 = max(0, int(round((box[1] - core[1]) / step)))
    y1 = int(round((box[3] - core[1]) / step))
    return float(free[y0:y1, x0:x1].sum()) * step * step


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--json")
    args = parser.parse_args()

    sizes = read_lef(args.lef)
    cells, nets = read_def(args.def_path)
    if not cells or not nets:
        sys.exit(f"band density: no components or nets read from {args.def_path}")
    with open(args.outline) as handle:
        outline = json.load(handle)
    with open(args.plan) as handle:
        plan = json.load(handle)
    bands = band_boxes(outline, plan)
    halo = plan["halo"]
    macro_keepouts = [[box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo]
                      for entries in plan["slots"].values() for entry in entries for box in [entry["box"]]]
    soft = plan["soft_blockages"]
    step = 1.0
    free = free_map(outline["core"], macro_keepouts, soft, step)

    unit = assign_units(cells, nets)
    area = collections.defaultdict(lambda: collections.defaultdict(float))
    missing = set()
    for name, (master, place) in cells.items():
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if width * height > 10000 or place is None:
            continue
        centre = (place[0] + width / 2, place[1] + height / 2)
        where = "outside"
        for band, boxes in bands.items():
            if any(box[0] <= centre[0] < box[2] and box[1] <= centre[1] < box[3] for box in boxes):
                where = band
                break
        area[where][unit[name]] += width * height
    if missing:
        sys.exit(f"band density: no LEF size for {', '.join(sorted(missing))}")

    report = {}
    print(f"{'band':18} {'free um2':>10} {'cells um2':>10} {'density':>8}  largest units (um2)")
    for band, boxes in list(bands.items()) + [("outside", [])]:
        room = sum(free_area(free, outline["core"], box, step) for box in boxes)
        cell_area = sum(value for key, value in area[band].items() if key != "fill and taps")
        units = sorted(((value, key) for key, value in area[band].items() if key != "fill and taps"), reverse=True)
        density = cell_area / room if room > 0 else 0.0
        report[band] = {"free_um2": round(room), "cells_um2": round(cell_area), "density": round(density, 3),
                        "units": {key: round(value) for value, key in units}}
        top = ", ".join(f"{key} {value:,.0f}" for value, key in units[:5])
        print(f"{band:18} {room:10,.0f} {cell_area:10,.0f} {density:8.3f}  {top}")
    totals = collections.defaultdict(float)
    for band in area.values():
        for key, value in band.items():
            totals[key] += value
    print()
    print("unit area (um2), with its share by band")
    for key, value in sorted(totals.items(), key=lambda item: -item[1]):
        shares = ", ".join(f"{band} {area[band][key] / value:.0%}" for band in area
                           if value and area[band][key] / value >= 0.05)
        print(f"  {key:16} {value:10,.0f}  {shares}")
    report["units"] = {key: round(value) for key, value in totals.items()}
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(report, handle, indent=1)


if __name__ == "__main__":
    main()
