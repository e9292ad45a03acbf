#!/usr/bin/env python3
"""Holds a routed level to its flow's own reports.

Fails on router markers, antenna or wiring faults, or negative setup or hold
slack that the pending list does not name for the level, and on a report that
is missing or has no line for a figure. A miss that the flow's reports show
and sign-off does not is listed under routed-gate-LEVEL, since a sign-off key
with nothing failing under it fails the sign-off.
"""
import re
import sys

FIGURES = (
    ("router markers", "routed_checks.txt", r"^router violations (\d+)$", "routing"),
    ("antenna faults", "routed_checks.txt", r"^antenna violations (\d+)$", "antenna"),
    ("wiring faults", "routed_checks.txt", r"^wiring faults (\d+)$", "routing"),
    ("setup slack (ps)", "routed_wns.txt", r"^worst slack max (\S+)$", "slack:setup"),
    ("hold slack (ps)", "routed_hold.txt", r"^worst slack min (\S+)$", "slack:hold"),
)


def pending_keys(path):
    keys = []
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split(None, 1)
        if len(fields) < 2:
            raise SystemExit(f"{path}:{number}: a pending row needs a key and a reason")
        keys.append(fields[0])
    return keys


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: routed_gate.py LEVEL REPORTS PENDING")
    level, reports, pending = sys.argv[1:]
    all_keys = pending_keys(pending)
    keys = [key for key in all_keys if key.startswith(level + ":")]
    own = f"routed-gate-{level}"
    failed = False
    for name, report, pattern, check in FIGURES:
        try:
            text = open(f"{reports}/{report}").read()
        except OSError as error:
            raise SystemExit(f"{level}: {report} unreadable: {error}")
        match = re.search(pattern, text, re.M)
        if not match:
            raise SystemExit(f"{level}: no line for {name} in {report}")
        value = float(match.group(1))
        bad = value < 0 if "slack" in name else value > 0
        listed = [key for key in keys if key.startswith(f"{level}:{check}")]
        if not bad:
            verdict = "met"
        elif listed:
            verdict = f"listed as {listed[0]}"
        elif own in all_keys:
            verdict = f"listed as {own}"
        else:
            verdict = "FAILED, not listed"
            failed = True
        print(f"{level}: {name} {match.group(1)}, {verdict}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
