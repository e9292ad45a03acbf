#!/usr/bin/env python3
"""Holds a level's hold buffers to their share of the cell area.

Reads the hold-cell report that the routed stage writes (reports.tcl,
report_hold_cells) and fails when the share is over the limit, or when a
line of the report is missing or cannot be read.
"""
import re
import sys


def measure(level, report):
    try:
        text = open(report).read()
    except OSError as error:
        raise SystemExit(f"{level}: hold-cell report unreadable: {error}")
    figures = {}
    for key, pattern in (("count", r"^hold cells (\d+)$"),
                         ("hold", r"^hold cell area ([\d.]+) um2$"),
                         ("cells", r"^cell area ([\d.]+) um2$"),
                         ("share", r"^share of cell area ([\d.]+) %$")):
        match = re.search(pattern, text, re.M)
        if not match:
            raise SystemExit(f"{level}: no line for {key} in {report}")
        figures[key] = float(match.group(1))
    if figures["cells"] <= 0:
        raise SystemExit(f"{level}: cell area {figures['cells']} um2 in {report}")
    share = 100.0 * figures["hold"] / figures["cells"]
    if abs(share - figures["share"]) > 0.01:
        raise SystemExit(f"{level}: the report's share {figures['share']} % is not its areas' {share:.2f} %")
    figures["share"] = share
    return figures


def describe(level, figures, limit):
    verdict = "within" if figures["share"] < limit else "over"
    return (f"{level}: hold buffers {int(figures['count'])}, {figures['hold']:.1f} of {figures['cells']:.1f} um2, "
            f"{figures['share']:.2f} % of cell area, {verdict} {limit:g} %")


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: hold_share.py LEVEL REPORT LIMIT_PCT")
    level, report, limit = sys.argv[1], sys.argv[2], float(sys.argv[3])
    figures = measure(level, report)
    print(describe(level, figures, limit))
    if figures["share"] >= limit:
        sys.exit(1)


if __name__ == "__main__":
    main()
