#!/usr/bin/env python3
"""Worst paths of a timing report in one line each: slack, cells, start and end, and their units."""
import re
import sys


def unit(name):
    """The RTL unit of an instance or port name (u_spill.u_packer.x -> u_spill.u_packer)."""
    parts = re.split(r"\.(?![^\[]*\])", name.split("/")[0])
    if len(parts) == 1:
        return parts[0] if parts[0].startswith("u_") else "(port)"
    units = [part for part in parts[:-1] if part.startswith(("u_", "g_"))]
    return ".".join(units) if units else "(top)"


def main():
    text = open(sys.argv[1]).read()
    print(f"{'slack':>8}  {'cells':>5}  start unit -> end unit  (start -> end)")
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        slack = re.search(r"(-?[\d.]+)\s+slack", block)
        cells = len(re.findall(r"^\s+\d+\s+[\d.]+\s+[\d.]+\s+[\d.]+\s+[\d.]+ [v^] \S+/\S+ \(", block, re.M))
        if slack:
            print(f"{float(slack.group(1)):8.2f}  {cells:5d}  {unit(start)} -> {unit(end)}  ({start} -> {end})")


if __name__ == "__main__":
    main()
