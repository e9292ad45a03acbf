#!/usr/bin/env python3
"""Scan chains of a placed netlist, traced and held to the flow's chain report."""
import argparse
import json
import pathlib
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV", "CKINV")
SCAN_FLOPS = ("SDFH", "SDFL")
SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL")
PATTERN_BITS = 128


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return [match.group(0) for match in TOKEN.finditer(text)]


def read_range(items, index):
    """A packed range [msb:lsb] at items[index], as (width, msb, lsb, next index)."""
    if items[index] != "[":
        return 1, None, None, index
    close = items.index("]", index)
    msb, lsb = int(items[index + 1]), int(items[close - 1])
    return abs(msb - lsb) + 1, msb, lsb, close + 1


def bits_of(module, expression):
    """Net names of an expression's bits, most significant first."""
    if not expression:
        return []
    if expression[0] == "{":
        inner, depth, part, result = expression[1:-1], 0, [], []
        for item in inner + [","]:
            if item == "," and depth == 0:
                result += bits_of(module, part)
                part = []
                continue
            depth += {"{": 1, "}": -1}.get(item, 0)
            part.append(item)
        return result
    name = expression[0]
    if "'" in name:
        size, value = name.split("'")
        base = value.lstrip("sS")[0].lower()
        digits = value.lstrip("sS")[1:].replace("_", "")
        width = int(size) if size else 32
        if re.search(r"[xXzZ?]", digits):
            return ["1'bx"] * width
        number = bin(int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base]))[2:].zfill(width)
        return [f"1'b{bit}" for bit in number[-width:]]
    if len(expression) >= 4 and expression[1] == "[":
        if expression[3] == ":":
            msb, lsb = int(expression[2]), int(expression[4])
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [f"{name}[{expression[2]}]"]
    if name in module.widths and module.widths[name][1] is not None:
        _, msb, lsb = module.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
    return [name]


def read_netlist(path):
    items = tokens(pathlib.Path(path).read_text())
    modules = {}
    index = 0
    while index < len(items):
        if items[index] != "module":
            index += 1
            continue
        module = Module(items[index + 1])
        index = items.index(";", index) + 1
        while items[index] != "endmodule":
            word = items[index]
            end = items.index(";", index)
            if word in ("input", "output", "inout", "wire"):
                width, msb, lsb, start = read_range(items, index + 1)
                for name in items[start:end]:
                    if name != ",":
                        module.widths[name] = (width, msb, lsb)
                        if word != "wire":
                            module.ports[name] = word
            elif word == "assign":
                equals = items.index("=", index)
                module.assigns.append((bits_of(module, items[index + 1:equals]), bits_of(module, items[equals + 1:end])))
            else:
                cell, name = word, items[index + 1]
                pins = {}
                position = index + 3
                while position < end - 1:
                    if items[position] == ".":
                        pin = items[position + 1]
                        depth, close = 0, position + 2
                        while True:
                            depth += {"(": 1, ")": -1}.get(items[close], 0)
                            if depth == 0:
                                break
                            close += 1
                        pins[pin] = items[position + 3:close]
                        position = close + 1
                    else:
                        position += 1
                module.instances.append((cell, name, pins))
            index = end + 1
        modules[module.name] = module
        index += 1
    return modules


def read_outputs(paths):
    """Output pins of every module in the model files, by module name."""
    outputs = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", pathlib.Path(path).read_text(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            found = set()
            for declaration in re.finditer(r"\boutput\b\s*(?:logic|wire|reg)?\s*(?:\[[^\]]*\])?\s*([\w\s,]*?)\s*[;,)]",
                                           match.group(2)):
                found.update(name for name in re.split(r"[\s,]+", declaration.group(1)) if name)
            outputs[match.group(1)] = found
    return outputs


def plain(name):
    return name[1:] if name.startswith("\\") else name


def pin_bits(module, pins, pin):
    """Bits of an instance pin, least significant first, keyed by the pin's bit name."""
    bits = bits_of(module, pins.get(pin, []))
    if len(bits) == 1:
        return {pin: bits[0]}
    return {f"{pin}[{index}]": net for index, net in enumerate(reversed(bits))}


def trace(module, outputs, partitions):
    """Every chain from its scan_out bit back to its scan_in bit, as a list of steps."""
    drivers = {}
    connections = {}
    for cell, name, pins in module.instances:
        if cell not in outputs:
            raise SystemExit(f"no model for cell {cell} of {plain(name)}")
        bits = {}
        for pin in pins:
            bits.update(pin_bits(module, pins, pin))
        connections[name] = bits
        for bit, net in bits.items():
            if bit.split("[")[0] in outputs[cell]:
                drivers.setdefault(net, []).append((cell, name, bit))
    for left, right in module.assigns:
        for target, source in zip(left, right):
            drivers.setdefault(target, []).append(("assign", source, "Y"))

    chains = []
    width = module.widths["scan_out"][0]
    for port in range(width):
        steps, problems, net, seen = [], [], f"scan_out[{port}]", set()
        while True:
            if net.startswith("scan_in["):
                if net != f"scan_in[{port}]":
                    problems.append(f"starts at {net}")
                break
            if net in seen:
                problems.append(f"loops at net {plain(net)}")
                break
            seen.add(net)
            driven = drivers.get(net, [])
            if len(driven) != 1:
                problems.append(f"net {plain(net)} has {len(driven)} drivers")
                break
            cell, name, bit = driven[0]
            if cell == "assign":
                net = name
            elif cell.startswith(SCAN_FLOPS):
                steps.append(("flop", plain(name)))
                net = connections[name].get("SI", "")
            elif cell.startswith(BUFFERS):
                net = connections[name].get("A", "")
            elif cell.startswith(INVERTERS):
                steps.append(("inverter", plain(name)))
                net = connections[name].get("A", "")
            elif cell in partitions and bit.startswith("scan_out["):
                chain = int(bit[9:-1])
                steps.append(("partition", plain(name), chain, len(partitions[cell][chain])))
                net = connections[name].get(f"scan_in[{chain}]", "")
            else:
                problems.append(f"passes through {cell} {plain(name)} pin {bit}")
                break
            if not net:
                problems.append(f"open input after {plain(name)}")
                break
        chains.append((list(reversed(steps)), problems))
    return chains


def expected_chains(report, first_port, partitions, instances):
    """What each scan port must carry: flop names, or a partition chain for ports below first_port."""
    expected = {}
    for index, chain in enumerate(report):
        expected[first_port + index] = [("flop", name) for name in chain]
    for port in range(first_port):
        number, chain = divmod(port, 8)
        name = f"u_lane{number}" if number < 4 else "u_alloc"
        cell = instances.get(name)
        if cell not in partitions:
            continue
        expected[port] = [("partition", name, chain, len(partitions[cell][chain]))]
    return expected


def length_of(steps):
    return sum(step[3] if step[0] == "partition" else 1 for step in steps if step[0] != "inverter")


def write_wrapper(path, module, top, chains):
    lines = [
        "`timescale 1ps/1ps",
        "module ccc_scan_dut (",
        "  input  logic clk,",
        f"  input  logic [{chains - 1}:0] scan_in,",
        f"  output logic [{chains - 1}:0] scan_out",
        ");",
        "",
        f"  {top} u_level (",
    ]
    held = {"clk": "clk", "scan_in": "scan_in", "scan_out": "scan_out", "scan_en": "1'b1", "scan_mode": "1'b1"}
    connections = []
    for name, direction in module.ports.items():
        width = module.widths[name][0]
        if name in held:
            connections.append(f"    .{name}({held[name]})")
        elif direction == "input":
            connections.append(f"    .{name}({width}'d0)")
        else:
            connections.append(f"    .{name}()")
    lines.append(",\n".join(connections))
    lines += ["  );", "", "endmodule", ""]
    pathlib.Path(path).write_text("\n".join(lines))


def write_table(path, lengths):
    values = ", ".join(str(length) for length in lengths)
    pathlib.Path(path).write_text(
        "`timescale 1ps/1ps\n"
        "package ccc_scan_chains_pkg;\n\n"
        f"  localparam int CHAINS = {len(lengths)};\n"
        f"  localparam int LENGTH [CHAINS] = '{{{values}}};\n"
        f"  localparam int PATTERN_BITS = {PATTERN_BITS};\n"
        f"  localparam int CYCLES = {max(lengths) + PATTERN_BITS};\n\n"
        "endpackage\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("netlist")
    parser.add_argument("report", help="the flow's chains, flop names from scan_in to scan_out")
    parser.add_argument("out")
    parser.add_argument("--models", nargs="+", default=[], help="cell and macro models, for their output pins")
    parser.add_argument("--partition", nargs=3, action="append", default=[], metavar=("NAME", "NETLIST", "REPORT"))
    args = parser.parse_args()

    module = read_netlist(args.netlist)[args.level]
    report = json.loads(pathlib.Path(args.report).read_text())
    outputs = read_outputs(args.models)
    partitions = {}
    for name, netlist, chain_report in args.partition:
        partitions[name] = json.loads(pathlib.Path(chain_report).read_text())
        outputs[name] = read_outputs([netlist])[name]

    # the level's own chains take the highest scan ports, and the partitions' chains those below
    first_port = module.widths["scan_out"][0] - len(report)
    instances = {plain(name): cell for cell, name, _ in module.instances}
    expected = expected_chains(report, first_port, partitions, instances)
    chains = trace(module, outputs, partitions)
    failures = 0
    lengths = []
    for port, (steps, problems) in enumerate(chains):
        wanted = expected.get(port)
        if wanted is None:
            problems.append("no chain in the flow's report")
            wanted = steps
        elif [step for step in steps if step[0] != "inverter"] != wanted:
            traced = [step for step in steps if step[0] != "inverter"]
            at = next((i for i, (a, b) in enumerate(zip(traced, wanted)) if a != b), min(len(traced), len(wanted)))
            problems.append(f"differs from the report at position {at} ({len(traced)} steps traced, {len(wanted)} reported)")
        # repair after placement may buffer a chain with inverter pairs, and only an odd count changes its polarity
        inverters = sum(1 for step in steps if step[0] == "inverter")
        if inverters % 2:
            problems.append(f"{inverters} inverters turn its polarity")
        length = length_of(wanted)
        lengths.append(length)
        through = ", ".join(f"{step[1]} chain {step[2]}" for step in wanted if step[0] == "partition")
        status = "; ".join(problems) if problems else "as reported"
        print(f"scan_in[{port}] to scan_out[{port}]: {length} flops{' through ' + through if through else ''}, "
              f"{inverters} inverters, {status}")
        failures += bool(problems)

    print(f"{args.level}: {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{len(lengths) - failures} as the flow reported")

    chained = {step[1] for steps, _ in chains for step in steps if step[0] == "flop"}
    sequential = [plain(name) for cell, name, _ in module.instances if cell.startswith(SEQUENTIAL)]
    unchained = [name for name in sequential if name not in chained]
    print(f"{len(sequential)} flops in {args.level}, {len(chained)} on its own chains")
    if unchained:
        print(f"not on a chain: {len(unchained)}, first {unchained[0]}")
        failures += 1

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_wrapper(out / "ccc_scan_dut.sv", module, args.level, len(chains))
    write_table(out / "ccc_scan_chains_pkg.sv", lengths)
    if failures:
        print(f"{failures} chain faults in the netlist")
        sys.exit(1)


if __name__ == "__main__":
    main()
