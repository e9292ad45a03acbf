#!/usr/bin/env python3
"""Summary of the flat timing reports: worst slack and failing endpoints by kind of path, for each mode and corner."""
import pathlib
import re
import sys

KINDS = ["inside partition", "top", "top to partition", "partition to top",
         "partition to partition", "ports", "port to port"]
TITLE = re.compile(r"^flat timing of (\S+), mode (\S+), corner (\S+)$")
LEVEL = re.compile(r"^(\S+)\s+(\S+)\s+(routed|estimate)\s+(\S+)\s+(\S+)$")
ANNOTATION = re.compile(r"^(\S+)\s+(\d+)\s+(\d+)$")
GROUP = re.compile(r"^(\S+)\s+(.+?)\s+(-|-?\d+\.\d)\s+(\d+)\s+(\d+)\s+(-|-?\d+\.\d)\s+(\d+)\s+(\d+)$")
USAGE = re.compile(r"^read .*; all done (\d+) s, peak (\d+) MB$")


class Unreadable(Exception):
    pass


def section(lines, header):
    """The lines after the one that starts with the header, up to the next blank line."""
    for number, line in enumerate(lines):
        if line.startswith(header):
            rows = []
            for row in lines[number + 1:]:
                if not row.strip():
                    break
                rows.append(row)
            return rows
    raise Unreadable(f"no table headed '{header}'")


def read_report(path):
    lines = path.read_text().splitlines()
    title = TITLE.match(lines[0]) if lines else None
    if not title:
        raise Unreadable("no title line")
    if "end of report" not in lines:
        raise Unreadable("cut short")

    levels = {}
    for row in section(lines, "level "):
        found = LEVEL.match(row)
        if not found:
            raise Unreadable(f"unreadable input line '{row}'")
        levels[found.group(1)] = found.group(3)

    for row in section(lines, "annotation "):
        found = ANNOTATION.match(row)
        if not found:
            raise Unreadable(f"unreadable annotation line '{row}'")
        if int(found.group(2)):
            raise Unreadable(f"{found.group(1)} has {found.group(2)} unannotated drivers")

    kinds = {kind: {"max": [None, 0, 0, ""], "min": [None, 0, 0, ""]} for kind in KINDS}
    for row in section(lines, "group "):
        found = GROUP.match(row)
        if not found or found.group(2) not in kinds:
            raise Unreadable(f"unreadable group line '{row}'")
        group, kind = found.group(1), found.group(2)
        for side, (slack, ends, failing) in (("max", found.group(3, 4, 5)), ("min", found.group(6, 7, 8))):
            total = kinds[kind][side]
            total[1] += int(ends)
            total[2] += int(failing)
            if slack != "-" and (total[0] is None or float(slack) < total[0]):
                total[0] = float(slack)
                total[3] = group

    usage = [USAGE.match(line) for line in lines]
    usage = [found for found in usage if found]
    if not usage:
        raise Unreadable("no run time")
    return title.group(1), title.group(2), title.group(3), levels, kinds, usage[0].groups()


def slack(value):
    return "-" if value is None else f"{value:.1f}"


def main():
    reports = []
    faults = []
    for name in sys.argv[1:]:
        path = pathlib.Path(name)
        try:
            if not path.is_file():
                raise Unreadable("missing")
            reports.append(read_report(path))
        except Unreadable as fault:
            faults.append(f"{name}: {fault}")
    if faults or not reports:
        sys.exit("flat timing reports not read: " + "; ".join(faults or ["none given"]))

    top, _, _, levels, _, _ = reports[0]
    print(f"Flat timing of {top}, worst slack in ps and failing endpoints of all timed")
    estimates = sorted(level for level, source in levels.items() if source == "estimate")
    routed = sorted(level for level, source in levels.items() if source == "routed")
    if estimates:
        print(f"Estimates: {', '.join(estimates)} from the clock stage with wires estimated from placement; "
              f"routed: {', '.join(routed) or 'none'}")
    else:
        print(f"Every level routed and extracted: {', '.join(routed)}")
    print()

    row = "{:<6} {:<6} {:<24} {:>8} {:>15} {:<20} {:>8} {:>15} {:<20}"
    print(row.format("mode", "corner", "paths", "setup", "failing/ends", "worst setup group",
                     "hold", "failing/ends", "worst hold group"))
    for _, mode, corner, _, kinds, _ in reports:
        for kind in KINDS:
            late, early = kinds[kind]["max"], kinds[kind]["min"]
            if not late[1] and not early[1]:
                continue
            print(row.format(mode, corner, kind, slack(late[0]), f"{late[2]}/{late[1]}", late[3],
                             slack(early[0]), f"{early[2]}/{early[1]}", early[3]))
    print()

    print("{:<6} {:<6} {:>10} {:>14}".format("mode", "corner", "time (s)", "memory (MB)"))
    for _, mode, corner, _, _, (seconds, megabytes) in reports:
        print("{:<6} {:<6} {:>10} {:>14}".format(mode, corner, seconds, megabytes))


if __name__ == "__main__":
    main()
