#!/usr/bin/env python3
"""One line of a level's routed figures for the run table, from the reports of the last stages."""
import pathlib
import re
import sys


def number(path, pattern, default="n/a"):
    """The first number after the pattern in a report, or the default when the report is missing."""
    if not path.is_file():
        return default
    found = re.search(pattern + r"\s*(-?[\d.]+)", path.read_text())
    return found.group(1) if found else default


def overflow(path):
    """Tracks over the adjusted capacity, summed over the final congestion report of global routing;
    global routing stops on tracks over the real capacity, so a routed level has none of those."""
    if not path.is_file():
        return "n/a"
    return str(sum(int(value) for value in re.findall(r"congestion:(\d+)", path.read_text())))


def main():
    level, reports = sys.argv[1], pathlib.Path(sys.argv[2])
    figures = [
        ("WNS", number(reports / "routed_wns.txt", r"worst slack max"), "ps"),
        ("TNS", number(reports / "routed_tns.txt", r"tns max"), "ps"),
        ("hold", number(reports / "routed_hold.txt", r"worst slack min"), "ps"),
        ("over adjusted capacity", overflow(reports / "congestion.rpt"), "tracks"),
        ("DRC", number(reports / "routed_checks.txt", r"router violations"), ""),
        ("area", number(reports / "routed_area.txt", r"Design area"), "um2"),
        ("hold cells", number(reports / "routed_hold_cells.txt", r"share of cell area"), "%"),
    ]
    print(f"{level}: " + ", ".join(f"{name} {value}{' ' + unit if unit and value != 'n/a' else ''}"
                                   for name, value, unit in figures))


if __name__ == "__main__":
    main()
