#!/usr/bin/env python3
# ============================================================================
# eco_cone.py - register input cones of a netlist as layout edits
# ============================================================================

import argparse
import gzip
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-F_xXzZ]+|\d+|\S")


# ----------------------------------------------------------------- library
def read_lef_pins(paths):
    directions = {}
    blocks = set()
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                blocks.add(macro)
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                directions[macro][pin] = words[1]
            elif macro and words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return directions, blocks


def read_sequential_cells(paths):
    sequential = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = chunk.split(")", 1)[0].strip().strip('"')
            if re.search(r"\b(ff|latch|ff_bank|latch_bank)\s*\(|clock_gating_integrated_cell", chunk):
                sequential.add(name)
    return sequential


# ----------------------------------------------------------------- netlist
def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", open(path).read(), flags=re.S)
    tokens = TOKEN.findall(text)
    cells = {}
    aliases = {}
    buses = {}
    index = 0
    keywords = {"input", "output", "inout", "wire"}
    while index < len(tokens):
        token = tokens[index]
        if token == "module":
            while tokens[index] != ";":
                index += 1
            index += 1
        elif token in keywords:
            width = None
            index += 1
            if tokens[index] == "[":
                width = (int(tokens[index + 1]), int(tokens[index + 3]))
                index += 5
            while tokens[index] != ";":
                if tokens[index] != ",":
                    buses[plain(tokens[index])] = width
                index += 1
            index += 1
        elif token == "assign":
            left, index = read_signal(tokens, index + 1)
            right, index = read_signal(tokens, index + 1)
            aliases[left] = right
            index += 1
        elif token in ("endmodule",):
            index += 1
        else:
            master = token
            name = plain(tokens[index + 1])
            index += 3
            pins = {}
            while tokens[index] != ")":
                if tokens[index] == ".":
                    pin = tokens[index + 1]
                    if tokens[index + 3] == ")":
                        index += 4
                        continue
                    bits, index = read_bits(tokens, index + 3, buses)
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for offset, bit in enumerate(reversed(bits)):
                            pins[f"{pin}[{offset}]"] = bit
                    index += 1
                else:
                    index += 1
            cells[name] = (master, pins)
            index += 2
    return cells, aliases, buses


def read_signal(tokens, index):
    bits, index = read_bits(tokens, index, {})
    return bits[0], index


# Bits of a connection, most significant first.
def read_bits(tokens, index, buses):
    token = tokens[index]
    if token == "{":
        bits = []
        index += 1
        while tokens[index] != "}":
            if tokens[index] == ",":
                index += 1
                continue
            more, index = read_bits(tokens, index, buses)
            bits.extend(more)
        return bits, index + 1
    if "'" in token:
        width, value = token.split("'")
        base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
        number = int(value[1:].replace("_", "") or "0", base)
        return [("const", (number >> bit) & 1) for bit in reversed(range(int(width)))], index + 1
    name = plain(token)
    if tokens[index + 1] == "[":
        if tokens[index + 3] == ":":
            high, low = int(tokens[index + 2]), int(tokens[index + 4])
            step = -1 if high >= low else 1
            return [("net", f"{name}[{bit}]") for bit in range(high, low + step, step)], index + 6
        return [("net", f"{name}[{tokens[index + 2]}]")], index + 4
    width = buses.get(name)
    if width:
        high, low = width
        step = -1 if high >= low else 1
        return [("net", f"{name}[{bit}]") for bit in range(high, low + step, step)], index + 1
    return [("net", name)], index + 1


# -------------------------------------------------------------------- cone
def build_cone(cells, aliases, buses, directions, blocks, sequential, targets):
    ports = set()
    for name, width in buses.items():
        if width is None:
            ports.add(name)
        else:
            low, high = sorted(width)
            ports.update(f"{name}[{bit}]" for bit in range(low, high + 1))

    driver = {}
    for name, (master, pins) in cells.items():
        for pin, signal in pins.items():
            if directions.get(master, {}).get(pin) == "OUTPUT" and signal[0] == "net":
                driver[signal[1]] = (name, pin)

    def resolve(signal):
        seen = set()
        while signal[0] == "net" and signal[1] in aliases and signal[1] not in seen:
            seen.add(signal[1])
            signal = aliases[signal[1]]
        return signal

    leaves = {}
    cone = []
    inside = set()

    def leaf_of(signal):
        signal = resolve(signal)
        if signal[0] == "const":
            return ("tie", signal[1])
        net = signal[1]
        if net in driver:
            name, pin = driver[net]
            master = cells[name][0]
            if master in blocks:
                return ("macro", name, pin)
            if master in sequential:
                return ("register", name, pin)
            if name not in inside:
                inside.add(name)
                stack.append(name)
            return ("net", net)
        return ("port", net)

    stack = []
    outputs = []
    for target in targets:
        master, pins = cells[target]
        outputs.append((target, "D", leaf_of(pins["D"])))
    while stack:
        name = stack.pop()
        cone.append(name)
        master, pins = cells[name]
        for pin, signal in pins.items():
            if directions[master].get(pin) == "INPUT":
                leaves[(name, pin)] = leaf_of(signal)
            elif signal[0] == "net":
                leaves[(name, pin)] = ("net", resolve(signal)[1])
    return sorted(cone), leaves, outputs


# ------------------------------------------------------------------ output
def brace(value):
    return "{" + str(value) + "}"


def write_tcl(path, cells, cone, leaves, outputs, prefix, source):
    with open(path, "w") as out:
        out.write(f"# generated by flow/common/eco_cone.py from {source}\n")
        out.write("set eco_cells {\n")
        for name in cone:
            out.write(f"  {{{brace(prefix + name)} {cells[name][0]}}}\n")
        out.write("}\n")
        out.write("set eco_pins {\n")
        for (name, pin), leaf in sorted(leaves.items()):
            kind, *rest = leaf
            if kind == "net":
                rest = [prefix + rest[0]]
            out.write(f"  {{{brace(prefix + name)} {pin} {kind} {' '.join(brace(item) for item in rest)}}}\n")
        out.write("}\n")
        out.write("set eco_targets {\n")
        for target, pin, leaf in outputs:
            kind, *rest = leaf
            if kind == "net":
                rest = [prefix + rest[0]]
            out.write(f"  {{{brace(target)} {pin} {kind} {' '.join(brace(item) for item in rest)}}}\n")
        out.write("}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--registers", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions, blocks = read_lef_pins(args.lef)
    sequential = read_sequential_cells(args.liberty)
    cells, aliases, buses = read_netlist(args.netlist)

    pattern = re.compile(r"^(%s)(\[\d+\])?\$" % "|".join(re.escape(name) for name in args.registers))
    targets = sorted(name for name, (master, pins) in cells.items()
                     if pattern.match(name) and master in sequential and "D" in pins)
    if not targets:
        sys.exit("eco_cone: no register matches " + " ".join(args.registers))
    for name in {cells[name][0] for name in cells} - set(directions):
        sys.exit(f"eco_cone: no LEF pins for {name}")

    cone, leaves, outputs = build_cone(cells, aliases, buses, directions, blocks, sequential, targets)
    write_tcl(args.out, cells, cone, leaves, outputs, args.prefix, args.netlist)

    kinds = defaultdict(set)
    for leaf in list(leaves.values()) + [output[2] for output in outputs]:
        if leaf[0] != "net":
            kinds[leaf[0]].add(leaf[1:])
    print(f"eco cone: {len(targets)} registers, {len(cone)} cells, "
          + ", ".join(f"{len(items)} {kind} leaves" for kind, items in sorted(kinds.items())))


if __name__ == "__main__":
    main()
