#!/usr/bin/env python3
# ============================================================================
# eco_spares.py - spare-cell rewiring for a metal-only change
# ============================================================================

import argparse
import gzip
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_cone import read_lef_pins, read_netlist  # noqa: E402

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1


# ----------------------------------------------------------------- library
def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = chunk.split(")", 1)[0].strip().strip('"')
            if re.search(r"^\s*(ff|latch|statetable)\s*\(", chunk, re.M):
                continue
            pins = {}
            for piece in re.split(r"\bpin\s*\(", chunk)[1:]:
                pin = piece.split(")", 1)[0].strip().strip('"')
                match = re.search(r'^\s*function\s*:\s*"([^"]*)"', piece, re.M)
                if match and re.search(r"direction\s*:\s*output", piece):
                    pins[pin] = match.group(1)
            if pins:
                functions[name] = pins
    return functions


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "MASK", expression)
    expression = re.sub(r"\b0\b", "0", expression)
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)) - {"MASK"})
    code = compile(f"({expression}) & MASK", "<function>", "eval")
    return names, code


# --------------------------------------------------------------- simulation
class Netlist:
    def __init__(self, path, functions, directions):
        cells, aliases, _ = read_netlist(path)
        self.cells = {}
        self.driver = {}
        self.loads = {}
        self.functions = functions
        for name, (master, pins) in cells.items():
            flat = {}
            for pin, bit in pins.items():
                flat[pin] = bit if bit[0] == "const" else ("net", self.resolve(bit[1], aliases))
            self.cells[name] = (master, flat)
            for pin, bit in flat.items():
                if bit[0] != "net":
                    continue
                if directions.get(master, {}).get(pin.split("[")[0]) == "OUTPUT":
                    self.driver[bit[1]] = (name, pin)
                else:
                    self.loads.setdefault(bit[1], []).append((name, pin))
        self.values = {}

    @staticmethod
    def resolve(net, aliases):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            target = aliases[net]
            if target[0] != "net":
                return net
            net = target[1]
        return net

    def sequential(self, name):
        return self.cells[name][0] not in self.functions

    def value(self, net, cut):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None or self.sequential(source[0]):
                self.values[current] = cut(current, source)
                stack.pop()
                continue
            name, pin = source
            master, pins = self.cells[name]
            names, code = self.functions[master][pin]
            pending = [pins[n][1] for n in names if pins.get(n, ("const", 0))[0] == "net"
                       and pins[n][1] not in self.values]
            if pending:
                stack.extend(pending)
                continue
            scope = {"MASK": MASK}
            for n in names:
                bit = pins.get(n, ("const", 0))
                scope[n] = (MASK if bit[1] else 0) if bit[0] == "const" else self.values[bit[1]]
            self.values[current] = eval(code, scope)
            stack.pop()
        return self.values[net]

    def pin_value(self, inst, pin, cut):
        bit = self.cells[inst][1][pin]
        if bit[0] == "const":
            return MASK if bit[1] else 0
        return self.value(bit[1], cut)

    def fanout_registers(self, inst):
        """Registers, macros and ports that an instance's outputs reach."""
        reached = set()
        nets = set()
        stack = [bit[1] for pin, bit in self.cells[inst][1].items()
                 if bit[0] == "net" and self.driver.get(bit[1]) == (inst, pin)]
        while stack:
            net = stack.pop()
            if net in nets:
                continue
            nets.add(net)
            if net not in self.loads and net not in self.driver:
                reached.add(("port", net))
            for load, pin in self.loads.get(net, []):
                if self.sequential(load):
                    reached.add(("reg", load))
                    continue
                for out_pin, bit in self.cells[load][1].items():
                    if bit[0] == "net" and self.driver.get(bit[1]) == (load, out_pin):
                        stack.append(bit[1])
        return reached, nets

    def value_with(self, net, override, region, cut):
        """A net's value with one instance input pin forced, recomputing only region."""
        inst, pin, forced = override
        memo = {}

        def compute(current):
            if current not in region:
                return self.value(current, cut)
            if current in memo:
                return memo[current]
            name, out_pin = self.driver[current]
            master, pins = self.cells[name]
            names, code = self.functions[master][out_pin]
            scope = {"MASK": MASK}
            for n in names:
                bit = pins.get(n, ("const", 0))
                if name == inst and n == pin:
                    scope[n] = forced
                elif bit[0] == "const":
                    scope[n] = MASK if bit[1] else 0
                else:
                    scope[n] = compute(bit[1])
            memo[current] = eval(code, scope)
            return memo[current]

        return compute(net)

    def cone_nets(self, net):
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            source = self.driver.get(current)
            if source is None or self.sequential(source[0]):
                continue
            for pin, bit in self.cells[source[0]][1].items():
                if pin != source[1] and bit[0] == "net":
                    stack.append(bit[1])
        return seen


# ----------------------------------------------------------------- patterns
class Patterns:
    """Shared values of every register, macro output and input port."""

    def __init__(self, seed):
        self.random = random.Random(seed)
        self.words = {}
        self.fixed = []

    def key(self, net, source, netlist):
        if source is None:
            return ("port", net), False
        name, pin = source
        master = netlist.cells[name][0]
        if master.startswith("TIEHI"):
            return None, True
        if master.startswith("TIELO"):
            return None, False
        if pin in ("Q", "QN"):
            return ("reg", name), pin == "QN"
        return ("pin", name, pin), False

    def word(self, key):
        if key not in self.words:
            self.words[key] = self.random.getrandbits(PATTERNS)
        return self.words[key]

    def cut_for(self, netlist):
        def cut(net, source):
            key, inverted = self.key(net, source, netlist)
            if key is None:
                return MASK if inverted else 0
            value = self.word(key)
            return (~value & MASK) if inverted else value
        return cut


def glob_match(pattern, text):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), text) is not None


# --------------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesized netlist of the released RTL")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed level")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs, for pin directions")
    parser.add_argument("--seed", nargs="*", default=[], help="REGISTER_GLOB=0|1 that set the change")
    parser.add_argument("--out", help="edit list for the layout script")
    parser.add_argument("--check", action="store_true", help="compare the layout with the patched netlist only")
    arguments = parser.parse_args()

    functions = {}
    for master, pins in read_functions(arguments.liberty).items():
        functions[master] = {pin: compile_function(text) for pin, text in pins.items()}
    directions, _ = read_lef_pins(arguments.lef)
    old = Netlist(arguments.old, functions, directions)
    new = Netlist(arguments.new, functions, directions)
    layout = Netlist(arguments.layout, functions, directions)

    # registers whose next state the patch changes
    registers = sorted(name for name in old.cells if old.sequential(name) and "D" in old.cells[name][1])
    missing = [name for name in registers if name not in new.cells or name not in layout.cells]
    if missing:
        print(f"eco_spares: {len(missing)} registers of the old netlist missing elsewhere, first {missing[0]}")
        return 1

    patterns = Patterns(21)
    old_cut, new_cut, layout_cut = (patterns.cut_for(n) for n in (old, new, layout))
    changed = [name for name in registers
               if old.pin_value(name, "D", old_cut) != new.pin_value(name, "D", new_cut)]
    if not changed:
        # the change may lie where random values never reach: seed them
        pass

    # Directed values: the seed literals hold in half of the patterns, so
    # that decodes of wide fields are reached.
    seeds = []
    for literal in arguments.seed:
        pattern, value = literal.rsplit("=", 1)
        keys = [key for key in patterns.words if key[0] == "reg" and glob_match(pattern, key[1])]
        keys += [key for key in patterns.words if key[0] == "port" and glob_match(pattern, key[1])]
        if not keys:
            print(f"eco_spares: seed {pattern} matches no register or port")
            return 1
        seeds.append((keys, int(value)))
    half = (1 << (PATTERNS // 2)) - 1
    for keys, value in seeds:
        for key in keys:
            word = patterns.words[key]
            flips = patterns.random.getrandbits(PATTERNS) & patterns.random.getrandbits(PATTERNS) \
                & patterns.random.getrandbits(PATTERNS) & patterns.random.getrandbits(PATTERNS)
            forced = (half if value else 0) ^ (flips & half)
            patterns.words[key] = (word & ~half & MASK) | forced
    for netlist in (old, new, layout):
        netlist.values.clear()

    # with --check, the layout must already give the new next states
    if arguments.check:
        differ = [name for name in registers
                  if layout.pin_value(name, "D", layout_cut) != new.pin_value(name, "D", new_cut)]
        for name in differ:
            print(f"eco_spares: {name} differs from the patched netlist")
        print(f"eco_spares: {len(registers) - len(differ)} of {len(registers)} registers as in the patched netlist")
        return 1 if differ else 0

    changes = []
    for name in registers:
        before = old.pin_value(name, "D", old_cut)
        after = new.pin_value(name, "D", new_cut)
        if before != after:
            changes.append((name, before ^ after))
    if not changes:
        print("eco_spares: the patch changes no register's next state on the patterns drawn")
        return 1

    # layout's next state must be the old netlist's before it is changed
    for name in registers:
        if layout.pin_value(name, "D", layout_cut) != old.pin_value(name, "D", old_cut):
            print(f"eco_spares: the layout's {name} differs from the old netlist")
            return 1

    # nets of the layout that carry each change, from the cones of all the
    # changed registers, since one decode may serve several
    region = set()
    for name, _ in changes:
        region |= layout.cone_nets(layout.cells[name][1]["D"][1])
    plan = []
    for name, difference in changes:
        count = bin(difference).count("1")
        carriers = [net for net in sorted(region) if layout.value(net, layout_cut) == difference]
        print(f"eco_spares: {name} changes in {count} of {PATTERNS} patterns; "
              f"{len(carriers)} nets carry the change")
        if not carriers:
            print(f"eco_spares: no net of the changed cones carries {name}'s change")
            return 1

        # Places where an XOR with the change may enter: an input pin of a
        # gate in the register's own cone whose outputs reach only this
        # register, such that the register's next state becomes the new one.
        d_net = layout.cells[name][1]["D"][1]
        target = new.pin_value(name, "D", new_cut)
        places = [(d_net, name, "D", "xor")]
        for net in sorted(layout.cone_nets(d_net)):
            source = layout.driver.get(net)
            if source is None or layout.sequential(source[0]):
                continue
            reached, forward = layout.fanout_registers(source[0])
            if reached != {("reg", name)}:
                continue
            for pin, bit in layout.cells[source[0]][1].items():
                if bit[0] != "net" or layout.driver.get(bit[1]) == source:
                    continue
                value = layout.value(bit[1], layout_cut)
                override = (source[0], pin, value ^ difference)
                if layout.value_with(d_net, override, forward, layout_cut) == target:
                    kind = "low" if value ^ difference == 0 else "xor"
                    places.append((bit[1], source[0], pin, kind))
        places = sorted(set(places))
        print(f"eco_spares: {name} can take the change at {len(places)} pins")
        plan.append((name, carriers, places))

    lines = ["# spare rewiring, written by flow/common/eco_spares.py",
             "# register, nets that carry the change, then pins where it may enter (net, cell,",
             "# pin, and xor for a spare XOR with the change or low for a tie to the group's low net)",
             "set eco_edits {"]
    for name, carriers, places in plan:
        entries = " ".join(f"{{{{{net}}} {{{inst}}} {pin} {kind}}}" for net, inst, pin, kind in places)
        lines.append(f"  {{{{{name}}} {{{' '.join(carriers)}}} {{{entries}}}}}")
    lines.append("}")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
