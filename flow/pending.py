#!/usr/bin/env python3
"""Rows of signoff/pending for the project's own checks, and their judgement.

An own row is CHECK-LEVEL-FIGURE followed by a reason that starts with the
bound, in the figure's unit: '-3.00 ps ...', '14.86 % ...', or a bare number
for a count. The row waives that one figure while it is no worse than the
bound. Keys with a colon belong to the sign-off command and are left to it.
"""
import re
import sys

BOUND = re.compile(r"^(-?\d+(?:\.\d+)?)(?: ?(%)| (ps)\b)?")


class Figure:
    def __init__(self, key, label, value, shown, unit, bad, lower_is_worse=False):
        self.key = key
        self.label = label
        self.value = value
        self.shown = shown
        self.unit = unit
        self.bad = bad
        self.lower_is_worse = lower_is_worse

    def within(self, bound):
        if self.value is None:
            return False
        return self.value >= bound if self.lower_is_worse else self.value <= bound


def read_rows(path):
    rows = []
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split(None, 1)
        if len(fields) < 2:
            raise SystemExit(f"{path}:{number}: a pending row needs a key and a reason")
        rows.append((number, fields[0], fields[1].strip()))
    return rows


def bound(reason):
    match = BOUND.match(reason)
    if not match:
        return None, None, None
    return float(match.group(1)), match.group(2) or match.group(3) or "", match.group(1)


def show(number, unit):
    return f"{number} {unit}" if unit else number


def judge(path, prefix, figures):
    """Prints a verdict for every figure and every row under the prefix; True when any fails."""
    figures_by_key = {figure.key: figure for figure in figures}
    bounds = {}
    failed = False

    for number, key, reason in read_rows(path):
        if key != prefix and not key.startswith(prefix + "-"):
            continue
        where = f"{path}:{number}: {key}"
        figure = figures_by_key.get(key)
        value, unit, written = bound(reason)
        if figure is None:
            print(f"{where} names no figure of {prefix}, FAILED")
        elif value is None or unit != figure.unit:
            print(f"{where} does not start with a bound in {figure.unit or 'a bare count'}, FAILED")
        elif key in bounds:
            print(f"{where} lists the figure a second time, FAILED")
        elif not figure.bad:
            print(f"{where} is stale: {figure.label} {show(figure.shown, figure.unit)} passes, FAILED")
        else:
            bounds[key] = (value, written)
            continue
        failed = True

    for figure in figures:
        listed, written = bounds.get(figure.key, (None, None))
        if not figure.bad:
            verdict = "met"
        elif figure.value is None:
            verdict = "FAILED, cannot be read"
        elif listed is None:
            verdict = f"FAILED, not listed as {figure.key}"
        elif figure.within(listed):
            verdict = f"listed as {figure.key} up to {show(written, figure.unit)}"
        else:
            verdict = f"FAILED, worse than {show(written, figure.unit)} listed as {figure.key}"
        if verdict.startswith("FAILED"):
            failed = True
        print(f"{figure.label} {show(figure.shown, figure.unit if figure.value is not None else '')}, {verdict}")
    return failed


def main():
    if len(sys.argv) < 3:
        raise SystemExit("usage: pending.py PENDING PREFIX...")
    path, prefixes = sys.argv[1], sys.argv[2:]
    own = 0
    failed = False
    for number, key, reason in read_rows(path):
        if ":" in key:
            continue
        own += 1
        if not any(key.startswith(prefix + "-") for prefix in prefixes):
            print(f"{path}:{number}: {key} is under no check that reads the pending list, FAILED")
            failed = True
        elif bound(reason)[0] is None:
            print(f"{path}:{number}: {key} does not start its reason with a bound, FAILED")
            failed = True
    print(f"{path}: {own} rows of the project's own checks{', FAILED' if failed else ''}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
