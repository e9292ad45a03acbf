#!/usr/bin/env python3
"""Pin placement of a level: ports found by name pattern, laid along their edge in data-flow order."""
import fnmatch
import os
import sys

import design

# track offsets as flow/tracks.tcl makes them: M3 and M5 sit half a pitch from
# the kit's, where a mirrored partition keeps its pins on the top's tracks
PITCH = {"M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
OFFSET = {"M3": 0.018, "M4": 0.012, "M5": 0.024, "M6": 0.016, "M7": 0.016}
WIDTH = {"M3": 0.018, "M4": 0.024, "M5": 0.024, "M6": 0.032, "M7": 0.032}
PIN_DEPTH = 0.240
STRAP_WIDTH = 0.12
STRAP_SPACING = 0.072
CORNER_GAP = 2.0
FLUSH = 3.0

# Each edge lists its groups in order, west to east or south to north; a group
# takes a share of the edge by its bit count. A clock named under "middle" goes
# to the centre of its edge, with the groups of "before" and "after" beside it.
LANE = {
    "north": {"layers": ["M5", "M3"], "groups": [
        ["spill_valid", "spill_ready", "spill_type", "spill_qp", "spill_data"],
        ["fillreq_*", "fill_valid", "fill_ready", "fill_type", "fill_qp", "fill_status", "fill_data"],
    ]},
    "south": {"layers": ["M5", "M3"], "middle": "clk", "before": [
        ["mem_aw_*"], ["mem_w_*"], ["mem_b_*"], ["cfg_*", "drain", "idle", "lane_id"],
    ], "after": [
        ["rst_n", "scan_*"], ["mem_r_*"], ["alc_*"],
    ]},
}

DATA = ["mem0_wr_data", "mem1_wr_data", "mem0_r_data", "mem1_r_data"]
DATA_ORDER = [64 * word + bit for bit in range(64) for macro in range(4) for word in (macro, macro + 4)]
ALLOC = {
    "west": {"layers": ["M4"], "groups": [
        ["lane0_*"], ["lane1_*"],
    ]},
    "east": {"layers": ["M4"], "groups": [
        ["lane3_*"], ["lane2_*"],
    ]},
    # Both ports' data side by side, bit by bit, since the free stacks' line
    # and spill registers take bit i of either port. Bit i of the eight 64-bit
    # words stand together too, because the pointer table spreads its entry
    # into every word and picks it out of any word, and across the whole edge
    # those 256 nets crowded the south band.
    "south": {"layers": ["M5", "M3"], "middle": "clk", "before": [
        ["mem0_*"], ["cfg_*", "drain", "idle", "drained"],
        {"zip": DATA, "order": DATA_ORDER[:256]},
    ], "after": [
        {"zip": DATA, "order": DATA_ORDER[256:]},
        ["rst_n", "scan_*", "err_*"], ["mem1_*"],
    ]},
}

TOP = {
    "west": {"layers": ["M4", "M6"], "span": [0.0, 0.3], "groups": [
        ["lite_*"],
    ]},
    "east": {"layers": ["M4", "M6"], "span": [0.0, 0.3], "groups": [
        ["scan_*"],
    ]},
    # Read addresses nearest the allocator, their only source, then each port's
    # B and R channels side by side, since one register drives both readies.
    "south": {"layers": ["M5", "M7"], "middle": "clk", "before": [
        ["m0_aw*"], ["m0_w*"], ["m0_b*"], ["m0_r*"], ["m0_ar*"],
    ], "after": [
        ["rst_n"], ["m1_ar*"], ["m1_b*"], ["m1_r*"], ["m1_w*"], ["m1_aw*"],
    ]},
}


def take(bits, patterns, taken):
    if isinstance(patterns, dict):
        return zipped(bits, patterns, taken)
    chosen = []
    for pattern in patterns:
        for port, bit in bits:
            if fnmatch.fnmatchcase(port, pattern) and bit not in taken and bit not in chosen:
                chosen.append(bit)
    return chosen


def zipped(bits, rule, taken):
    """Bit i of each bus in turn, for buses that meet bit by bit inside the level."""
    order = rule["order"]
    buses = []
    for port in rule["zip"]:
        chosen = {}
        for name, bit in bits:
            if name == port and bit not in taken:
                chosen[int(bit[bit.rindex("[") + 1:-1])] = bit
        buses.append(chosen)
    return [bus[index] for index in order for bus in buses if index in bus]


class Pins:
    def __init__(self, die):
        self.die = die
        self.lines = []
        self.placed = {}
        self.straps = self.strap_bands()

    def strap_bands(self):
        """Stretches of the north and south edges under a VDD and VSS pair of M5 straps."""
        clear = design.setting("PIN_STRAP_CLEAR", 0.0)
        if not clear:
            return []
        pitch = design.setting("STRAP_PITCH")
        first = self.die[0] + design.setting("CORE_MARGIN") + design.setting("STRAP_OFFSET")
        bands = []
        centre = first
        while centre < self.die[2]:
            bands.append((centre - STRAP_WIDTH / 2 - clear, centre + STRAP_SPACING + 1.5 * STRAP_WIDTH + clear))
            centre += pitch
        return bands

    def layer_for(self, edge, layers, index, position):
        # an M5 pin under a strap pair could be left only on M4, so it moves to
        # the edge's other layer there
        layer = layers[index % len(layers)]
        if layer == "M5" and edge in ("north", "south") and len(layers) > 1:
            if any(low <= position <= high for low, high in self.straps):
                layer = next(other for other in layers if other != "M5")
        return layer

    def add(self, bit, edge, layer, position):
        llx, lly, urx, ury = self.die
        position = design.snap(position, PITCH[layer], OFFSET[layer])
        if edge in ("north", "south"):
            x, y = position, (ury - PIN_DEPTH / 2 if edge == "north" else lly + PIN_DEPTH / 2)
            size = (WIDTH[layer], PIN_DEPTH)
        else:
            x, y = (llx + PIN_DEPTH / 2 if edge == "west" else urx - PIN_DEPTH / 2), position
            size = (PIN_DEPTH, WIDTH[layer])
        key = (edge, layer, round(position, 4))
        if key in self.placed.values():
            raise SystemExit(f"{bit}: track {position:.3f} on {layer} of the {edge} edge is taken")
        self.placed[bit] = key
        self.lines.append(f"place_pin -pin_name {{{bit}}} -layer {layer} -location {{{x:.3f} {y:.3f}}}"
                          f" -pin_size {{{size[0]:.3f} {size[1]:.3f}}} -force_to_die_boundary")

    def spread(self, bits, edge, layers, start, end):
        if not bits:
            return
        step = (end - start) / len(bits)
        least = max(2 * PITCH[layer] for layer in layers) / len(layers)
        if step < least:
            raise SystemExit(f"{edge} edge: {len(bits)} pins in {end - start:.1f} um, {step:.3f} um apart")
        for index, bit in enumerate(bits):
            position = start + (index + 0.5) * step
            self.add(bit, edge, self.layer_for(edge, layers, index, position), position)

    def groups(self, bits, groups, edge, layers, start, end, zip_bits=frozenset()):
        # a pattern group leaves the zipped buses' bits to their own groups
        chosen = []
        taken = set(self.placed)
        for group in groups:
            chosen.append(take(bits, group, taken if isinstance(group, dict) else taken | zip_bits))
            taken.update(chosen[-1])
        total = sum(len(group) for group in chosen)
        position = start
        for group in chosen:
            length = (end - start) * len(group) / total if total else 0
            self.spread(group, edge, layers, position, position + length)
            position += length


def edge_range(die, edge, macros, span=(0.0, 1.0)):
    """The longest stretch of the edge that no macro flush with it covers, or a share of the edge."""
    llx, lly, urx, ury = die
    low, high = (llx, urx) if edge in ("north", "south") else (lly, ury)
    low, high = low + CORNER_GAP, high - CORNER_GAP
    low, high = low + (high - low) * span[0], low + (high - low) * span[1]
    halo = design.setting("MACRO_HALO", 0.0)
    covered = []
    for macro in macros:
        left, bottom = macro["x"], macro["y"]
        right, top = left + macro["width"], bottom + macro["height"]
        flush = {"north": ury - top, "south": bottom - lly, "west": left - llx, "east": urx - right}[edge]
        if flush < FLUSH:
            covered.append((left - halo, right + halo) if edge in ("north", "south") else (bottom - halo, top + halo))
    stretches = []
    start = low
    for begin, end in sorted(covered):
        if begin > start:
            stretches.append((start, min(begin, high)))
        start = max(start, end)
    if start < high:
        stretches.append((start, high))
    return max(stretches, key=lambda stretch: stretch[1] - stretch[0])


def place_edges(pins, bits, plan, macros):
    for edge, rule in plan.items():
        layers = rule["layers"]
        start, end = edge_range(pins.die, edge, macros, rule.get("span", (0.0, 1.0)))
        zip_bits = set()
        for group in rule.get("before", []) + rule.get("after", []) + rule.get("groups", []):
            if isinstance(group, dict):
                zip_bits.update(zipped(bits, group, set()))
        if "middle" in rule:
            middle = (start + end) / 2
            for bit in take(bits, [rule["middle"]], pins.placed):
                pins.add(bit, edge, layers[0], middle)
            keep_clear = 4 * PITCH[layers[0]]
            pins.groups(bits, rule["before"], edge, layers, start, middle - keep_clear, zip_bits)
            pins.groups(bits, rule["after"], edge, layers, middle + keep_clear, end, zip_bits)
        else:
            pins.groups(bits, rule["groups"], edge, layers, start, end, zip_bits)


def top_north(pins, bits, plan):
    """Each ccN_ port straight above the pin of lane N that it feeds, on M5 or M7 in turn."""
    lane = design.read_lef_macro(os.environ["LANE_LEF"], "ccc_lane")
    names = {bit for _, bit in bits}
    for index in range(4):
        place = plan["partitions"][f"u_lane{index}"]
        north = sorted((pin for pin in lane.pins.items() if pin[1][2] > lane.height - 1.0),
                       key=lambda item: item[1][1])
        for order, (pin, (layer, x, y)) in enumerate(north):
            bit = f"cc{index}_{pin}"
            if bit not in names:
                continue
            if place["orient"] == "MY":
                x = place["width"] - x
            pins.add(bit, "north", ["M5", "M7"][order % 2], place["x"] + x)


def main():
    level, plan_dir = sys.argv[1], sys.argv[2]
    plan = design.read_json(f"{plan_dir}/floorplan.json")
    ports = design.read_ports(os.environ["NETLIST"], os.environ["TOP"])
    bits = [(port.name, bit) for port in ports for bit in port.bits]
    macros = design.read_json(f"{plan_dir}/macros.json")
    pins = Pins(plan["die"])
    if level == "ccc_top":
        top_north(pins, bits, plan)
        place_edges(pins, bits, TOP, [])
    else:
        place_edges(pins, bits, {"ccc_lane": LANE, "ccc_alloc": ALLOC}[level], macros)

    missing = [bit for _, bit in bits if bit not in pins.placed]
    if missing:
        raise SystemExit(f"{len(missing)} ports have no edge, such as {missing[:5]}")
    design.write_json(f"{plan_dir}/pins.json", {bit: list(key) for bit, key in pins.placed.items()})
    with open(f"{plan_dir}/pins.tcl", "w") as out:
        out.write("\n".join(pins.lines) + "\n")


if __name__ == "__main__":
    main()
