#!/usr/bin/env python3
"""Share of each threshold among the standard cells of a netlist or DEF; SLVT is held to its limit."""
import collections
import re
import sys

THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def count(path):
    text = open(path).read()
    if path.endswith(".def"):
        section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
        masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section, re.M)
    else:
        masters = re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", text, re.M)
    counts = collections.Counter()
    for master in masters:
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
        if match and not PHYSICAL.match(master):
            counts[THRESHOLDS[match.group(1)]] += 1
    return counts


def shares(path):
    counts = count(path)
    total = sum(counts.values())
    if not total:
        sys.exit(f"{path}: no standard cells")
    return counts, total, {vt: counts[vt] / total for vt in THRESHOLDS.values()}


def describe(counts, total, fractions):
    return " ".join(f"{vt} {counts[vt]} ({100 * share:.1f}%)" for vt, share in fractions.items()) + f" of {total} cells"


def main():
    path, limit = sys.argv[1], float(sys.argv[2])
    counts, total, fractions = shares(path)
    print(describe(counts, total, fractions))
    if fractions["SLVT"] > limit:
        print(f"FAIL SLVT {100 * fractions['SLVT']:.1f}% is over {100 * limit:.0f}%")
        sys.exit(1)


if __name__ == "__main__":
    main()
