#!/usr/bin/env python3
# ============================================================================
# power_profile.py - where the power of a sign-off run goes
# ============================================================================

import argparse
import csv
import json
import re
import statistics
import sys
from collections import defaultdict, deque
from pathlib import Path

from design_files import InputError, open_text, read_netlist

GROUPS = [("Total", "power_mw"), ("Internal", "internal_power_mw"), ("Switching", "switching_power_mw"),
          ("Leakage", "leakage_power_mw"), ("Clock", "clock_power_mw"), ("Sequential", "sequential_power_mw"),
          ("Combinational", "combinational_power_mw"), ("Macro", "macro_power_mw")]
PARTS = ("clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw")
TOLERANCE_MW = 0.001

FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
FLAVOUR_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
TIE = re.compile(r"^TIE(HI|LO)")
ADDER = re.compile(r"^(FAx1|HAxp5)_")
SYNTHESIZED = re.compile(r"^_\d+_")
SPARE = re.compile(r"^spare_")
CLOCK_TREE_NAME = re.compile(r"^(clkbuf_|clkload|clock_)")
REGISTER = re.compile(r"\$_")
INDEX = re.compile(r"\[\d+\]")
LEVEL_NOTE = re.compile(r"^each (\S+) counts with the ([0-9.]+) mW of its own run$")

CROSSBAR_BUFFERS = re.compile(r"^u_xbar\.(g_queue|g_lookahead)\[")
TRACKER = re.compile(r"^u_tracker(\.|\[|$)")
PREDICTOR = "u_predict"


class ProfileError(Exception):
    pass


def mw(watts):
    return watts * 1e3


# ================================================================ Liberty
class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = "comb"
        self.pins = {}
        self.clocks = set()
        self.functions = {}
        self.clock_energy = None
        self.source = None

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    def passes(self):
        if self.kind != "comb" or len(self.inputs()) != 1 or len(self.outputs()) != 1:
            return None
        source = self.inputs()[0]
        function = self.functions.get(self.outputs()[0], "").replace(" ", "").strip("()")
        if function == source:
            return "buffer"
        if function in (f"!{source}", f"!({source})", f"{source}'"):
            return "inverter"
        return None


BRACE = re.compile(r"[{}]")


def group_end(text, start):
    depth = 0
    for brace in BRACE.finditer(text, text.index("{", start)):
        depth += 1 if brace.group() == "{" else -1
        if depth == 0:
            return brace.start()
    raise ProfileError("unbalanced braces")


def own_attributes(group):
    """The attributes of a group without those of the groups inside it."""
    inner = group[group.index("{") + 1:group.rindex("}")]
    kept = []
    depth = 0
    position = 0
    for brace in BRACE.finditer(inner):
        if depth == 0:
            kept.append(inner[position:brace.start()])
        depth += 1 if brace.group() == "{" else -1
        position = brace.end()
    kept.append(inner[position:])
    return "".join(kept)


def energy_unit(header, path):
    capacitance = re.search(r"capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(\w+)\s*\)", header)
    voltage = re.search(r"voltage_unit\s*:\s*\"?([0-9.]+)\s*(m?V)\"?", header)
    if not capacitance or not voltage:
        raise ProfileError(f"{path}: no capacitive_load_unit or voltage_unit, so its energies have no unit")
    farads = float(capacitance.group(1)) * {"ff": 1e-15, "pf": 1e-12}[capacitance.group(2).lower()]
    volts = float(voltage.group(1)) * (1e-3 if voltage.group(2) == "mV" else 1.0)
    return farads * volts * volts


def read_clock_energy(body, pin, unit, path):
    """Energy in J per transition of a clock pin without related pin, as (low, high) over the tables."""
    match = re.search(rf"\bpin\s*\(\s*\"?{pin}\"?\s*\)\s*\{{", body)
    if not match:
        return None
    text = body[match.start():group_end(body, match.start()) + 1]
    values = []
    for power in re.finditer(r"\binternal_power\s*\(\s*\)\s*\{", text):
        group = text[power.start():group_end(text, power.start()) + 1]
        if "related_pin" in group:
            continue
        for table in re.finditer(r"\b(rise_power|fall_power)\s*\([^)]*\)\s*\{([^{}]*)\}", group):
            numbers = re.search(r"values\s*\(([^)]*)\)", table.group(2))
            if not numbers:
                raise ProfileError(f"{path}: {pin} {table.group(1)} has no values")
            values.extend(float(word) for word in re.findall(r"[-+0-9.eE]+", numbers.group(1)))
    if not values:
        return None
    return min(values) * unit, max(values) * unit


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        text = open_text(path)
        heads = list(re.finditer(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text, re.M))
        if not heads:
            raise ProfileError(f"{path}: no cell")
        unit = None
        for number, head in enumerate(heads):
            name = head.group(1)
            if name not in wanted or name in cells:
                continue
            end = heads[number + 1].start() if number + 1 < len(heads) else len(text)
            body = text[head.start():end]
            cell = Cell(name)
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                kind, pin_name = pin.groups()
                if kind == "pin" and "[" in pin_name:
                    continue
                attributes = own_attributes(body[pin.start():group_end(body, pin.start()) + 1])
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", attributes)
                if not direction:
                    raise ProfileError(f"{path}: pin {pin_name} of {name} has no direction")
                cell.pins[pin_name] = direction.group(1)
                if re.search(r"\bclock\s*:\s*true", attributes):
                    cell.clocks.add(pin_name)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", attributes)
                if function:
                    cell.functions[pin_name] = function.group(1)
            if "clock_gating_integrated_cell" in body:
                cell.kind = "gate"
            elif re.search(r"\bmemory\s*\(\s*\)", body):
                cell.kind = "memory"
            elif re.search(r"\bff(_bank)?\s*\(", body):
                cell.kind = "flop"
            elif re.search(r"\blatch(_bank)?\s*\(", body):
                cell.kind = "latch"
            if cell.kind == "memory":
                if unit is None:
                    unit = energy_unit(text[:heads[0].start()], path)
                for clock in cell.clocks:
                    cell.clock_energy = read_clock_energy(body, clock, unit, path)
            cell.source = Path(path)
            cells[name] = cell
    return cells


# ============================================================ run folder
class Run:
    pass


def read_report(path):
    if not path.is_file():
        raise ProfileError(f"missing {path}")
    report = json.loads(path.read_text())
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise ProfileError(f"{path}: no figures section")
    for _, key in GROUPS:
        if not isinstance(figures.get(key), (int, float)):
            raise ProfileError(f"{path}: no figure {key}")
    power = report.get("checks", {}).get("power")
    if not power:
        raise ProfileError(f"{path}: no power check")
    if power.get("status") != "pass":
        raise ProfileError(f"{path}: the power check reads {power.get('status')}")
    return report


def read_instances(path):
    if not path.is_file():
        raise ProfileError(f"missing {path}")
    rows = {}
    with path.open(newline="") as stream:
        table = csv.reader(stream, delimiter="\t")
        header = next(table, None)
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise ProfileError(f"{path}: unexpected header {header}")
        for number, row in enumerate(table, 2):
            try:
                name, cell, internal, switching, leakage, total = row
                rows[name] = (cell, float(internal), float(switching), float(leakage), float(total))
            except ValueError:
                raise ProfileError(f"{path}:{number}: line not understood: {row}")
    if not rows:
        raise ProfileError(f"{path}: no instance")
    return rows


ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    if not path.is_file():
        raise ProfileError(f"missing {path}")
    activity = {}
    lines = path.read_text().splitlines()
    number = 0
    while number < len(lines):
        line = lines[number]
        number += 1
        match = ACTIVITY_LINE.match(line)
        if match:
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            try:
                activity[name] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise ProfileError(f"{path}:{number}: values not understood: {line}")
            continue
        # The file ends with the loop that applies the array, and nothing may follow it.
        if line.startswith("foreach {objects setter}"):
            depth = line.count("{") - line.count("}")
            while depth > 0 and number < len(lines):
                depth += lines[number].count("{") - lines[number].count("}")
                number += 1
            if depth != 0 or any(rest.strip() for rest in lines[number:]):
                raise ProfileError(f"{path}:{number}: text after the closing loop")
            break
        if line.strip():
            raise ProfileError(f"{path}:{number}: line not understood: {line[:100]}")
    if not activity:
        raise ProfileError(f"{path}: no activity")
    return activity


def read_library_list(path):
    if not path.is_file():
        raise ProfileError(f"missing {path}")
    match = re.search(r"^set ::so::libs \[list (.*)\]$", path.read_text(), re.M)
    if not match:
        raise ProfileError(f"{path}: no Liberty list")
    paths = [Path(word) for word in re.findall(r'"([^"]+)"', match.group(1))]
    for library in paths:
        if not library.is_file():
            raise ProfileError(f"{path}: Liberty {library} is missing")
    return paths


def read_clocks(path):
    if not path.is_file():
        raise ProfileError(f"missing {path}")
    clocks = {}
    for match in re.finditer(r"^create_clock\s+-name\s+(\S+)\s+-period\s+(\S+)\s+\[get_ports\s+\{?([^}\]]+)\}?\]",
                             path.read_text(), re.M):
        clocks[match.group(3).strip()] = match.group(1)
    if not clocks:
        raise ProfileError(f"{path}: no create_clock on a port")
    return clocks


def load_run(label, folder, netlist_path, children):
    run = Run()
    run.label = label
    run.folder = Path(folder)
    run.netlist_path = Path(netlist_path)
    run.report = read_report(run.folder / "report.json")
    run.figures = run.report["figures"]
    run.top = run.report.get("top") or run.report.get("name")
    run.notes = run.report["checks"]["power"].get("notes", [])
    run.items = {item["name"]: item.get("text", "") for item in run.report["checks"]["power"].get("items", [])}
    run.rows = read_instances(run.folder / "power" / "instances.tsv")
    run.activity = read_activity(run.folder / "activity" / "activity.tcl")
    run.roots = read_clocks(run.folder / "power" / "mode.sdc")

    try:
        modules = read_netlist(run.netlist_path)
    except InputError as error:
        raise ProfileError(str(error))
    if run.top not in modules:
        raise ProfileError(f"{run.netlist_path}: no module {run.top}")
    run.module = modules[run.top]

    # levels counted with their own run's power
    run.levels = {}
    for note in run.notes:
        match = LEVEL_NOTE.match(note)
        if match:
            run.levels[match.group(1)] = float(match.group(2))
    level_rows = {name: row for name, row in run.rows.items() if row[0] in run.levels}
    for name, row in level_rows.items():
        if any(row[1:]):
            raise ProfileError(f"{name} ({row[0]}) is counted in instances.tsv, against the report's note")
    run.children = {}
    for cell in sorted({row[0] for row in level_rows.values()}):
        child = children.get(cell)
        if child is None:
            run.children[cell] = None
            continue
        child_report = read_report(Path(child) / "report.json")
        figures = child_report["figures"]
        if abs(figures["power_mw"] - run.levels[cell]) > 0.005 + 1e-9:
            raise ProfileError(f"{child}: {figures['power_mw']:.3f} mW, but {run.folder} counts each {cell}"
                               f" with {run.levels[cell]} mW")
        run.children[cell] = (Path(child), figures)
    unused = set(children) - set(run.children)
    if unused:
        raise ProfileError(f"{run.folder}: no instance of {', '.join(sorted(unused))} to take a child run for")

    wanted = {master for master, _ in run.module.instances.values()} | {row[0] for row in run.rows.values()}
    run.cells = read_liberty(read_library_list(run.folder / "power" / "power.tcl"), wanted)
    own = (run.folder / "power").resolve()
    for cell in run.cells.values():
        if cell.name in run.levels:
            cell.kind = "level"
        elif cell.kind == "comb" and cell.source.resolve().parent == own:
            raise ProfileError(f"{run.folder}: no note gives the power of the level {cell.name}")
    # Fill, tap and decap cells have no Liberty, and no pins to trace.
    for master in wanted - set(run.cells):
        if PHYSICAL.match(master):
            run.cells[master] = Cell(master)
            run.cells[master].kind = "physical"
    missing = sorted(wanted - set(run.cells))
    if missing:
        raise ProfileError(f"no Liberty for {', '.join(missing[:5])}")
    check_totals(run)
    return run


def check_totals(run):
    figures = run.figures
    sums = [mw(sum(row[index] for row in run.rows.values())) for index in (1, 2, 3)]
    for (name, key), value in zip(GROUPS[1:4], sums):
        if abs(value - figures[key]) > TOLERANCE_MW:
            raise ProfileError(f"{run.folder}: instances.tsv sums to {value:.4f} mW of {name.lower()} power,"
                               f" report.json reads {figures[key]:.4f}")
    parts = sum(figures.get(key, 0.0) for key in PARTS)
    if abs(parts - figures["power_mw"]) > TOLERANCE_MW:
        raise ProfileError(f"{run.folder}: clock, sequential, combinational, macro and pad power sum to"
                           f" {parts:.4f} mW, against a total of {figures['power_mw']:.4f}")


# ============================================================ connectivity
def connect(run):
    module = run.module
    drivers = {}
    loads = defaultdict(list)
    pins = defaultdict(dict)
    for name, (master, connections) in module.instances.items():
        cell = run.cells[master]
        for pin, nets in connections.items():
            direction = cell.pins.get(pin)
            if direction is None:
                raise ProfileError(f"{run.netlist_path}: {name} ({master}) has pin {pin}, not in its Liberty")
            for offset, net in enumerate(nets):
                bit = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - offset}]"
                pins[name][bit] = net
                if direction == "output":
                    drivers[net] = (name, bit)
                else:
                    loads[net].append((name, bit))
    for port, direction in module.ports.items():
        width = module.widths[port]
        bits = [port] if width is None else [f"{port}[{index}]" for index in range(min(width), max(width) + 1)]
        for bit in bits:
            if direction == "input":
                drivers[bit] = (None, bit)
            else:
                loads[bit].append((None, bit))
    for left, right in module.assigns:
        loads[right].append((None, left))
    run.drivers, run.loads, run.pins = drivers, loads, pins


def activity_of(run, instance, pin):
    key = f"{instance}.{pin}" if instance else pin
    value = run.activity.get(key)
    if value is None:
        raise ProfileError(f"{run.folder}: activity.tcl has no entry for {key}")
    return value


# ============================================================ clock trees
def trace_clocks(run):
    run.tree = {}
    run.gates = {}
    run.sinks = {}
    run.clock_data = []
    for port, clock in sorted(run.roots.items()):
        if port not in run.drivers:
            raise ProfileError(f"{run.netlist_path}: clock port {port} drives nothing")
        queue = deque([(port, None)])
        seen = set()
        while queue:
            net, gate = queue.popleft()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in run.loads.get(net, []):
                if instance is None:
                    run.clock_data.append((clock, f"port {pin}"))
                    continue
                master = run.module.instances[instance][0]
                cell = run.cells[master]
                if cell.passes():
                    run.tree[instance] = clock
                    queue.append((run.pins[instance][cell.outputs()[0]], gate))
                elif cell.kind == "gate" and pin in cell.clocks:
                    run.gates[instance] = (clock, gate)
                    queue.append((run.pins[instance][cell.outputs()[0]], instance))
                elif cell.kind in ("flop", "latch", "memory", "level") and pin in cell.clocks:
                    run.sinks[instance] = (clock, gate, pin)
                else:
                    run.clock_data.append((clock, f"{instance}/{pin} ({master})"))


# ======================================================== unit of a cell
def unit_by_name(run, name, expand):
    if "." in name:
        parts = name.split(".")
        depth = 2 if parts[0] in expand else 1
        return ".".join(parts[:min(depth, len(parts) - 1)])
    if REGISTER.search(name):
        return f"{run.top} registers"
    master = run.rows[name][0] if name in run.rows else run.module.instances[name][0]
    if master in run.levels:
        return name
    return None


def family(run, name):
    master = run.rows[name][0]
    if name in run.tree:
        return "clock tree"
    if PHYSICAL.match(master):
        return "fill, tap and decap cells"
    if TIE.match(master):
        return "tie cells"
    if SPARE.match(name):
        return "spare cells"
    if SYNTHESIZED.match(name):
        return "synthesized logic"
    prefix = re.match(r"[A-Za-z_]*[A-Za-z]", name)
    return f"flow cells {prefix.group(0) if prefix else name}*"


def attribute(run, expand):
    """Unit of each unnamed cell: that of the nearest register, macro, slice or
    output port downstream, ties going to the first in name order."""
    run.unit = {}
    run.logic_unit = {}
    queue = deque()
    for name in sorted(run.module.instances):
        unit = unit_by_name(run, name, expand)
        if unit is not None:
            run.unit[name] = unit
            queue.append((name, unit, None))
    aliases = defaultdict(list)
    for left, right in run.module.assigns:
        aliases[left].append(right)
    for port, direction in sorted(run.module.ports.items()):
        if direction != "output":
            continue
        width = run.module.widths[port]
        bits = [port] if width is None else [f"{port}[{index}]" for index in range(min(width), max(width) + 1)]
        for bit in bits:
            queue.append((None, "output ports", [bit] + aliases[bit]))

    while queue:
        name, unit, nets = queue.popleft()
        if nets is None:
            cell = run.cells[run.module.instances[name][0]]
            nets = [net for pin, net in run.pins[name].items()
                    if cell.pins.get(pin.split("[")[0]) != "output" and pin not in cell.clocks]
        for net in nets:
            driver = run.drivers.get(net)
            if driver is None or driver[0] is None:
                continue
            instance = driver[0]
            if instance in run.unit or instance in run.logic_unit or instance in run.tree:
                continue
            master = run.module.instances[instance][0]
            if run.cells[master].kind == "gate" or PHYSICAL.match(master) or SPARE.match(instance):
                continue
            run.logic_unit[instance] = unit
            queue.append((instance, unit, None))


# ============================================================ profile
def level_figures(run, cell):
    child = run.children.get(cell)
    if child is None:
        return None, None, None, run.levels[cell]
    figures = child[1]
    return (figures["internal_power_mw"], figures["switching_power_mw"], figures["leakage_power_mw"],
            figures["power_mw"])


def add(table, key, row, count=1):
    entry = table.setdefault(key, [0, 0.0, 0.0, 0.0, 0.0])
    entry[0] += count
    for index, value in enumerate(row, 1):
        if value is None or entry[index] is None:
            entry[index] = None
        else:
            entry[index] += value


def profile(run, expand):
    run.expanded = sorted(unit for unit in expand
                          if any(name.startswith(unit + ".") for name in run.module.instances))
    connect(run)
    trace_clocks(run)
    attribute(run, expand)
    figures = run.figures

    for name in run.rows:
        if name not in run.module.instances and not PHYSICAL.match(run.rows[name][0]):
            raise ProfileError(f"{name} of instances.tsv is not in {run.netlist_path}")
    for name in run.module.instances:
        if name not in run.rows:
            raise ProfileError(f"{name} of {run.netlist_path} has no row in instances.tsv")

    memory_mw = sum(mw(row[4]) for row in run.rows.values() if run.cells[row[0]].kind == "memory")
    levels_mw = sum(level_figures(run, row[0])[3] for row in run.rows.values() if row[0] in run.levels)
    run.macro_extra = figures["macro_power_mw"] - memory_mw - levels_mw
    if run.macro_extra < -TOLERANCE_MW:
        raise ProfileError(f"{run.folder}: macro power {figures['macro_power_mw']:.3f} mW is less than its macros'"
                           f" {memory_mw:.3f} and slices' {levels_mw:.3f}")
    extra_row = (None, None, None, run.macro_extra)
    outside = any("power.macro_mw" in note for note in run.notes)
    extra_name = "SRAM estimate outside Liberty (power.macro_mw)" if outside else "Macro power outside instances.tsv"
    run.extra_name = extra_name

    # units by name and by fanout
    run.units = {}
    run.units_logic = {}
    for name, (master, internal, switching, leakage, total) in run.rows.items():
        row = (mw(internal), mw(switching), mw(leakage), mw(total))
        if master in run.levels:
            row = level_figures(run, master)
        named = run.unit.get(name)
        add(run.units, named or family(run, name), row)
        owner = named or run.logic_unit.get(name)
        if owner is None:
            owner = family(run, name)
            if owner == "synthesized logic" or owner.startswith("flow cells"):
                owner = "logic reaching no register"
        add(run.units_logic, owner, row)
        if named is None and run.logic_unit.get(name):
            add(run.units_logic, f"{owner}|logic", row)
    if run.macro_extra > TOLERANCE_MW:
        add(run.units, extra_name, extra_row, 0)
        add(run.units_logic, extra_name, extra_row, 0)

    # cell classes
    run.classes = {}
    run.flop_split = {}
    run.adders = {}
    run.flavours = {}
    clock_energy = flop_clock_energy(run)
    for name, (master, internal, switching, leakage, total) in run.rows.items():
        cell = run.cells[master]
        row = (mw(internal), mw(switching), mw(leakage), mw(total))
        owner = run.unit.get(name) or run.logic_unit.get(name) or ""
        if cell.kind == "level":
            label = "Slices, each at its own run's power"
            row = level_figures(run, master)
        elif cell.kind == "memory":
            label = "SRAM macros, Liberty"
        elif PHYSICAL.match(master) or TIE.match(master):
            label = "Tie, fill, tap and decap cells"
        elif name in run.tree:
            label = "Clock-tree buffers and inverters"
        elif cell.kind == "gate":
            label = "Clock gates (ICG)"
        elif CROSSBAR_BUFFERS.match(owner):
            label = "Crossbar decision buffers, registers and logic"
        elif TRACKER.match(owner):
            label = "Tracker, registers and logic without SRAM"
        elif owner == PREDICTOR or owner.startswith(PREDICTOR + "."):
            label = "Predictor arithmetic, registers and logic"
        elif cell.kind == "flop":
            label = "Other flip-flops"
        elif cell.kind == "latch":
            label = "Other sequential (latches)"
        elif ADDER.match(master):
            label = "Other adders (FAx1, HAxp5)"
        else:
            label = "Other combinational"
        add(run.classes, label, row)
        if ADDER.match(master):
            add(run.adders, label, row)
        if cell.kind == "flop":
            split_flop(run, name, master, internal, clock_energy)
        flavour = FLAVOUR.search(master)
        if flavour:
            add(run.flavours, FLAVOUR_NAMES[flavour.group(1)], row)
            if not PHYSICAL.match(master) and not TIE.match(master):
                add(run.flavours, FLAVOUR_NAMES[flavour.group(1)] + "|logic", row)
        elif cell.kind == "memory":
            add(run.flavours, "SRAM macros", row)
        elif cell.kind == "level":
            add(run.flavours, "Slices", row)
    if run.macro_extra > TOLERANCE_MW:
        add(run.classes, extra_name, extra_row, 0)
        add(run.flavours, extra_name, extra_row, 0)

    for table in (run.units, run.units_logic, run.classes):
        total = sum(entry[4] for key, entry in table.items() if "|" not in key)
        if abs(total - figures["power_mw"]) > TOLERANCE_MW * 10:
            raise ProfileError(f"{run.folder}: the table sums to {total:.4f} mW, against {figures['power_mw']:.4f}")

    gating(run)
    macros(run)


def flop_clock_energy(run):
    """Energy per clock transition of each flop master, from its quiet flops:
    those whose clock toggles and whose other pins never do."""
    samples = defaultdict(list)
    for name, (clock, _, pin) in run.sinks.items():
        master = run.module.instances[name][0]
        if run.cells[master].kind != "flop":
            continue
        rate = activity_of(run, name, pin)[0]
        if rate <= 0:
            continue
        others = [activity_of(run, name, other)[0] for other in run.pins[name] if other != pin]
        if all(value == 0 for value in others):
            samples[master].append(run.rows[name][1] / rate)
    run.quiet = {master: len(values) for master, values in samples.items()}
    return {master: statistics.median(values) for master, values in samples.items()}


def split_flop(run, name, master, internal, clock_energy):
    entry = run.flop_split.setdefault(master, {"count": 0, "clock": 0.0, "internal": 0.0, "switching": 0.0,
                                      "leakage": 0.0, "split": master in clock_energy})
    row = run.rows[name]
    entry["count"] += 1
    entry["internal"] += mw(row[1])
    entry["switching"] += mw(row[2])
    entry["leakage"] += mw(row[3])
    if entry["split"] and name in run.sinks:
        rate = activity_of(run, name, run.sinks[name][2])[0]
        entry["clock"] += mw(min(clock_energy[master] * rate, row[1]))


def gating(run):
    run.gate_rows = []
    behind = defaultdict(int)
    run.domains = {}
    for name, (clock, gate, pin) in run.sinks.items():
        if run.cells[run.module.instances[name][0]].kind != "flop":
            continue
        entry = run.domains.setdefault(clock, [0, 0])
        entry[0] += 1
        if gate is not None:
            entry[1] += 1
            behind[gate] += 1
    flops = [name for name, (master, _) in run.module.instances.items() if run.cells[master].kind == "flop"]
    run.unclocked = sorted(set(flops) - set(run.sinks))
    for name, (clock, parent) in sorted(run.gates.items()):
        master = run.module.instances[name][0]
        cell = run.cells[master]
        enable = [pin for pin in cell.inputs() if pin not in cell.clocks and pin != "SE"]
        if len(enable) != 1:
            raise ProfileError(f"{master}: cannot tell the enable pin among {cell.inputs()}")
        probability = activity_of(run, name, enable[0])[1]
        test = activity_of(run, name, "SE")[1] if "SE" in cell.pins else None
        clock_rate = activity_of(run, name, sorted(cell.clocks)[0])[0]
        gated_rate = activity_of(run, name, cell.outputs()[0])[0]
        run.gate_rows.append({"name": name, "clock": clock, "enable": probability, "test": test,
                              "passed": gated_rate / clock_rate if clock_rate else None,
                              "flops": behind[name], "power": mw(run.rows[name][4]), "parent": parent})


def macros(run):
    run.macro_rows = []
    for name, (master, internal, switching, leakage, total) in sorted(run.rows.items()):
        cell = run.cells[master]
        if cell.kind != "memory":
            continue
        if len(cell.clocks) != 1:
            raise ProfileError(f"{master}: {len(cell.clocks)} clock pins in its Liberty")
        clock = sorted(cell.clocks)[0]
        rate = activity_of(run, name, clock)[0]
        enable = activity_of(run, name, "ce_in")
        write = activity_of(run, name, "we_in")
        energy = cell.clock_energy
        # Internal power counts one table energy per transition, rise and fall alike.
        clock_mw = None if energy is None else (mw(energy[0] * rate), mw(energy[1] * rate))
        run.macro_rows.append({"name": name, "cell": master, "enable": enable[1], "enable_rate": enable[0],
                               "write": write[1], "clock_rate": rate, "energy": energy, "clock_mw": clock_mw,
                               "internal": mw(internal), "switching": mw(switching), "leakage": mw(leakage),
                               "total": mw(total)})


# ============================================================ text
def figure(value, places=3):
    return ".." if value is None else f"{value:.{places}f}"


NUMBER = re.compile(r"^([-+]?[0-9.]+(e[-+]?\d+)?%?\*?|\.\.)$")


def table(heading, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(heading, *rows)]
    rule = "  ".join("=" * width for width in widths)
    aligns = ["<"] + [">" if all(NUMBER.match(str(row[index])) for row in rows) else "<"
                      for index in range(1, len(heading))]

    def line(cells):
        return "  ".join(f"{str(cell):{align}{width}}" for cell, align, width in zip(cells, aligns, widths)).rstrip()

    return "\n".join([rule, line(heading), rule] + [line(row) for row in rows] + [rule])


def title(text, mark):
    return f"{text}\n{mark * len(text)}"


def share(value, total):
    return ".." if value is None or not total else f"{100 * value / total:.1f}%"


def sorted_rows(entries, total_key=4):
    plain = [(key, entry) for key, entry in entries.items() if "|" not in key]
    return sorted(plain, key=lambda item: -(item[1][total_key] or 0.0))


def write_profile(run, stream):
    figures = run.figures
    total = figures["power_mw"]
    out = []
    heading = f"Power profile of {run.top} ({run.label})"
    out += ["=" * len(heading), heading, "=" * len(heading), ""]
    out += [f"Run folder ``{run.folder}``, netlist ``{run.netlist_path}``. The power check reads"
            f" {run.items.get('total', '..')}. Its notes are the following:", ""]
    out += [f"- {note[0].upper()}{note[1:]}." for note in run.notes]
    out.append("")

    # groups
    out += [title("1 Groups", "="), "", "The groups of report.json, in mW.", ""]
    rows = [(name, figure(figures[key]), share(figures[key], total)) for name, key in GROUPS]
    out += [table(("Group", "mW", "Share"), rows), ""]
    cells_mw = figures["internal_power_mw"] + figures["switching_power_mw"] + figures["leakage_power_mw"]
    out += [f"Internal, switching and leakage cover the cells of instances.tsv ({cells_mw:.3f} mW). The macro group"
            f" also holds {figures['power_mw'] - cells_mw:.3f} mW that instances.tsv does not: the slices' own runs"
            f" and the SRAM estimate of power.macro_mw.", ""]
    rounded = sorted(cell for cell, child in run.children.items() if child is None)
    if rounded:
        out += [f"No own run of {', '.join(rounded)} was given, so each placement counts with the report's note,"
                " which is rounded to 0.01 mW, and the SRAM estimate below takes the rounding.", ""]

    # units
    out += [title("2 Units", "="), ""]
    depth = (f" ({', '.join(sorted(run.expanded))} by their second level)" if run.expanded else "")
    out += [f"Power by the first level of the instance names{depth}, in mW. Unnamed cells are grouped by their kind,"
            " the flow's cells by the prefix of their names.", ""]
    rows = [(key, entry[0], figure(entry[1]), figure(entry[2]), figure(entry[3]), figure(entry[4]),
             share(entry[4], total)) for key, entry in sorted_rows(run.units)]
    out += [table(("Unit", "Cells", "Internal", "Switching", "Leakage", "Total", "Share"), rows), ""]
    if run.children:
        out += ["A slice's internal, switching and leakage power are the groups of its own run, whose total also"
                " holds its SRAM estimate.", ""]
    out += ["The synthesized logic and the flow's buffers carry no unit name. In the following table each of them"
            " is counted with the unit of the nearest register, SRAM, slice or output port that its output reaches,"
            " in mW.", ""]
    rows = []
    for key, entry in sorted_rows(run.units_logic):
        logic = run.units_logic.get(f"{key}|logic")
        rows.append((key, entry[0] - (logic[0] if logic else 0), figure(entry[4] - (logic[4] if logic else 0)),
                     logic[0] if logic else 0, figure(logic[4] if logic else 0.0), figure(entry[4]),
                     share(entry[4], total)))
    out += [table(("Unit", "Own cells", "Own mW", "Logic cells", "Logic mW", "Total", "Share"), rows), ""]

    # classes
    out += [title("3 Cell classes", "="), ""]
    out += ["Each cell is counted once, in the first class of the following table that takes it, in mW. The"
            " crossbar, tracker and predictor classes take the registers and the logic of those units (logic by"
            " fanout as in section 2).", ""]
    order = ["SRAM macros, Liberty", run.extra_name,
             "Slices, each at its own run's power", "Clock-tree buffers and inverters", "Clock gates (ICG)",
             "Crossbar decision buffers, registers and logic", "Tracker, registers and logic without SRAM",
             "Predictor arithmetic, registers and logic", "Other flip-flops", "Other sequential (latches)",
             "Other adders (FAx1, HAxp5)", "Tie, fill, tap and decap cells", "Other combinational"]
    rows = []
    for key in order:
        entry = run.classes.get(key)
        if entry is None:
            continue
        rows.append((key, entry[0], figure(entry[1]), figure(entry[2]), figure(entry[3]), figure(entry[4]),
                     share(entry[4], total)))
    out += [table(("Class", "Cells", "Internal", "Switching", "Leakage", "Total", "Share"), rows), ""]
    clock_mw = sum(run.classes.get(key, [0] * 5)[4] for key in order[3:5])
    named = sum(1 for name in run.tree if CLOCK_TREE_NAME.match(name))
    others = sorted(name for name in run.tree if not CLOCK_TREE_NAME.match(name))
    missed = sorted(name for name in run.rows if CLOCK_TREE_NAME.match(name) and name not in run.tree)
    out += [f"Clock-tree cells were found by tracing each clock from its port ({', '.join(sorted(run.roots))})"
            f" through buffers, inverters and clock gates: {len(run.tree)} buffers and inverters, {named} of them"
            " with the flow's tree names (``clkbuf_``, ``clkload``, ``clock_``)"
            + (f" and {len(others)} others such as ``{others[0]}``" if others else "")
            + (f". {len(missed)} cells with tree names were not reached, such as ``{missed[0]}``" if missed else "")
            + f". With the clock gates they draw {clock_mw:.3f} mW, against {figures['clock_power_mw']:.3f} mW in"
            " the report's clock group.", ""]
    memories = [row for row in run.macro_rows if row["clock_mw"] is not None]
    if memories:
        low = sum(row["clock_mw"][0] for row in memories)
        high = sum(row["clock_mw"][1] for row in memories)
        spent = f"{low:.3f}" if abs(high - low) < 1e-9 else f"{low:.3f} to {high:.3f}"
        out += [f"Of the SRAM macros' {sum(row['total'] for row in run.macro_rows):.3f} mW in Liberty, the clk pins"
                f" take {spent} mW (section 5).", ""]
    if run.clock_data:
        counts = defaultdict(int)
        for clock, _ in run.clock_data:
            counts[clock] += 1
        first = run.clock_data[0][1]
        out += ["Clock nets also reach pins that are not clock pins: "
                + ", ".join(f"{counts[clock]} of {clock}" for clock in sorted(counts)) + f" (such as ``{first}``).", ""]

    adders = sum(entry[0] for entry in run.adders.values())
    if adders:
        parts = [f"{entry[0]} ({figure(entry[4])} mW) fall in the class {key}"
                 for key, entry in sorted(run.adders.items(), key=lambda item: -item[1][0])]
        listed = parts[0] if len(parts) == 1 else ", ".join(parts[:-1]) + " and " + parts[-1]
        out += [f"Of the {adders} adder cells (FAx1, HAxp5), {listed}.", ""]

    # flip-flops
    out += ["The flip-flops of every class are split in the following table, in mW. instances.tsv gives each"
            " cell's internal, switching and leakage power, and a flop's internal power holds its clock pin and its"
            " data events together. The clock part is estimated from the quiet flops of the same cell, whose clock"
            " toggles and whose other pins never do: their internal power per clock transition, times each flop's"
            " clock toggle rate. A cell without quiet flops is not split. Switching is the power of the output"
            " nets.", ""]
    rows = []
    totals = [0, 0.0, 0.0, 0.0, 0.0, 0.0]
    for master, entry in sorted(run.flop_split.items(), key=lambda item: -item[1]["internal"]):
        clock = entry["clock"] if entry["split"] else None
        data = entry["internal"] - entry["clock"] if entry["split"] else None
        rows.append((master, entry["count"], run.quiet.get(master, 0), figure(clock), figure(data),
                     figure(entry["switching"]), figure(entry["leakage"]),
                     figure(entry["internal"] + entry["switching"] + entry["leakage"])))
        totals[0] += entry["count"]
        totals[1] += entry["clock"]
        totals[2] += entry["internal"] - entry["clock"] if entry["split"] else 0.0
        totals[3] += entry["switching"]
        totals[4] += entry["leakage"]
        totals[5] += entry["internal"] + entry["switching"] + entry["leakage"]
    unsplit = [master for master, entry in run.flop_split.items() if not entry["split"]]
    rows.append(("All flip-flops", totals[0], sum(run.quiet.values()), figure(totals[1]),
                 figure(totals[2]) + ("*" if unsplit else ""), figure(totals[3]), figure(totals[4]),
                 figure(totals[5])))
    out += [table(("Cell", "Flops", "Quiet", "Clock pin", "Data internal", "Switching", "Leakage", "Total"), rows), ""]
    if unsplit:
        out += [f"* without {', '.join(sorted(unsplit))}, which have no quiet flop.", ""]

    # threshold flavours
    out += ["Leakage by threshold flavour, in mW. The cell counts include the tie, fill, tap and decap cells;"
            " the last column leaves them out.", ""]
    rows = []
    keys = ("LVT", "SLVT", "RVT", "SRAM macros", "Slices")
    leakage = sum(run.flavours[key][3] or 0.0 for key in keys if key in run.flavours)
    for key in keys:
        entry = run.flavours.get(key)
        if entry is None and key in ("SRAM macros", "Slices"):
            continue
        entry = entry or [0, 0.0, 0.0, 0.0, 0.0]
        logic = run.flavours.get(f"{key}|logic")
        rows.append((key, entry[0], figure(entry[3]), share(entry[3], leakage),
                     logic[0] if logic else (0 if key in FLAVOUR_NAMES.values() else "..")))
    out += [table(("Flavour", "Cells", "Leakage", "Share", "Logic cells"), rows), ""]
    if "Slices" in run.flavours:
        out += ["The slices' leakage is that of their own runs and lies outside the level's leakage group. The"
                " shares are of the sum of the rows.", ""]

    # clock gating
    out += [title("4 Clock gating", "="), ""]
    rows = []
    for clock in sorted(run.domains):
        count, gated = run.domains[clock]
        rows.append((clock, count, gated, count - gated, share(gated, count)))
    count = sum(entry[0] for entry in run.domains.values())
    gated = sum(entry[1] for entry in run.domains.values())
    rows.append(("All", count, gated, count - gated, share(gated, count)))
    out += ["Flip-flops whose clock pin is fed through a clock gate, by clock.", ""]
    out += [table(("Clock", "Flip-flops", "Behind a gate", "From the tree", "Gated share"), rows), ""]
    if run.unclocked:
        out += [f"{len(run.unclocked)} flip-flops are reached by no clock, such as ``{run.unclocked[0]}``.", ""]
    groups = defaultdict(list)
    for row in run.gate_rows:
        groups[INDEX.sub("[N]", row["name"])].append(row)
    out += ["Clock gates grouped by name, with the static probability of the enable pin (ENA) in the window and"
            " the share of clock edges that the gate passes (GCLK toggles over CLK toggles).", ""]
    rows = []
    for key, members in sorted(groups.items(), key=lambda item: -sum(row["flops"] for row in item[1])):
        enables = [row["enable"] for row in members]
        passed = [row["passed"] for row in members if row["passed"] is not None]
        rows.append((key, len(members), sum(row["flops"] for row in members), f"{min(enables):.4f}",
                     f"{statistics.mean(enables):.4f}", f"{max(enables):.4f}",
                     f"{statistics.mean(passed):.4f}" if passed else "..",
                     figure(sum(row["power"] for row in members))))
    out += [table(("Gates", "Count", "Flops", "ENA min", "ENA mean", "ENA max", "Passed", "Gate mW"), rows), ""]
    tests = sorted({row["test"] for row in run.gate_rows if row["test"] is not None})
    if tests:
        out += [f"The gates' test enable (SE) has static probability {', '.join(f'{value:g}' for value in tests)}"
                " in the window.", ""]
    out += ["Each clock gate:", ""]
    rows = [(row["name"], row["clock"], row["flops"], f"{row['enable']:.4f}",
             ".." if row["passed"] is None else f"{row['passed']:.4f}", figure(row["power"], 4))
            for row in run.gate_rows]
    out += [table(("Gate", "Clock", "Flops", "ENA", "Passed", "mW"), rows), ""]

    # SRAM macros
    out += [title("5 SRAM macros", "="), ""]
    out += ["Each macro with the static probability of ce_in and we_in, the toggle rate of clk in transitions"
            " per second, and the clock pin's power: its Liberty energy per transition times that rate.", ""]
    rows = []
    for row in run.macro_rows:
        energy = row["energy"]
        energy_text = ".." if energy is None else (f"{energy[0] * 1e12:.3f}" if energy[0] == energy[1]
                                                   else f"{energy[0] * 1e12:.3f}-{energy[1] * 1e12:.3f}")
        clock_text = ".." if row["clock_mw"] is None else (
            f"{row['clock_mw'][0]:.3f}" if energy[0] == energy[1] else
            f"{row['clock_mw'][0]:.3f}-{row['clock_mw'][1]:.3f}")
        rows.append((row["name"], row["cell"], f"{row['enable']:.4f}", f"{row['write']:.4f}",
                     f"{row['clock_rate']:.4e}", energy_text, clock_text, figure(row["internal"]),
                     figure(row["leakage"]), figure(row["total"])))
    out += [table(("Macro", "Cell", "ce_in", "we_in", "clk toggles/s", "clk pJ", "clk mW", "Internal", "Leakage",
                   "Total"), rows), ""]
    out += ["we_in matters only while ce_in is high, so its probability alone does not give the write rate.", ""]
    if any(row["energy"] is None for row in run.macro_rows):
        out += ["A macro whose Liberty gives no clk internal power has '..' for its clock pin.", ""]
    if run.macro_extra > TOLERANCE_MW:
        out += [f"The macro group holds a further {run.macro_extra:.3f} mW for the SRAMs, from power.macro_mw of the"
                " sign-off configuration, which the Liberty does not carry.", ""]
    stream.write("\n".join(out))


# ============================================================ comparison
def change(before, after):
    if before is None or after is None:
        return "..", ".."
    delta = after - before
    return f"{delta:+.3f}", (f"{100 * delta / before:+.1f}%" if abs(before) > 1e-9 else "..")


def compare_rows(first, second, keys=None):
    keys = keys or sorted({key for key in list(first) + list(second) if "|" not in key},
                          key=lambda key: -max((first.get(key) or [0] * 5)[4] or 0.0,
                                               (second.get(key) or [0] * 5)[4] or 0.0))
    rows = []
    for key in keys:
        before = first.get(key)
        after = second.get(key)
        if before is None and after is None:
            continue
        values = (before[4] if before else None, after[4] if after else None)
        rows.append((key, figure(values[0]), figure(values[1]), *change(*values)))
    return rows


def write_comparison(first, second, stream):
    out = []
    heading = f"Power of {first.label} and {second.label}"
    out += ["=" * len(heading), heading, "=" * len(heading), ""]
    for run in (first, second):
        out.append(f"{run.label}: {run.top}, run folder ``{run.folder}``, netlist ``{run.netlist_path}``,"
                   f" {run.items.get('total', '..')}.")
    out.append("")
    names = (first.label, second.label, "Change mW", "Change")

    out += [title("1 Groups", "="), "", "The groups of report.json, in mW.", ""]
    rows = []
    for name, key in GROUPS:
        values = (first.figures[key], second.figures[key])
        rows.append((name, figure(values[0]), figure(values[1]), *change(*values)))
    out += [table(("Group",) + names, rows), ""]

    out += [title("2 Units", "="), "", "Units by name, in mW.", ""]
    out += [table(("Unit",) + names, compare_rows(first.units, second.units)), ""]
    out += ["Units with the logic that reaches them, in mW.", ""]
    out += [table(("Unit",) + names, compare_rows(first.units_logic, second.units_logic)), ""]

    out += [title("3 Cell classes", "="), "", "Cell classes, in mW.", ""]
    out += [table(("Class",) + names, compare_rows(first.classes, second.classes)), ""]
    out += ["Leakage by threshold flavour, in mW.", ""]
    rows = []
    for key in ("LVT", "SLVT", "RVT", "SRAM macros", "Slices"):
        values = [run.flavours[key][3] if key in run.flavours else None for run in (first, second)]
        if values == [None, None]:
            continue
        rows.append((key, figure(values[0]), figure(values[1]), *change(*values)))
    out += [table(("Flavour",) + names, rows), ""]

    out += [title("4 Clock gating", "="), "", "Flip-flops behind a clock gate, by clock.", ""]
    rows = []
    for clock in sorted(set(first.domains) | set(second.domains)):
        cells = []
        for run in (first, second):
            count, gated = run.domains.get(clock, (0, 0))
            cells.append(f"{gated} of {count} ({share(gated, count)})")
        rows.append((clock, *cells))
    out += [table(("Clock", first.label, second.label), rows), ""]

    out += [title("5 SRAM macros", "="), "", "Each macro's total power in mW and ce_in static probability.", ""]
    rows = []
    macros_first = {row["name"]: row for row in first.macro_rows}
    macros_second = {row["name"]: row for row in second.macro_rows}
    for name in sorted(set(macros_first) | set(macros_second)):
        before, after = macros_first.get(name), macros_second.get(name)
        values = (before["total"] if before else None, after["total"] if after else None)
        rows.append((name, figure(values[0]), figure(values[1]), *change(*values),
                     f"{before['enable']:.4f}" if before else "..", f"{after['enable']:.4f}" if after else ".."))
    out += [table(("Macro",) + names + (f"ce_in {first.label}", f"ce_in {second.label}"), rows), ""]
    stream.write("\n".join(out))


# ============================================================ main
def main():
    parser = argparse.ArgumentParser(description="power profile of a sign-off run, or two side by side")
    parser.add_argument("--run", nargs=3, action="append", required=True, metavar=("LABEL", "FOLDER", "NETLIST"),
                        help="a sign-off output folder and the final netlist of its level")
    parser.add_argument("--child", nargs=3, action="append", default=[], metavar=("LABEL", "CELL", "FOLDER"),
                        help="the own run of a child level CELL, for the run LABEL")
    parser.add_argument("--expand", action="append", default=[], metavar="UNIT",
                        help="show this first-level unit by its second level")
    parser.add_argument("--compare", action="store_true", help="two runs side by side")
    parser.add_argument("--out", help="file to write, else standard output")
    arguments = parser.parse_args()

    if arguments.compare != (len(arguments.run) == 2) or len(arguments.run) > 2:
        parser.error("give one --run, or two with --compare")
    labels = [label for label, _, _ in arguments.run]
    if len(set(labels)) != len(labels):
        parser.error("the two runs need different labels")
    for label, _, _ in arguments.child:
        if label not in labels:
            parser.error(f"--child names no run {label}")

    try:
        runs = []
        for label, folder, netlist in arguments.run:
            children = {cell: child for owner, cell, child in arguments.child if owner == label}
            run = load_run(label, folder, netlist, children)
            profile(run, set(arguments.expand))
            runs.append(run)
        stream = open(arguments.out, "w") if arguments.out else sys.stdout
        if arguments.compare:
            write_comparison(runs[0], runs[1], stream)
        else:
            write_profile(runs[0], stream)
        stream.write("\n")
        if arguments.out:
            stream.close()
    except (ProfileError, InputError, OSError, json.JSONDecodeError) as error:
        print(f"power_profile: error: {error}", file=sys.stderr)
        if arguments.out:
            Path(arguments.out).unlink(missing_ok=True)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
