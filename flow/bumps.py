#!/usr/bin/env python3
"""Writes the top's supply feed points, its bump array on the M9 straps, into the
[power] table of the top's sign-off configuration, between its two marker lines.

The M9 straps of the grid (flow/grid_top.tcl) stand every MESH_PITCH um from
the core's edge, VSS at OFFSET and VDD 2.6 um east of it (1.6 um wide, with
1 um between them). Each supply has a bump on every second of its straps, VDD on the even
ones and VSS on the odd, so that the two alternate along the die, in ROWS
rows spread evenly over the die's height.
"""
import argparse
import pathlib
import re
import sys

BEGIN = "# bumps: written by flow/bumps.py, not by hand"
END = "# end of bumps"


def points(first, pitch, count, rows, height, parity):
    xs = [first + pitch * k for k in range(count) if k % 2 == parity]
    ys = [height * (2 * r + 1) / (2 * rows) for r in range(rows)]
    return [(x, y) for x in xs for y in ys]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config")
    parser.add_argument("--die", nargs=2, type=float, required=True, help="width and height in um")
    parser.add_argument("--pitch", type=float, default=21.6)
    parser.add_argument("--offset", type=float, default=4.0)
    parser.add_argument("--core-margin", type=float, default=1.08)
    parser.add_argument("--rows", type=int, default=6)
    args = parser.parse_args()

    width, height = args.die
    vss_first = args.core_margin + args.offset
    vdd_first = vss_first + 2.6
    table = {}
    for net, first, parity in (("VDD", vdd_first, 0), ("VSS", vss_first, 1)):
        count = int((width - args.core_margin - 0.8 - first) // args.pitch) + 1
        feeds = points(first, args.pitch, count, args.rows, height, parity)
        table[net] = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in feeds)

    path = pathlib.Path(args.config)
    text = path.read_text()
    block = "\n".join([BEGIN] + [f"sources.{net} = [{feeds}]" for net, feeds in table.items()] + [END])
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END), re.S)
    if not pattern.search(text):
        sys.exit(f"bumps.py: {path} has no lines '{BEGIN}' and '{END}'")
    path.write_text(pattern.sub(lambda _: block, text))
    print(f"{path}: " + ", ".join(f"{net} {feeds.count('[')} feed points" for net, feeds in table.items()))


if __name__ == "__main__":
    main()
