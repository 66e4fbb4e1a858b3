#!/usr/bin/env python3
"""Failing setup endpoints of a stage by unit and path class, from flow/path_classes.tcl."""
import argparse
import collections
import re

# First rule that matches names the class: (class, startpoint pattern, endpoint pattern)
RULES = [
    ("reset", r"^(rst_n|presetn)$|reset_sync", r""),
    ("reset", r"", r"/(RESET_B|SET_B)$"),
    ("hit port", r"^hit_", r""),
    ("hit port", r"", r"^hit_"),
    ("track port", r"^trk_", r""),
    ("track port", r"", r"^trk_"),
    ("APB port", r"^apb_", r""),
    ("APB port", r"", r"^apb_"),
    ("clock-gate enable", r"", r"/GATE$|/SCE$"),
    ("search step address", r"", r"u_[xs]bank.*u_macro/"),
    ("search step half-cycle return", r"u_xbank.*u_macro/", r"u_search_core"),
    ("SRAM read, other", r"u_[xs]bank.*u_macro/", r""),
    ("triplet former bound adders", r"", r"u_triplet_former\.(bound_|p[0-9]_)"),
    ("triplet former, other", r"", r"u_triplet_former"),
    ("lane prediction", r"", r"u_lane\.pred_"),
    ("search lane, other", r"", r"u_search_core"),
    ("histogram decode and max tree", r"", r"u_y_hist"),
    ("stereo projector products", r"", r"u_stereo_proj"),
]


def classify(start, end, start_clock, end_clock):
    if start_clock and end_clock and start_clock != end_clock:
        return "crossing"
    for name, start_pattern, end_pattern in RULES:
        if start_pattern and not re.search(start_pattern, start):
            continue
        if end_pattern and not re.search(end_pattern, end):
            continue
        return name
    return "other: " + end.split(".")[0].split("/")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--examples", type=int, default=1)
    args = parser.parse_args()

    classes = collections.defaultdict(list)
    with open(args.report) as report:
        for line in report:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                raise SystemExit(f"unparsed line: {line!r}")
            slack, start, end, start_clock, end_clock = fields
            classes[classify(start, end, start_clock, end_clock)].append((float(slack), start, end))

    total = sum(len(paths) for paths in classes.values())
    print(f"{total} failing endpoints")
    print(f"{'class':34} {'endpoints':>9} {'worst ns':>9} {'TNS ns':>9}  worst path")
    for name, paths in sorted(classes.items(), key=lambda item: min(p[0] for p in item[1])):
        paths.sort()
        worst = paths[0]
        print(f"{name:34} {len(paths):9d} {worst[0]:9.3f} {sum(p[0] for p in paths):9.1f}  {worst[1]} -> {worst[2]}")
        for slack, start, end in paths[1:args.examples]:
            print(f"{'':34} {'':9} {slack:9.3f} {'':9}  {start} -> {end}")


if __name__ == "__main__":
    main()
