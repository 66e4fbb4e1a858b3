#!/usr/bin/env python3
"""Run record of the hand-off timing: worst slack beside the final stage's and sign-off's, port paths and clock
insertion from the reports."""

import argparse
import os
import re
import subprocess
import sys
import textwrap

INTERFACES = ["hit_in", "hit_out", "trk_in", "trk_out", "apb_in", "apb_out", "scan_in", "scan_out"]


def read_report(path):
    with open(path) as report_file:
        lines = report_file.read().splitlines()
    heading = re.match(r"mode (\S+), (setup|hold) at (\S+), parasitics (\S+)", lines[0])
    if not heading:
        sys.exit(f"{path}: no heading line")
    mode, check, corner, spef = heading.groups()
    report = {"mode": mode, "check": check, "corner": corner, "spef": spef, "slack": {}, "insertion": {}}
    for line in lines[1:]:
        slack = re.match(r"slack (\S+)\s+(\S+)", line)
        if slack:
            label, value = slack.groups()
            report["slack"][label] = None if value == "none" else float(value)
            if label == "all":
                report["start"], report["end"] = line.split()[3], line.split()[5]
        insertion = re.match(r"insertion (\S+)\s+registers\s+(\d+)\s+least\s+(\S+)\s+mean\s+(\S+)\s+most\s+(\S+)", line)
        if insertion:
            clock, count, least, mean, most = insertion.groups()
            report["insertion"][clock] = (int(count), float(least), float(mean), float(most))
    for label in ["all"] + INTERFACES:
        if label not in report["slack"]:
            sys.exit(f"{path}: no slack line for {label}")
    return report


def read_paths(path):
    """Worst path of a report of report_checks: (slack, start, end). A report without paths or with a path whose slack
    line is missing stops the record."""
    try:
        with open(path) as report_file:
            lines = report_file.read().splitlines()
    except OSError as error:
        sys.exit(f"{path}: {error.strerror}")
    paths = []
    start = end = None
    for line in lines:
        point = re.match(r"(Startpoint|Endpoint): (\S+)", line)
        if point:
            if point.group(1) == "Startpoint":
                if start is not None:
                    sys.exit(f"{path}: a path from {start} has no slack line")
                start = point.group(2)
            else:
                end = point.group(2)
            continue
        slack = re.match(r"\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", line)
        if slack:
            if start is None or end is None:
                sys.exit(f"{path}: a slack line outside a path")
            paths.append((float(slack.group(1)), start, end))
            start = end = None
    if start is not None:
        sys.exit(f"{path}: a path from {start} has no slack line")
    if not paths:
        sys.exit(f"{path}: no path")
    return min(paths)


def worst_path(report, path):
    """The worst path of a report of this flow, which must agree with its own summary line."""
    worst = read_paths(path)
    if report["slack"]["all"] is None or abs(worst[0] - report["slack"]["all"]) > 0.0015:
        sys.exit(f"{path}: the worst path's slack differs from the summary line")
    return worst


def read_check(path):
    with open(path) as log_file:
        text = log_file.read()
    found = re.search(r"worst slack max (\S+)", text)
    if not found:
        sys.exit(f"{path}: no worst slack line")
    mode = re.search(r"check_(\w+)\.log$", path).group(1)
    return mode, float(found.group(1))


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def paragraph(text):
    return textwrap.wrap(text, 118, break_on_hyphens=False) + [""]


def slack_text(value):
    return "no path" if value is None else f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--commit", help="commit that the database was built from; default the checkout's HEAD")
    parser.add_argument("--reports", nargs="+", required=True)
    parser.add_argument("--checks", nargs="*", default=[])
    parser.add_argument("--final-reports", nargs="+", required=True,
                        help="the same reports on the final stage's own parasitics")
    parser.add_argument("--signoff", required=True, help="sign-off's timing folder, MODE/CORNER/setup.rpt and hold.rpt")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    commit = args.commit or subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                                           check=True).stdout.strip()
    reports = [read_report(path) for path in args.reports]
    for report, path in zip(reports, args.reports):
        report["worst"] = worst_path(report, path)
    final = {}
    for path in args.final_reports:
        report = read_report(path)
        final[report["mode"], report["check"], report["corner"]] = worst_path(report, path)
    signoff = {}
    for report in reports:
        key = report["mode"], report["check"], report["corner"]
        if key not in final:
            sys.exit(f"no report of {' '.join(key)} on the final stage's parasitics")
        signoff[key] = read_paths(os.path.join(args.signoff, key[0], key[2], f"{key[1]}.rpt"))
    setup = [report for report in reports if report["check"] == "setup"]
    hold = [report for report in reports if report["check"] == "hold"]
    if not setup or not hold:
        sys.exit("needs a setup and a hold report")
    slow = setup[0]["corner"]
    fast = hold[0]["corner"]

    title = f"Hand-off timing of the {args.design}"
    out = [title, "=" * len(title), ""]
    out += paragraph(
        f"This file is written by ``flow/handoff_excerpt.py`` from the timing reports of ``make handoff``. They time "
        f"the final database of the {args.design} (``{args.database}``, built from commit {commit}) on the hand-off "
        f"parasitics, one mode and corner in each session: setup at {slow} with maximum RC (``{setup[0]['spef']}``) "
        f"and hold at {fast} with minimum RC (``{hold[0]['spef']}``). OpenROAD's extractor writes them from the final "
        f"DEF with the kit's rules and cut resistances, as sign-off extracts them. The constraints are those of "
        f"sign-off, port drivers included. The SRAMs have typical views only, so every path through them is an "
        f"estimate.")

    out += ["Worst slack", "-----------", ""]
    out += paragraph(
        f"Worst slack in ns of the hand-off reports, beside the same reports on the final stage's own parasitics "
        f"(``{args.final_reports[0]}`` and the like) and sign-off's reports (``{args.signoff}``), which extract "
        f"afresh.")
    rows = []
    for report in reports:
        key = report["mode"], report["check"], report["corner"]
        rows.append(list(key) + [f"{final[key][0]:.3f}", f"{report['worst'][0]:.3f}", f"{signoff[key][0]:.3f}"])
    out += table(["mode", "check", "corner", "final stage", "hand-off", "sign-off"], rows)
    out += ["", "The worst path of each::", ""]
    for report in reports:
        key = report["mode"], report["check"], report["corner"]
        out.append(f"    {key[0]}, {key[1]} at {key[2]}")
        for label, (slack, start, end) in [("final stage", final[key]), ("hand-off", report["worst"]),
                                           ("sign-off", signoff[key])]:
            out.append(f"        {label + ':':13}{slack:7.3f}  {start}")
            out.append(f"        {'':13}{'':7}  -> {end}")
        out.append("")

    out += ["Port paths", "----------", ""]
    out += paragraph("Worst slack in ns from an interface's inputs to the registers (in) and from the registers to "
                     "its outputs (out).")
    header = ["ports"] + [f"{report['mode']} {report['check']}" for report in reports]
    rows = [["``{}_`` {}".format(*label.split("_"))] + [slack_text(report["slack"][label]) for report in reports]
            for label in INTERFACES]
    out += table(header, rows)

    out += ["", "Clock insertion", "---------------", ""]
    out += paragraph("Latency of the rising edge at the registers in ns, midway between its early and late arrival, "
                     "with clock gates and SRAMs left out.")
    rows = []
    for report in [setup[0], hold[0]]:
        for clock, (count, least, mean, most) in report["insertion"].items():
            rows.append([clock, report["corner"], f"{count:,}", f"{least:.3f}", f"{mean:.3f}", f"{most:.3f}"])
    out += table(["clock", "corner", "registers", "least", "mean", "most"], rows)

    if args.checks:
        out += ["", "Views read back", "---------------", ""]
        out += paragraph(
            f"Each mode's hand-off SDC was read in a fresh session with the hand-off netlist, the {slow} cells and "
            f"the hand-off SPEF of that corner. Every query of the SDC found its objects, and the LEF, Liberty and "
            f"netlist agree on the pins. The hand-off SDC has no port drivers, so where the worst path starts at an "
            f"input port its slack differs from the report's.")
        rows = []
        for mode, slack in (read_check(path) for path in args.checks):
            report = next(report for report in setup if report["mode"] == mode)
            start = report["start"]
            rows.append([mode, f"{slack:.3f}", slack_text(report["slack"]["all"]),
                         start if "/" not in start else "register"])
        out += table(["mode", "hand-off SDC (ns)", "report (ns)", "worst path starts at"], rows)

    with open(args.out, "w") as out_file:
        out_file.write("\n".join(out).rstrip() + "\n")


if __name__ == "__main__":
    main()
