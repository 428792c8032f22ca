# ============================================================================
# design_files.py - netlist, DEF and LEF readers for the checks
# ============================================================================

import gzip
import re
from collections import defaultdict
from pathlib import Path

SCAN_FLOP = re.compile(r"^SDF[HL]x\d")
LOCKUP = re.compile(r"^DLLx\d")
PASS_CELL = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^INV")
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class InputError(Exception):
    """An input that the checks cannot read; every check fails on it."""


def open_text(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"missing file {path}")
    if path.suffix == ".gz":
        return gzip.open(path, "rt").read()
    return path.read_text()


def plain(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


# ================================================================ netlists
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []


PORT_LINE = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*$")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
NET_WORD = re.compile(r"\\\S+\s|[^\s,{}]+")


def bits(port, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{port}[{index}]" for index in range(msb, lsb + step, step)]


def read_netlist(path):
    """Modules of a flat structural netlist as written by the layout tools.
    Each instance maps a pin to its nets, most significant bit first."""
    text = open_text(path)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for body in re.finditer(r"^module\s+(\S+)\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S):
        module = Module(plain(body.group(1)))
        for statement in body.group(3).split(";"):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in ("input", "output", "inout"):
                match = PORT_LINE.match(statement)
                if not match:
                    raise InputError(f"{path}: port line not understood: {statement[:80]}")
                direction, msb, lsb, name = match.groups()
                name = plain(name)
                module.ports[name] = direction
                module.widths[name] = (int(msb), int(lsb)) if msb is not None else None
            elif keyword == "wire":
                continue
            elif keyword == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                module.assigns.append((plain(left), plain(right)))
            else:
                match = INSTANCE.match(statement)
                if not match:
                    raise InputError(f"{path}: statement not understood: {statement[:80]}")
                master, name, pins = match.groups()
                connections = {}
                for pin, value in CONNECTION.findall(pins):
                    value = value.strip()
                    if value.startswith("{"):
                        nets = [plain(word) for word in NET_WORD.findall(value[1:-1])]
                    elif value:
                        nets = [plain(value)]
                    else:
                        nets = []
                    connections[pin] = nets
                module.instances[plain(name)] = (master, connections)
        modules[module.name] = module
    if not modules:
        raise InputError(f"{path}: no module found")
    return modules


def port_bits(module, port):
    width = module.widths.get(port)
    return [port] if width is None else bits(port, *width)


# ============================================================ scan chains
class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.lockups = 0
        self.inversions = 0
        self.segments = []
        self.end = None
        self.fault = None

    def length(self, block_lengths=None):
        inner = sum(block_lengths[number] for _, number in self.segments) if block_lengths else 0
        return len(self.flops) + inner


def trace_chains(module, count, block=None):
    """Each chain from scan_in[i] over SI and QN to a scan_out port, through
    buffers, inverters, lockups, assigns and the scan ports of instances of
    the hardened block named by block."""
    loads = defaultdict(list)
    outputs = {}
    for name, (master, connections) in module.instances.items():
        for pin, nets in connections.items():
            if master == block and pin in ("scan_in", "scan_out"):
                for offset, net in enumerate(nets):
                    number = len(nets) - 1 - offset
                    if pin == "scan_in":
                        loads[net].append((name, f"scan_in[{number}]", master))
                    else:
                        outputs[(name, number)] = net
                continue
            for net in nets:
                loads[net].append((name, pin, master))
                if pin in ("QN", "Q", "Y"):
                    outputs[(name, pin)] = net
    for left, right in module.assigns:
        loads[right].append((left, "=", "assign"))

    scan_outs = set(port_bits(module, "scan_out"))

    def step(net):
        """The next chain element behind a net, and the inversions on the way."""
        frontier = [(net, 0)]
        seen = set()
        found = []
        while frontier:
            current, inverted = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in scan_outs:
                found.append(("end", current, inverted))
            for name, pin, master in loads[current]:
                if master == "assign":
                    frontier.append((name, inverted))
                elif pin == "SI" and SCAN_FLOP.match(master):
                    found.append(("flop", name, inverted))
                elif pin == "D" and LOCKUP.match(master):
                    found.append(("lockup", name, inverted))
                elif pin.startswith("scan_in[") and master == block:
                    found.append(("block", (name, int(pin[8:-1])), inverted))
                elif pin == "A" and PASS_CELL.match(master):
                    frontier.append((outputs.get((name, "Y")), inverted))
                elif pin == "A" and INVERTER.match(master):
                    frontier.append((outputs.get((name, "Y")), inverted ^ 1))
        return found

    chains = []
    for index in range(count):
        chain = Chain(index)
        chains.append(chain)
        net = f"scan_in[{index}]"
        if net not in loads:
            chain.fault = f"scan_in[{index}] drives nothing"
            continue
        visited = set()
        while chain.end is None and chain.fault is None:
            found = step(net)
            if len(found) != 1:
                what = "nothing" if not found else ", ".join(str(entry[1]) for entry in found[:4])
                chain.fault = f"after {len(chain.flops)} flops the chain reaches {what}"
                break
            kind, target, inverted = found[0]
            chain.inversions += inverted
            if kind == "end":
                chain.end = target
            elif kind == "flop":
                if target in visited:
                    chain.fault = f"loops back to {target}"
                    break
                visited.add(target)
                chain.flops.append(target)
                chain.inversions += 1
                net = outputs.get((target, "QN"))
            elif kind == "lockup":
                chain.lockups += 1
                net = outputs.get((target, "Q"))
            else:
                chain.segments.append(target)
                net = outputs.get(target)
            if net is None:
                chain.fault = f"{target} drives no net"
    return chains


def scan_flops(module):
    return sorted(name for name, (master, _) in module.instances.items() if SCAN_FLOP.match(master))


# ==================================================================== LEF
def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open_text(path).splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


# ==================================================================== DEF
class Layout:
    def __init__(self):
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}


def read_def(path):
    text = open_text(path)
    layout = Layout()
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not match:
        raise InputError(f"{path}: no UNITS line")
    layout.units = float(match.group(1))
    match = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not match:
        raise InputError(f"{path}: no DIEAREA line")
    layout.die = tuple(int(value) / layout.units for value in match.groups())
    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = row.groups()
        layout.rows.append((site, int(x) / layout.units, int(y) / layout.units, int(count_x), int(count_y),
                            int(step_x) / layout.units))
    body = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not body:
        raise InputError(f"{path}: no COMPONENTS section")
    place = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for statement in body.group(1).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        located = place.search(statement)
        component = {"master": words[2], "status": None, "x": None, "y": None, "orient": None}
        if located:
            status, x, y, orient = located.groups()
            component.update(status=status, x=int(x) / layout.units, y=int(y) / layout.units, orient=orient)
        layout.components[plain(words[1])] = component
    return layout
