#!/usr/bin/env python3
"""The routed level's own checks, hold-cell share and SLVT share, held to the pending list.

A share over its limit needs the row routed-check-LEVEL-hold-share or
routed-check-LEVEL-slvt-share, whose bound in percent it keeps.
"""
import sys

import hold_share
import pending
import vt_mix


def main():
    if len(sys.argv) != 7:
        raise SystemExit("usage: routed_check.py LEVEL HOLD_REPORT LAYOUT HOLD_LIMIT_PCT SLVT_LIMIT PENDING")
    level, hold_report, layout, hold_limit, slvt_limit, pending_path = sys.argv[1:]
    hold_limit = float(hold_limit)
    slvt_limit = float(slvt_limit)
    prefix = f"routed-check-{level}"

    hold = hold_share.measure(level, hold_report)
    print(hold_share.describe(level, hold, hold_limit))
    counts, total, fractions = vt_mix.shares(layout)
    print(f"{level}: " + vt_mix.describe(counts, total, fractions))

    # figures are judged as printed, so that a row's bound compares with the report
    hold_pct = round(hold["share"], 2)
    slvt_pct = round(100 * fractions["SLVT"], 1)
    figures = [
        pending.Figure(f"{prefix}-hold-share", f"{level}: hold-cell share", hold_pct, f"{hold_pct:.2f}", "%",
                       hold["share"] >= hold_limit),
        pending.Figure(f"{prefix}-slvt-share", f"{level}: SLVT share", slvt_pct, f"{slvt_pct:.1f}", "%",
                       fractions["SLVT"] > slvt_limit),
    ]
    sys.exit(1 if pending.judge(pending_path, prefix, figures) else 0)


if __name__ == "__main__":
    main()
