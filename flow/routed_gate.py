#!/usr/bin/env python3
"""Holds a routed level's router markers, antenna and wiring faults and slack to the pending list.

Each bad figure needs its own row, routed-gate-LEVEL-FIGURE, whose bound it
keeps. The sign-off command's rows (LEVEL:slack:setup and the like) waive
nothing here, since the flow's figures are not sign-off's.
"""
import re
import sys

import pending

FIGURES = (
    ("router-markers", "router markers", "routed_checks.txt", r"^router violations (\d+)$", ""),
    ("antenna-faults", "antenna faults", "routed_checks.txt", r"^antenna violations (\d+)$", ""),
    ("wiring-faults", "wiring faults", "routed_checks.txt", r"^wiring faults (\d+)$", ""),
    ("setup", "setup slack", "routed_wns.txt", r"^worst slack max (\S+)$", "ps"),
    ("hold", "hold slack", "routed_hold.txt", r"^worst slack min (\S+)$", "ps"),
)


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: routed_gate.py LEVEL REPORTS PENDING")
    level, reports, pending_path = sys.argv[1:]
    prefix = f"routed-gate-{level}"

    figures = []
    for name, label, report, pattern, unit in FIGURES:
        try:
            text = open(f"{reports}/{report}").read()
        except OSError as error:
            raise SystemExit(f"{level}: {report} unreadable: {error}")
        match = re.search(pattern, text, re.M)
        if not match:
            raise SystemExit(f"{level}: no line for {label} in {report}")
        try:
            value = float(match.group(1))
        except ValueError:
            raise SystemExit(f"{level}: {label} '{match.group(1)}' in {report} is no number")
        slack = unit == "ps"
        bad = value < 0 if slack else value > 0
        figures.append(pending.Figure(f"{prefix}-{name}", f"{level}: {label}", value, match.group(1), unit, bad,
                                      lower_is_worse=slack))

    sys.exit(1 if pending.judge(pending_path, prefix, figures) else 0)


if __name__ == "__main__":
    main()
