#!/usr/bin/env python3
"""Writes the top's supply feed points, its bump pads on the M9 straps, into the
[power] table of the top's sign-off configuration, between its two marker lines.

The M9 straps of the grid (flow/grid_top.tcl), MESH_TOP_WIDTH wide, stand
every MESH_PITCH um, VSS at MESH_OFFSET_X from the core's edge and VDD one width and spacing east of
it. The bumps stand in ROWS rows spread evenly over the die's height, and
along a row VDD and VSS bumps alternate every PAIRS strap pairs, each centred
on a strap of its own supply. A bump's pad lands on every strap of its supply
that lies wholly under the pad, so each of those straps gets feed points
along the pad's height.
"""
import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import design  # noqa: E402

BEGIN = "# bumps: written by flow/bumps.py, not by hand"
END = "# end of bumps"


def feeds(centres, pitch, width, pad, step, rows, height, low, high):
    """Feed points of the bumps centred on the straps at centres."""
    half = pad / 2
    ys = [height * (2 * row + 1) / (2 * rows) for row in range(rows)]
    count = int((pad - width) // step)
    offsets = [-(pad - width) / 2 + (pad - width) * k / count for k in range(count + 1)]
    points = []
    for centre in centres:
        if centre - half < low or centre + half > high:
            continue
        straps = [centre + pitch * k for k in range(-int(half // pitch) - 1, int(half // pitch) + 2)]
        straps = [x for x in straps if x - width / 2 >= centre - half and x + width / 2 <= centre + half]
        for y in ys:
            points.extend((x, y + offset) for x in straps for offset in offsets)
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config")
    parser.add_argument("--die", nargs=2, type=float, required=True, help="width and height in um")
    parser.add_argument("--pairs", type=int, default=4, help="strap pairs from a bump to the next of the other supply")
    parser.add_argument("--pad", type=float, default=16.0, help="pad width in um")
    parser.add_argument("--step", type=float, default=1.8, help="feed points' spacing along a strap in um")
    parser.add_argument("--rows", type=int, default=6)
    args = parser.parse_args()

    pitch = design.setting("MESH_PITCH")
    width = design.setting("MESH_TOP_WIDTH")
    spacing = design.setting("MESH_SPACING")
    margin = design.setting("CORE_MARGIN")
    die_width, die_height = args.die
    vss_first = margin + design.setting("MESH_OFFSET_X")
    vdd_first = vss_first + width + spacing
    straps = int((die_width - margin - vss_first) // pitch) + 1
    table = {}
    for net, first, parity in (("VDD", vdd_first, 0), ("VSS", vss_first, 1)):
        centres = [first + pitch * k for k in range(straps) if k % args.pairs == 0 and (k // args.pairs) % 2 == parity]
        points = feeds(centres, pitch, width, args.pad, args.step, args.rows, die_height, margin, die_width - margin)
        table[net] = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points)

    path = pathlib.Path(args.config)
    text = path.read_text()
    block = "\n".join([BEGIN] + [f"sources.{net} = [{points}]" for net, points in table.items()] + [END])
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END), re.S)
    if not pattern.search(text):
        sys.exit(f"bumps.py: {path} has no lines '{BEGIN}' and '{END}'")
    path.write_text(pattern.sub(lambda _: block, text))
    print(f"{path}: " + ", ".join(f"{net} {points.count('[')} feed points" for net, points in table.items()))


if __name__ == "__main__":
    main()
