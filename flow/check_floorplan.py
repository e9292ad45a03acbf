#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets of its level."""
import fnmatch
import os
import pathlib
import re
import sys
import tomllib

import design
import scan_clocks

LEVEL_RULES = {
    "ccc_lane": {
        "utilization": 0.57,
        "pins": {"north": ["spill_*", "fillreq_*", "fill_*"],
                 "south": ["mem_*", "alc_*", "cfg_*", "clk", "rst_n", "scan_*", "drain", "idle", "lane_id"]},
        "middle": "clk",
        "chains": 8,
        "top_layer": "M5",
        "supply_layers": {"M1", "M2", "M5"},
    },
    "ccc_alloc": {
        "utilization": 0.63,
        "pins": {"west": ["lane0_*", "lane1_*"], "east": ["lane2_*", "lane3_*"],
                 "south": ["cfg_*", "clk", "rst_n", "scan_*", "drain", "idle", "drained", "err_*",
                           "mem*_wr_data", "mem*_r_data"],
                 "south west": ["mem0_*"], "south east": ["mem1_*"]},
        "middle": "clk",
        "chains": 8,
        "top_layer": "M5",
        "supply_layers": {"M1", "M2", "M5"},
    },
    "ccc_top": {
        "utilization": None,
        "pins": {"north": ["cc*"], "south": ["m0_*", "m1_*", "clk", "rst_n"], "west": ["lite_*"],
                 "east": ["scan_*"]},
        "middle": "clk",
        "chains": 4,
        "top_layer": "M7",
        "supply_layers": {"M1", "M2", "M7", "M8", "M9"},
        "orientation": {"u_lane0": "N", "u_lane1": "N", "u_alloc": "N", "u_lane2": "FN", "u_lane3": "FN"},
        "order": ["u_lane0", "u_lane1", "u_alloc", "u_lane2", "u_lane3"],
        "channel": 12.0,
    },
}

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
BUFFERS = re.compile(r"^(BUF|HB)\w*_ASAP7")
INVERTERS = re.compile(r"^(CK)?INV\w*_ASAP7")
FILL = re.compile(r"^(FILLER|DECAP)\w*_ASAP7")


class Def:
    def __init__(self, path):
        text = pathlib.Path(path).read_text()
        self.units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
        die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = [int(v) / self.units for v in die.groups()]
        self.components = {}
        section = self.section(text, "COMPONENTS")
        pattern = r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)"
        for match in re.finditer(pattern, section):
            name, master, status, x, y, orient = match.groups()
            self.components[self.clean(name)] = (master, int(x) / self.units, int(y) / self.units, orient, status)
        self.unplaced = len(re.findall(r"\+\s+UNPLACED", section))
        self.pins = {}
        for block in self.section(text, "PINS").split(";\n"):
            name = re.search(r"-\s+(\S+)", block)
            layer = re.search(r"LAYER\s+(\S+)", block)
            place = re.search(r"(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", block)
            if name and layer and place and not re.search(r"USE\s+(POWER|GROUND)", block):
                self.pins[self.clean(name.group(1))] = (layer.group(1), int(place.group(1)) / self.units,
                                                        int(place.group(2)) / self.units)
        self.nets = {}
        for block in self.section(text, "\nNETS").split(";\n"):
            name = re.search(r"-\s+(\S+)", block)
            if name:
                pairs = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block)
                self.nets[self.clean(name.group(1))] = [(self.clean(a), b) for a, b in pairs]
        special = self.section(text, "SPECIALNETS")
        # wires only: vias and the grid's small DRC patches pass through M3 and M4
        wire = r"(?:ROUTED|NEW)\s+(M\d|Pad)\s+\d+(?![^()]*DRCFILL)[^()]*\(\s*\S+\s+\S+\s*\)\s*\("
        self.supply_layers = set(re.findall(wire, special))

    @staticmethod
    def section(text, name):
        start = text.find(f"{name} ")
        if start < 0:
            return ""
        return text[start:text.find(f"END {name.strip()}", start)]

    @staticmethod
    def clean(name):
        return name.replace("\\", "")


def sizes(lefs):
    found = {}
    for lef in lefs:
        text = pathlib.Path(lef).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            block = re.search(r"CLASS\s+BLOCK", match.group(2))
            found[match.group(1)] = (float(size.group(1)), float(size.group(2)), bool(block))
    return found


class Check:
    def __init__(self):
        self.failures = []
        self.notes = []

    def expect(self, ok, message):
        if not ok:
            self.failures.append(message)
        return ok


def box(component, size):
    master, x, y, orient, status = component
    width, height = size[0], size[1]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def pin_side(orient):
    """The side that faces the pins of a memory macro, whose pins lie on its west edge in R0."""
    return {"N": "west", "FN": "east", "S": "east", "FS": "west"}.get(orient)


def check_macros(check, placed, cells, core, rules, halo_x, halo_y):
    macros = {name: c for name, c in placed.components.items() if cells.get(c[0], (0, 0, False))[2]}
    boxes = {name: box(c, cells[c[0]]) for name, c in macros.items()}

    # keep-outs: no standard cell within the halo of a macro
    intrusions = []
    for name, component in placed.components.items():
        if name in macros or component[0] not in cells:
            continue
        cell = box(component, cells[component[0]])
        for macro, (left, bottom, right, top) in boxes.items():
            if (cell[0] < right + halo_x - 1e-3 and cell[2] > left - halo_x + 1e-3
                    and cell[1] < top + halo_y - 1e-3 and cell[3] > bottom - halo_y + 1e-3):
                intrusions.append(f"{name} in the keep-out of {macro}")
                break
    check.expect(not intrusions, f"{len(intrusions)} cells in macro keep-outs, such as {intrusions[:3]}")

    if "orientation" in rules:
        for name, orient in rules["orientation"].items():
            found = macros.get(name, (None, 0, 0, None))[3]
            check.expect(found == orient, f"{name} is oriented {found}, not {orient}")
        order = sorted(rules["order"], key=lambda name: macros[name][1] if name in macros else 0)
        check.expect(order == rules["order"], f"partitions lie {order} from west to east")
        spans = sorted((boxes[name][0], boxes[name][2]) for name in rules["order"] if name in boxes)
        for (left, right), (next_left, next_right) in zip(spans, spans[1:]):
            check.expect(next_left - right <= rules["channel"] + 1e-3,
                         f"a channel of {next_left - right:.2f} um is wider than {rules['channel']} um")
        return

    # memory pins face the logic, never the core edge they stand against
    for name, (left, bottom, right, top) in boxes.items():
        side = pin_side(macros[name][3])
        check.expect(side is not None, f"{name} is turned ({macros[name][3]}), so its pins leave M4")
        edge = {"west": left - core[0], "east": core[2] - right}.get(side, 1e9)
        check.expect(edge > 3.0, f"the pins of {name} face the {side} edge of the core")


def check_pins(check, placed, rules):
    llx, lly, urx, ury = placed.die
    width = urx - llx
    misplaced = []
    for name, (layer, x, y) in placed.pins.items():
        port = name.split("[")[0]
        wanted = [side for side, patterns in rules["pins"].items()
                  if any(fnmatch.fnmatchcase(port, p) for p in patterns)]
        if not wanted:
            misplaced.append(f"{name} has no edge in the plan")
            continue
        edges = {"north": abs(y - ury) < 1.0, "south": abs(y - lly) < 1.0,
                 "west": abs(x - llx) < 1.0, "east": abs(x - urx) < 1.0}
        west_half = x < llx + width / 2
        ok = False
        for side in wanted:
            if side in edges:
                ok = ok or edges[side]
            else:
                # "south west": the west half of the south edge, or the west edge
                edge, half = side.split()
                ok = ok or edges[half] or (edges[edge] and west_half == (half == "west"))
        if not ok:
            misplaced.append(f"{name} at {x:.1f} {y:.1f}")
        if LAYER_ORDER.index(layer) > LAYER_ORDER.index(rules["top_layer"]):
            misplaced.append(f"{name} on {layer}, above {rules['top_layer']}")
    check.expect(not misplaced, f"{len(misplaced)} pins off their edge or layer, such as {misplaced[:4]}")

    middle = placed.pins.get(rules["middle"])
    if check.expect(middle is not None, f"no pin {rules['middle']}"):
        check.expect(abs(middle[1] - (llx + urx) / 2) < 5.0 and abs(middle[2] - lly) < 1.0,
                     f"{rules['middle']} is at {middle[1]:.1f} {middle[2]:.1f}, not in the middle of the south edge")


def check_utilization(check, placed, cells, core, rules, tolerance):
    cell_area = 0.0
    macro_area = 0.0
    for name, (master, *_rest) in placed.components.items():
        size = cells.get(master)
        if size is None:
            check.failures.append(f"{name}: no LEF size for {master}")
            continue
        if size[2]:
            macro_area += size[0] * size[1]
        elif not FILL.match(master):
            cell_area += size[0] * size[1]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = cell_area / (core_area - macro_area)
    check.notes.append(f"utilization {100 * utilization:.1f}% (cells and taps {cell_area:.0f} um2, "
                       f"core {core_area:.0f} um2, macros {macro_area:.0f} um2)")
    if rules["utilization"] is not None:
        check.expect(abs(utilization - rules["utilization"]) <= tolerance,
                     f"utilization {100 * utilization:.1f}% is not within {100 * tolerance:.0f} points "
                     f"of {100 * rules['utilization']:.0f}%")


def check_chains(check, placed, rules, first):
    """Each chain runs from scan_in[i] to scan_out[i] through SI and QN, buffers and inverters aside."""
    pin_net = {}
    for net, pairs in placed.nets.items():
        for inst, pin in pairs:
            pin_net[(inst, pin)] = net
    loads = {net: [(i, p) for i, p in pairs if i != "PIN"] for net, pairs in placed.nets.items()}
    flops = {name for name, c in placed.components.items() if c[0].startswith("SDFH")}

    def next_flop(net, depth=0):
        for inst, pin in placed.nets.get(net, []):
            if inst == "PIN" and pin.startswith("scan_out"):
                return None, pin
        for inst, pin in loads.get(net, []):
            if pin == "SI" and inst in flops:
                return inst, None
        for inst, pin in loads.get(net, []):
            master = placed.components.get(inst, ("",))[0]
            if pin == "A" and (BUFFERS.match(master) or INVERTERS.match(master)) and depth < 64:
                found = next_flop(pin_net.get((inst, "Y")), depth + 1)
                if found != (None, None):
                    return found
        return None, None

    chained = set()
    lengths = []
    chains = []
    for index in range(first, first + rules["chains"]):
        net = pin_net.get(("PIN", f"scan_in[{index}]"))
        length = 0
        end = None
        chains.append([])
        while net is not None:
            flop, end = next_flop(net)
            if flop is None:
                break
            if not check.expect(flop not in chained, f"{flop} stands in two chains"):
                break
            chained.add(flop)
            chains[-1].append(flop)
            length += 1
            net = pin_net.get((flop, "QN"))
        check.expect(end == f"scan_out[{index}]", f"chain {index} from scan_in[{index}] ends at {end} "
                                                  f"after {length} flops")
        lengths.append(length)
    missing = flops - chained
    check.expect(not missing, f"{len(missing)} scan flops in no chain, such as {sorted(missing)[:3]}")
    if lengths:
        check.notes.append(f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops")
        check.expect(max(lengths) - min(lengths) <= max(2, max(lengths) // 50),
                     f"chains are unequal: {min(lengths)} to {max(lengths)} flops")
    plain = [name for name, c in placed.components.items() if re.match(r"^DFF", c[0])]
    check.expect(not plain, f"{len(plain)} flops without scan, such as {plain[:3]}")
    return chains


def check_chain_clocks(check, placed_def, chains):
    """Behind a register of a generated clock a chain holds only such registers, and a divider's
    register, clocked at the root, stands last but one in a chain of the main clock."""
    placement = scan_clocks.Placement(placed_def)
    late = set()
    dividers = set()
    for inst, pin in scan_clocks.generated_clock_pins(os.environ["SDC"]):
        net = placement.pin_net.get((inst, pin))
        sinks = placement.clock_sinks(net) if net else set()
        if not check.expect(sinks, f"no scan flop behind the generated clock at {inst}/{pin}"):
            continue
        late |= sinks
        for gate_pin in set(placement.inst_pins[inst]) - scan_clocks.OUTPUT_PINS - {"CLK"}:
            dividers |= placement.registers_behind(inst, gate_pin)
    for chain in chains:
        for index, name in enumerate(chain):
            if name in dividers:
                check.expect(index == len(chain) - 2,
                             f"the divider's register {name} stands {len(chain) - 1 - index} from its chain's end, not 1")
                check.expect(chain[-1] not in late, f"the chain of the divider's register {name} ends on {chain[-1]}")
        for previous, flop in zip(chain, chain[1:]):
            check.expect(previous not in late or flop in late,
                         f"the chain passes from {previous} on a generated clock into {flop}")
        if chain:
            check.expect(not scan_clocks.SYNC_FIRST.search(chain[-1]),
                         f"a chain ends on the synchronizer stage {chain[-1]}")
    if late:
        check.notes.append(f"{len(late)} registers of generated clocks, {len(dividers)} divider registers")


def check_scan_ports(check, placed):
    """Scan inputs reach only SI pins, and every SE pin hangs on the scan enable's buffer tree."""
    pin_net = {}
    for net, pairs in placed.nets.items():
        for inst, pin in pairs:
            pin_net[(inst, pin)] = net
    flops = {name for name, c in placed.components.items() if c[0].startswith("SDFH")}

    def sinks(net, driver=None, inverted=False, depth=0):
        """Loads behind buffers and inverters, each with whether it sees the net inverted."""
        found = []
        for inst, pin in placed.nets.get(net, []):
            if inst in ("PIN", driver):
                continue
            master = placed.components.get(inst, ("",))[0]
            inverter = bool(INVERTERS.match(master))
            # the depth bound only guards against a loop: the repair after
            # placement can string the enable through 40 buffers and more
            if pin == "A" and (BUFFERS.match(master) or inverter) and depth < 256:
                found += sinks(pin_net.get((inst, "Y")), inst, inverted != inverter, depth + 1)
            else:
                found.append((inst, pin, inverted))
        return found

    stray = []
    for (inst, pin), net in pin_net.items():
        if inst == "PIN" and pin.startswith("scan_in"):
            stray += [f"{pin} to {i}/{p}" for i, p, _ in sinks(net)
                      if not (i in flops and p == "SI") and not p.startswith("scan_in[")]
    check.expect(not stray, f"{len(stray)} scan input loads other than SI pins, such as {stray[:3]}")

    # an enable behind an odd number of inverters would shift in the functional mode
    enable = pin_net.get(("PIN", "scan_en"))
    reached = {(i, p) for i, p, inverted in sinks(enable) if not inverted} if enable else set()
    wanted = {(flop, "SE") for flop in flops}
    wanted |= {(inst, pin) for (inst, pin) in pin_net if pin == "scan_en" and inst != "PIN"}
    missing = sorted(f"{i}/{p}" for i, p in wanted - reached)
    check.expect(enable is not None, "no scan_en port")
    check.expect(not missing, f"{len(missing)} scan enables off the scan_en buffer tree, such as {missing[:3]}")


def check_settings(check, level, rules, placed):
    limits = tomllib.loads(pathlib.Path(f"signoff/{level}.limits.toml").read_text())
    top_layer = limits.get("routing", {}).get("top_layer")
    check.expect(top_layer == rules["top_layer"], f"signoff's top layer is {top_layer}, the plan's {rules['top_layer']}")
    setting = os.environ.get("MAX_ROUTING_LAYER")
    check.expect(setting == rules["top_layer"], f"the flow routes up to {setting}, the plan to {rules['top_layer']}")
    check.expect(placed.supply_layers <= rules["supply_layers"],
                 f"supply on {sorted(placed.supply_layers)}, the plan allows {sorted(rules['supply_layers'])}")
    chains = int(os.environ.get("SCAN_CHAINS", "0"))
    check.expect(chains == rules["chains"], f"the flow stitches {chains} chains, the plan {rules['chains']}")


def main():
    level, placed_def = sys.argv[1], sys.argv[2]
    rules = LEVEL_RULES[level]
    placed = Def(placed_def)
    lefs = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
    cells = sizes(lefs[1:])
    margin = design.setting("CORE_MARGIN")
    core = [placed.die[0] + margin, placed.die[1] + margin, placed.die[2] - margin, placed.die[3] - margin]

    check = Check()
    check.expect(placed.unplaced == 0, f"{placed.unplaced} instances are unplaced")
    check_settings(check, level, rules, placed)
    check_utilization(check, placed, cells, core, rules, design.setting("UTILIZATION_TOLERANCE"))
    check_macros(check, placed, cells, core, rules, design.setting("MACRO_HALO"), design.setting("MACRO_HALO_Y"))
    check_pins(check, placed, rules)
    chains = check_chains(check, placed, rules, int(design.setting("SCAN_FIRST_PORT", 0, kind=int)))
    check_chain_clocks(check, placed_def, chains)
    check_scan_ports(check, placed)

    for note in check.notes:
        print(f"{level}: {note}")
    for failure in check.failures:
        print(f"{level}: FAIL {failure}")
    print(f"{level}: floorplan check {'failed' if check.failures else 'passed'}")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
