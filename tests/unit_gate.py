#!/usr/bin/env python3
"""Holds the unit benches to the pending list.

A bench passes when the simulator ends it with success. A failing bench is
let through only where every error line it prints is a rate below its goal,
each of which signoff/pending lists as unit-BENCH-CASE-DIRECTION with a
bound that the rate is no worse than.
"""
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "flow"))
import pending  # noqa: E402

RATE = re.compile(r"^\d+: error: (.+?): (spills|fills) at (\d+(?:\.\d+)?)% of one context every \d+ cycles$")
ERROR = re.compile(r"error", re.I)
SUMMARY = re.compile(r"^FAIL, \d+ errors?$")


def main():
    if len(sys.argv) < 5 or sys.argv[3] != "--failed":
        raise SystemExit("usage: unit_gate.py PENDING LOG_DIR --failed 'BENCH...' BENCH...")
    pending_path, log_dir = sys.argv[1], pathlib.Path(sys.argv[2])
    failing, benches = sys.argv[4].split(), sys.argv[5:]
    failed = False
    for bench in benches:
        prefix = f"unit-{bench}"
        path = log_dir / f"{bench}.log"
        if not path.is_file():
            print(f"{bench}: no log, FAILED")
            failed = True
            continue
        lines = path.read_text().splitlines()
        figures = []
        other = []
        if bench in failing:
            for line in lines:
                rate = RATE.match(line)
                if rate:
                    case = re.sub(r"\W+", "-", rate.group(1).strip()).strip("-")
                    figures.append(pending.Figure(f"{prefix}-{case}-{rate.group(2)}", f"{bench}: {rate.group(1)}, {rate.group(2)}",
                                                  float(rate.group(3)), rate.group(3), "%", True, lower_is_worse=True))
                elif ERROR.search(line) and "warning" not in line and not SUMMARY.match(line):
                    other.append(line)
        for line in other:
            print(f"{bench}: {line.strip()}, FAILED")
            failed = True
        if bench in failing and not figures:
            print(f"{bench}: failed with no rate error read, FAILED")
            failed = True
        if pending.judge(pending_path, prefix, figures):
            failed = True
        if bench not in failing:
            print(f"{bench}: pass")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
