#!/usr/bin/env python3
"""The routed top's tap reports, one for each corner, held to the pending list.

A figure over its limit needs the row routed-taps-LEVEL-CORNER-FIGURE, the
figure named as in the report in lower case with dashes and without the
count in parentheses (port registers, top (12) at SS is
routed-taps-ccc_top-ss-port-registers-top), whose bound in ps it keeps. A
figure that the report could not read fails whatever the list says.
"""
import re
import sys

import pending

HEADER = re.compile(r"^clock figure, (\w+) corner\s+ps\s+limit$")
LINE = re.compile(r"^(?P<figure>\S.*?)\s+(?P<value>-?\d+\.\d+|-)(?:\s+(?P<limit>\d+(?:\.\d+)?))?"
                  r"(?:\s+(?P<verdict>over|cannot be read))?\s*$")


def slug(figure):
    return re.sub(r"[^a-z0-9_]+", "-", re.sub(r"\([^)]*\)", "", figure.lower())).strip("-")


def read_report(level, path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise SystemExit(f"{level}: tap report unreadable: {error}")
    header = HEADER.match(lines[0]) if lines else None
    if not header:
        raise SystemExit(f"{path}: no header line")
    corner = header.group(1)
    figures = []
    for line in lines[1:]:
        match = LINE.match(line)
        if not match:
            raise SystemExit(f"{path}: unreadable line '{line}'")
        shown = match.group("value")
        value = None if shown == "-" else float(shown)
        limit = match.group("limit")
        bad = match.group("verdict") is not None or value is None or (limit is not None and value > float(limit))
        if limit is None and not bad:
            continue
        figures.append(pending.Figure(f"routed-taps-{level}-{corner}-{slug(match.group('figure'))}",
                                      f"{level} {corner}: {match.group('figure')}", value, shown, "ps", bad))
    if not figures:
        raise SystemExit(f"{path}: no figures")
    return figures


def main():
    if len(sys.argv) < 4:
        raise SystemExit("usage: routed_taps.py LEVEL PENDING REPORT...")
    level, pending_path, reports = sys.argv[1], sys.argv[2], sys.argv[3:]
    figures = []
    for path in reports:
        figures += read_report(level, path)
    keys = [figure.key for figure in figures]
    if len(set(keys)) != len(keys):
        raise SystemExit(f"{level}: two figures of the tap reports share a name")
    sys.exit(1 if pending.judge(pending_path, f"routed-taps-{level}", figures) else 0)


if __name__ == "__main__":
    main()
