#!/usr/bin/env python3
"""Holds flat timing to the pending list.

Every kind of path of every mode and corner gives a setup and a hold figure.
A negative one needs its row, flat-timing-TOP-MODE-CORNER-KIND-SIDE, whose
bound in ps it keeps; a row over a figure that passes fails as stale.
"""
import re
import sys

import flat_summary
import pending


def main():
    if len(sys.argv) < 3:
        raise SystemExit("usage: flat_gate.py PENDING REPORT...")
    pending_path, reports = sys.argv[1], sys.argv[2:]
    figures = []
    top = None
    for report in reports:
        try:
            top, mode, corner, _, kinds, _ = flat_summary.read_report(flat_summary.pathlib.Path(report))
        except (OSError, flat_summary.Unreadable) as fault:
            raise SystemExit(f"{report}: {fault}")
        for kind, sides in kinds.items():
            for side, name in (("max", "setup"), ("min", "hold")):
                slack, ends, failing, group = sides[side]
                if not ends:
                    continue
                key = f"flat-timing-{top}-{mode}-{corner}-{re.sub(r'[^a-z]+', '-', kind)}-{name}"
                label = f"{mode} {corner}, {kind}, {name} slack"
                if slack is None:
                    figures.append(pending.Figure(key, label, None, "-", "ps", True, lower_is_worse=True))
                    continue
                shown = f"{slack:.1f}"
                if failing:
                    label += f" ({failing} of {ends} endpoints)"
                figures.append(pending.Figure(key, label, slack, shown, "ps", slack < 0, lower_is_worse=True))
    if top is None:
        raise SystemExit("no flat timing report given")
    sys.exit(1 if pending.judge(pending_path, f"flat-timing-{top}", figures) else 0)


if __name__ == "__main__":
    main()
