#!/usr/bin/env python3
"""Scan chains by location, from a global placement in DEF."""
import os
import re
import sys

import design

BAND = 2.0


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    flops = []
    for match in re.finditer(r"-\s+(\S+)\s+(SDFH\w+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        name, master, x, y = match.groups()
        flops.append((name.replace("\\", ""), int(x) / units, int(y) / units))
    return flops


def serpentine(flops, upward):
    """Flops of one column in bands of rows, up or down, turning at each band's end."""
    ordered = []
    bands = {}
    for flop in flops:
        bands.setdefault(int(flop[2] // BAND), []).append(flop)
    keys = sorted(bands, reverse=not upward)
    for index, key in enumerate(keys):
        ordered.extend(sorted(bands[key], key=lambda flop: flop[1], reverse=bool(index % 2)))
    return ordered


def chains_of(flops, count):
    """Equal chains, each a strip of the die that runs up its west half and down its east half."""
    flops = sorted(flops, key=lambda flop: (flop[1], flop[2], flop[0]))
    size = -(-len(flops) // count)
    chains = []
    for index in range(count):
        strip = flops[index * size:(index + 1) * size]
        half = len(strip) // 2
        chains.append(serpentine(strip[:half], True) + serpentine(strip[half:], False))
    return chains


def write_chains(plan_dir, chains, first):
    """The stitching script and the chains' list in the plan; returns the chains' lengths."""
    with open(f"{plan_dir}/chains.tcl", "w") as out:
        out.write(open(os.path.join(os.path.dirname(__file__), "chain_procs.tcl")).read())
        for index, chain in enumerate(chains):
            port = first + index
            out.write(f"chain_start {{scan_in[{port}]}} {{{chain[0][0]}}}\n")
            for previous, flop in zip(chain, chain[1:]):
                out.write(f"chain_link {{{previous[0]}}} {{{flop[0]}}}\n")
            out.write(f"chain_end {{{chain[-1][0]}}} {{scan_out[{port}]}}\n")
    design.write_json(f"{plan_dir}/chains.json", [[flop[0] for flop in chain] for chain in chains])
    return [len(chain) for chain in chains]


def main():
    level, plan_dir, placed = sys.argv[1], sys.argv[2], sys.argv[3]
    count = int(design.setting("SCAN_CHAINS", kind=int))
    first = int(design.setting("SCAN_FIRST_PORT", 0, kind=int))
    flops = read_def(placed)
    if len(flops) < count:
        raise SystemExit(f"{len(flops)} scan flops for {count} chains")
    chains = chains_of(flops, count)
    lengths = write_chains(plan_dir, chains, first)
    print(f"{len(flops)} scan flops in {count} chains of {min(lengths)} to {max(lengths)}")


if __name__ == "__main__":
    main()
