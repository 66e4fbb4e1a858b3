#!/usr/bin/env python3
"""Die and core outline from the area of the scan netlist at the target utilization."""

import argparse
import json
import math
import re
import sys

ROW_HEIGHT = 2.72
SITE_WIDTH = 0.46


def lef_sizes(paths):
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


def scan_twin(master):
    """Name of the cell that the scan swap puts in place of a flop."""
    match = re.fullmatch(r"sky130_fd_sc_hd__(e?)(df[a-z]+_\d+)", master)
    if not match:
        return master
    return f"sky130_fd_sc_hd__s{match.group(1)}{match.group(2)}"


def read_netlist(path):
    masters = {}
    ports = []
    cell = re.compile(r"^\s*(sky130_\w+)\s+\S+\s*\(")
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")
    with open(path) as netlist:
        for line in netlist:
            found = cell.match(line)
            if found:
                masters[found.group(1)] = masters.get(found.group(1), 0) + 1
                continue
            found = declaration.match(line)
            if found:
                direction, high, low, name = found.groups()
                width = abs(int(high) - int(low)) + 1 if high is not None else 1
                ports.append({"name": name, "direction": direction, "width": width})
    return masters, ports


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--aspect", type=float, required=True, help="core width over height")
    parser.add_argument("--margin", type=float, required=True)
    parser.add_argument("--site", required=True)
    parser.add_argument("--core-size", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="fixed core size in um; the utilization is then only reported")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    masters, ports = read_netlist(args.netlist)

    # Area of the scan netlist: every flop counts as its scan twin
    cell_area = 0.0
    macro_area = 0.0
    macros = {}
    for master, count in masters.items():
        twin = scan_twin(master)
        if twin not in sizes:
            sys.exit(f"floorplan: no LEF size for {twin}")
        width, height = sizes[twin]
        if height > ROW_HEIGHT + 1e-6:
            macro_area += count * width * height
            macros[master] = count
        else:
            cell_area += count * width * height

    if args.core_size:
        core_width = snap_up(args.core_size[0], SITE_WIDTH)
        core_height = snap_up(args.core_size[1], ROW_HEIGHT)
    else:
        core_area = (cell_area + macro_area) / (args.utilization / 100.0)
        core_width = snap_up(math.sqrt(core_area * args.aspect), SITE_WIDTH)
        core_height = snap_up(core_area / core_width, ROW_HEIGHT)
    margin_x = snap_up(args.margin, SITE_WIDTH)
    margin_y = snap_up(args.margin, ROW_HEIGHT)
    die = [0.0, 0.0, round(core_width + 2 * margin_x, 3), round(core_height + 2 * margin_y, 3)]
    core = [round(margin_x, 3), round(margin_y, 3), round(margin_x + core_width, 3), round(margin_y + core_height, 3)]

    with open(args.tcl, "w") as tcl:
        tcl.write("# Outline from the scan netlist, written by flow/floorplan.py\n")
        tcl.write(f"initialize_floorplan -site {args.site} -die_area {{{' '.join(map(str, die))}}} "
                  f"-core_area {{{' '.join(map(str, core))}}}\n")

    summary = {
        "die": die,
        "core": core,
        "cell_area": round(cell_area, 2),
        "macro_area": round(macro_area, 2),
        "utilization": round(100.0 * (cell_area + macro_area) / (core_width * core_height), 3),
        "target_utilization": args.utilization,
        "aspect": round(core_width / core_height, 4),
        "target_aspect": args.aspect,
        "macros": macros,
        "ports": ports,
    }
    with open(args.json, "w") as out:
        json.dump(summary, out, indent=1)
    print(f"floorplan: cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, core {core_width:.2f} x "
          f"{core_height:.2f} um, utilization {summary['utilization']:.2f}%")


if __name__ == "__main__":
    main()
