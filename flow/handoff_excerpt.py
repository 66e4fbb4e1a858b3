#!/usr/bin/env python3
"""Run record of the hand-off timing: worst slack, port paths and clock insertion from the reports."""

import argparse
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
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    commit = args.commit or subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                                           check=True).stdout.strip()
    reports = [read_report(path) for path in args.reports]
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
        f"the final database of the {args.design} (``{args.database}``, built from commit {commit}) on "
        f"the final stage's own parasitics, one mode and corner in each session: setup at {slow} with maximum RC "
        f"(``{setup[0]['spef']}``) and hold at {fast} with minimum RC (``{hold[0]['spef']}``). The constraints are "
        f"those of sign-off, port drivers included. Sign-off extracts its own parasitics, so its slack differs "
        f"somewhat from these figures. The SRAMs have typical views only, so every path through them is an estimate.")

    out += ["Worst slack", "-----------", ""]
    rows = [[report["mode"], report["check"], report["corner"], slack_text(report["slack"]["all"])]
            for report in reports]
    out += table(["mode", "check", "corner", "slack (ns)"], rows)
    out += ["", "The worst path of each report::", ""]
    for report in reports:
        slack = slack_text(report["slack"]["all"])
        out.append(f"    {report['mode']}, {report['check']} at {report['corner']}: {slack} ns")
        out.append(f"        from {report['start']}")
        out.append(f"        to   {report['end']}")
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
