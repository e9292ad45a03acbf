#!/usr/bin/env python3
"""Scan chains by clock and location, from a global placement in DEF."""
import math
import os
import re
import sys

import design
from scan import write_chains

BAND = 2.0
SCAN_FLOP = re.compile(r"^SDFH")
PASSING = re.compile(r"^(BUF|INV|CKINV|HB)")
OUTPUT_PINS = {"Y", "QN", "GCLK", "CON", "SN"}
# first stage of ccc_sync2 and ccc_reset_sync
SYNC_FIRST = re.compile(r"\.stage1\$")


class Placement:
    def __init__(self, path):
        text = open(path).read()
        units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
        section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
        self.masters = {}
        self.flops = {}
        for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
            name, master, x, y = match.groups()
            name = name.replace("\\", "")
            self.masters[name] = master
            if SCAN_FLOP.match(master):
                self.flops[name] = (int(x) / units, int(y) / units)
        section = text[text.index("\nNETS"):text.index("END NETS")]
        self.nets = {}
        self.pin_net = {}
        self.inst_pins = {}
        for match in re.finditer(r"\n\s*-\s+(\S+)(.*?);", section, re.S):
            pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))]
            self.nets[match.group(1)] = pins
            for pin in pins:
                self.pin_net[pin] = match.group(1)
                self.inst_pins.setdefault(pin[0], []).append(pin[1])

    def driver(self, net):
        for inst, pin in self.nets.get(net, []):
            if inst != "PIN" and pin in OUTPUT_PINS:
                return inst, pin
        return None

    def clock_sinks(self, net):
        """Flops clocked from a net, through buffers and inverters."""
        found, waiting, seen = set(), [net], set()
        while waiting:
            net = waiting.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in self.nets.get(net, []):
                if inst in self.flops and pin == "CLK":
                    found.add(inst)
                elif PASSING.match(self.masters.get(inst, "")) and pin == "A":
                    waiting.append(self.pin_net.get((inst, "Y")))
        return found

    def registers_behind(self, inst, pin, depth=4):
        """Flops that reach an input pin through at most depth gates."""
        found = set()
        net = self.pin_net.get((inst, pin))
        source = self.driver(net) if net else None
        if source is None:
            return found
        if source[0] in self.flops:
            return {source[0]}
        if depth == 0:
            return found
        for gate_pin in set(self.inst_pins[source[0]]) - OUTPUT_PINS:
            found |= self.registers_behind(source[0], gate_pin, depth - 1)
        return found


def generated_clock_pins(sdc):
    """Inner pins on which the constraints create a generated clock, as (instance, pin)."""
    pins = []
    for line in open(sdc):
        objects = re.findall(r"\[get_(pins|ports)\s+\{?([^\]\}\s]+)\}?\]", line)
        if line.startswith("create_generated_clock") and objects and objects[-1][0] == "pins":
            pins.append(tuple(objects[-1][1].rsplit("/", 1)))
    return pins


def serpentine(flops, upward):
    """Flops in bands of rows, up or down, turning at each band's end."""
    xs = [flop[1] for flop in flops]
    ys = [flop[2] for flop in flops]
    area = max(max(xs) - min(xs), 1.0) * max(max(ys) - min(ys), 1.0)
    band = max(BAND, math.sqrt(3 * area / len(flops)))
    bands = {}
    for flop in flops:
        bands.setdefault(int((flop[2] - min(ys)) // band), []).append(flop)
    ordered = []
    for index, key in enumerate(sorted(bands, reverse=not upward)):
        ordered.extend(sorted(bands[key], key=lambda flop: (flop[1], flop[0]), reverse=bool(index % 2)))
    return ordered


def chain_of(strip, clock_of, late):
    """One segment a clock net, by position along the strip; registers of generated clocks last."""
    groups = {}
    for flop in strip:
        groups.setdefault(clock_of[flop[0]], []).append(flop)
    order = sorted(groups, key=lambda net: (net in late, sum(f[1] for f in groups[net]) / len(groups[net])))
    chain = []
    for index, net in enumerate(order):
        chain.extend(serpentine(groups[net], index % 2 == 0))
    return chain


def main():
    level, plan_dir, placed = sys.argv[1], sys.argv[2], sys.argv[3]
    count = int(design.setting("SCAN_CHAINS", kind=int))
    first = int(design.setting("SCAN_FIRST_PORT", 0, kind=int))
    placement = Placement(placed)
    flops = placement.flops
    if len(flops) < count:
        raise SystemExit(f"{len(flops)} scan flops for {count} chains")

    clock_of = {name: placement.pin_net.get((name, "CLK")) for name in flops}
    late = set()
    dividers = set()
    for inst, pin in generated_clock_pins(os.environ["SDC"]):
        net = placement.pin_net.get((inst, pin))
        sinks = placement.clock_sinks(net) if net else set()
        if not sinks:
            raise SystemExit(f"no scan flop behind the generated clock at {inst}/{pin}")
        late |= {clock_of[name] for name in sinks}
        # the registers that make the clock, clocked ahead of every leaf
        for gate_pin in set(placement.inst_pins[inst]) - OUTPUT_PINS - {"CLK"}:
            dividers |= placement.registers_behind(inst, gate_pin)
    if late and not dividers:
        raise SystemExit("no register behind the gates of the generated clocks")

    # Strips of equal length along the die. The registers of a generated clock
    # count at their centre, so that they stay in one strip, and a cut that
    # would split them moves to their nearer end.
    centre = {}
    for net in late:
        members = [flops[name][0] for name in flops if clock_of[name] == net and name not in dividers]
        centre[net] = sum(members) / len(members)
    ordinary = sorted(((name, x, y) for name, (x, y) in flops.items() if name not in dividers),
                      key=lambda flop: (centre.get(clock_of[flop[0]], flop[1]), flop[2], flop[0]))
    cuts = [0]
    for index in range(1, count):
        cut = cuts[-1] + round((len(ordinary) - cuts[-1]) / (count - index + 1))
        net = clock_of[ordinary[cut][0]]
        if net in late and clock_of[ordinary[cut - 1][0]] == net:
            start = cut
            while start > cuts[-1] and clock_of[ordinary[start - 1][0]] == net:
                start -= 1
            end = cut
            while end < len(ordinary) and clock_of[ordinary[end][0]] == net:
                end += 1
            cut = start if cut - start <= end - cut else end
        cuts.append(cut)
    cuts.append(len(ordinary))
    strips = [ordinary[start:end] for start, end in zip(cuts, cuts[1:])]
    chains = [chain_of(strip, clock_of, late) for strip in strips]

    # no chain ends on a synchronizer's first stage
    for chain in chains:
        if SYNC_FIRST.search(chain[-1][0]):
            chain[-2], chain[-1] = chain[-1], chain[-2]
        if SYNC_FIRST.search(chain[-1][0]):
            raise SystemExit(f"a chain ends on the synchronizer stage {chain[-1][0]}")

    # The divider's register is clocked at the root, some 300 ps before the
    # leaves. It stands last but one in the chain nearest to it, so that a
    # leaf register drives the scan output, whose port registers sign-off holds
    # near one arrival, and hold cells cover the one link out of it. A chain
    # that ends on lite_clk registers is passed over, since their link to the
    # root would span half the die in half a lite_clk period.
    plain = [index for index in range(count) if not any(clock_of[flop[0]] in late for flop in strips[index])]
    if dividers and not plain:
        raise SystemExit("every chain ends on registers of a generated clock")
    for name in sorted(dividers):
        x = flops[name][0]
        nearest = min(plain, key=lambda index: abs(sum(f[1] for f in strips[index]) / len(strips[index]) - x))
        chains[nearest].insert(len(chains[nearest]) - 1, (name, *flops[name]))

    crossings = 0
    for chain in chains:
        names = [flop[0] for flop in chain if flop[0] not in dividers]
        for previous, flop in zip(names, names[1:]):
            if clock_of[previous] != clock_of[flop]:
                crossings += 1
                if clock_of[previous] in late and clock_of[flop] not in late:
                    raise SystemExit(f"the chain passes from {previous} on a generated clock into {flop}")

    lengths = write_chains(plan_dir, chains, first)
    print(f"{len(flops)} scan flops in {count} chains of {min(lengths)} to {max(lengths)}, "
          f"{len(set(clock_of.values()))} clock nets, {crossings} changes of clock net, "
          f"{len(late)} generated clocks last, divider registers {' '.join(sorted(dividers))} last but one")


if __name__ == "__main__":
    main()
