#!/usr/bin/env python3
# ============================================================================
# check_views.py - the top's abstract and timing views against its layout
# ============================================================================

import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


# ================================================================ Liberty
class Group:
    def __init__(self, kind, name, first):
        self.kind = kind
        self.name = name
        self.first = first
        self.last = first
        self.attributes = {}
        self.children = []


def parse_liberty(path):
    lines = Path(path).read_text().splitlines()
    root = Group("root", "", 0)
    stack = [root]
    for number, line in enumerate(lines):
        match = GROUP.match(line)
        if match:
            group = Group(match.group(1), match.group(2), number)
            stack[-1].children.append(group)
            stack.append(group)
            if line.rstrip().endswith("}"):
                stack.pop().last = number
            continue
        match = ATTRIBUTE.match(line)
        if match:
            stack[-1].attributes[match.group(1)] = match.group(2).strip()
        if line.strip() == "}" and len(stack) > 1:
            stack.pop().last = number
    return root, lines


def view_summary(path):
    root, _ = parse_liberty(path)
    libraries = [group for group in root.children if group.kind == "library"]
    if len(libraries) != 1:
        raise ValueError(f"{path}: {len(libraries)} library groups")
    cells = [group for group in libraries[0].children if group.kind == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells")
    cell = cells[0]
    pins = {}
    supplies = {}
    for group in cell.children:
        if group.kind == "pin":
            pins[group.name] = group.attributes.get("direction")
        elif group.kind == "bus":
            for member in group.children:
                if member.kind == "pin":
                    pins[member.name] = member.attributes.get("direction", group.attributes.get("direction"))
        elif group.kind == "pg_pin":
            supplies[group.name] = group.attributes.get("pg_type")
    return {"cell": cell.name, "area": cell.attributes.get("area"), "pins": pins, "supplies": supplies}


# ==================================================================== LEF
def parse_lef(path):
    macro = {"pins": {}, "obstructions": {}}
    pin = None
    layer = None
    in_obs = False
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "MACRO":
            macro["name"] = words[1]
        elif words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            macro["pins"][pin] = {"direction": None, "use": None, "shapes": []}
        elif pin and words[0] == "DIRECTION":
            macro["pins"][pin]["direction"] = words[1]
        elif pin and words[0] == "USE":
            macro["pins"][pin]["use"] = words[1]
        elif pin and words[:2] == ["END", pin]:
            pin = None
        elif words[0] == "OBS":
            in_obs = True
        elif in_obs and words[0] == "END":
            in_obs = False
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(float(value) for value in words[1:5])
            if pin:
                macro["pins"][pin]["shapes"].append((layer, box))
            elif in_obs:
                macro["obstructions"].setdefault(layer, []).append(box)
    return macro


# ==================================================================== DEF
def parse_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    pins = {}
    section = text[text.index("\nPINS"):text.index("\nEND PINS")]
    for block in re.split(r"\n\s*- ", section)[1:]:
        name = block.split()[0]
        layers = set(re.findall(r"\+ LAYER (\S+)", block))
        direction = re.search(r"\+ DIRECTION (\S+)", block)
        pins[name] = {"layers": layers, "direction": direction.group(1) if direction else None,
                      "use": (re.search(r"\+ USE (\S+)", block) or [None, "SIGNAL"])[1]}
    wired = {}
    for name in ("NETS", "SPECIALNETS"):
        section = text[text.index(f"\n{name}"):text.index(f"\nEND {name}")]
        for layer in re.findall(r"(?:ROUTED|NEW) (M\d+) ", section):
            wired.setdefault(layer, set()).add(name)
    stripes = []
    section = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    for block in re.split(r"\n\s*- ", section)[1:]:
        net = block.split()[0]
        pattern = r"(M\d+) (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\*|\d+) (\*|\d+) \)"
        for layer, width, x1, y1, x2, y2 in re.findall(pattern, block):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            x1, y1, x2, y2, half = int(x1), int(y1), int(x2), int(y2), int(width) / 2
            if x1 == x2:
                box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
            else:
                box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
            stripes.append((net, layer, tuple(value / units for value in box)))
    return {"die": die, "pins": pins, "wired": wired, "stripes": stripes}


def covered(box, shapes):
    return any(s[0] <= box[0] + 1e-6 and s[1] <= box[1] + 1e-6 and s[2] >= box[2] - 1e-6 and s[3] >= box[3] - 1e-6
               for s in shapes)


# ============================================================== agreement
def agree(arguments):
    failures = []
    summaries = {}
    for path in arguments.views:
        try:
            summaries[path] = view_summary(path)
        except (OSError, ValueError) as error:
            failures.append(f"view {path}: {error}")
    if failures:
        return report("AGREEMENT", failures, "")

    first_path = arguments.views[0]
    first = summaries[first_path]
    for path, summary in summaries.items():
        for key in ("cell", "area", "supplies"):
            if summary[key] != first[key]:
                failures.append(f"{Path(path).name}: {key} {summary[key]} against {first[key]} in {Path(first_path).name}")
        for pin in sorted(set(first["pins"]) | set(summary["pins"])):
            if pin not in summary["pins"]:
                failures.append(f"{Path(path).name}: pin {pin} missing")
            elif pin not in first["pins"]:
                failures.append(f"{Path(path).name}: pin {pin} not in {Path(first_path).name}")
            elif summary["pins"][pin] != first["pins"][pin]:
                failures.append(f"{Path(path).name}: pin {pin} is {summary['pins'][pin]}, "
                                f"{first['pins'][pin]} in {Path(first_path).name}")

    # ------------------------------------------------------------ abstract
    macro = parse_lef(arguments.lef)
    layout = parse_def(arguments.def_file)
    width, height = layout["die"][2] - layout["die"][0], layout["die"][3] - layout["die"][1]
    if macro.get("name") != first["cell"]:
        failures.append(f"LEF macro {macro.get('name')} against cell {first['cell']}")
    if macro.get("size") != (width, height):
        failures.append(f"LEF size {macro.get('size')} against the die's {width} x {height}")
    signal = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    if set(signal) != set(first["pins"]):
        for name in sorted(set(signal) - set(first["pins"])):
            failures.append(f"LEF pin {name} not in the views")
        for name in sorted(set(first["pins"]) - set(signal)):
            failures.append(f"pin {name} not in the LEF")
    for name, pin in sorted(signal.items()):
        if name not in first["pins"]:
            continue
        if (pin["direction"] or "").lower() != first["pins"][name]:
            failures.append(f"LEF pin {name} is {pin['direction']}, {first['pins'][name]} in the views")
        expected = layout["pins"].get(name)
        if expected is None:
            failures.append(f"LEF pin {name} not in the DEF")
            continue
        layers = {layer for layer, _ in pin["shapes"]}
        if layers != expected["layers"]:
            failures.append(f"LEF pin {name} on {' '.join(sorted(layers))}, the DEF's on {' '.join(sorted(expected['layers']))}")
        for _, box in pin["shapes"]:
            if not (box[0] <= 0 or box[1] <= 0 or box[2] >= width or box[3] >= height):
                failures.append(f"LEF pin {name} off the edge at {box}")

    # --------------------------------------------------------- supply pins
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = macro["pins"].get(net)
        if pin is None or pin["use"] != use:
            failures.append(f"LEF has no {use.lower()} pin {net}")
            continue
        if net not in first["supplies"]:
            failures.append(f"the views have no supply pin {net}")
        for layer in arguments.supply_layers:
            shapes = [box for shape_layer, box in pin["shapes"] if shape_layer == layer]
            stripes = [box for stripe_net, stripe_layer, box in layout["stripes"] if stripe_net == net and stripe_layer == layer]
            if not stripes:
                failures.append(f"the DEF has no {net} straps on {layer}")
            missed = [box for box in stripes if not covered(box, shapes)]
            if missed:
                failures.append(f"{len(missed)} of {len(stripes)} {net} straps on {layer} are no pin shape, first {missed[0]}")

    # -------------------------------------------------------- obstructions
    # Every metal the routed layout uses is either obstructed over the die
    # or, for the supply layers, handed over as pin shapes.
    die_box = (0.0, 0.0, width, height)
    for layer in sorted(layout["wired"], key=lambda name: int(name[1:])):
        if layer in arguments.supply_layers:
            if "NETS" in layout["wired"][layer]:
                failures.append(f"signal wiring on {layer}, which the LEF leaves open")
            if layer in macro["obstructions"]:
                failures.append(f"{layer} is obstructed over its supply pins")
        elif not covered(die_box, macro["obstructions"].get(layer, [])):
            failures.append(f"{layer} carries wiring but is not obstructed over the die")
    if "M1" not in macro["obstructions"]:
        failures.append("M1 of the cells is not obstructed")

    lines = [f"views: {len(summaries)}, cell {first['cell']}, area {first['area']}, "
             f"{len(first['pins'])} signal pins, supplies {' '.join(sorted(first['supplies']))}",
             f"LEF: {width:g} x {height:g} um, {len(signal)} signal pins, obstructions on "
             f"{' '.join(sorted(macro['obstructions'], key=lambda name: (not name.startswith('M'), name)))}"]
    return report("AGREEMENT", failures, "\n".join(lines))


# =================================================================== load
def load(arguments):
    failures = []
    for path in arguments.views:
        with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
            script.write(f"read_liberty {path}\nputs \"view loaded: {path}\"\n")
        result = subprocess.run([arguments.sta, "-no_init", "-exit", script.name], capture_output=True, text=True)
        Path(script.name).unlink()
        output = result.stdout + result.stderr
        remarks = [line for line in output.splitlines() if re.search(r"warning|error", line, re.I)]
        if result.returncode != 0 or f"view loaded: {path}" not in output:
            failures.append(f"{path}: the timer stopped with exit {result.returncode}")
        for line in remarks:
            failures.append(f"{path}: {line.strip()}")
        if result.returncode == 0 and not remarks:
            print(f"loaded without warning: {path}")
    return report("LOAD", failures, f"{len(arguments.views)} views read by {arguments.sta}")


# ================================================================ wrapper
def wrapper(arguments):
    root, _ = parse_liberty(arguments.view)
    cell = [group for group in root.children[0].children if group.kind == "cell"][0]
    ranges = {group.name: (group.attributes["bit_from"], group.attributes["bit_to"])
              for group in root.children[0].children if group.kind == "type"}
    ports = []
    for group in cell.children:
        if group.kind == "pin":
            ports.append((group.attributes["direction"], "", group.name))
        elif group.kind == "bus":
            first, last = ranges[group.attributes["bus_type"]]
            ports.append((group.attributes["direction"], f"[{first}:{last}] ", group.name))
    lines = [f"// generated by scripts/check_views.py from {arguments.view}",
             "module jacinth_mls_view (", ",\n".join(f"  {name}" for _, _, name in ports), ");"]
    lines += [f"  {direction} {bits}{name};" for direction, bits, name in ports]
    lines += [f"  {cell.name} u_view (", ",\n".join(f"    .{name}({name})" for _, _, name in ports), "  );",
              "endmodule"]
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    return 0


# ================================================================ compare
PORT_LINE = re.compile(r"^port (\S+) (in|out) (setup|hold) (?:none|(-?\d+\.\d+) (\S+) (\S+))$")
CLOSING_LINE = re.compile(r"^end (\d+) ports$")


def read_ports(path, heading):
    rows = {}
    problems = []
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0] != heading:
        problems.append(f"{path}: first line {lines[0] if lines else 'missing'}, wanted {heading}")
    closing = None
    for number, line in enumerate(lines[1:], 2):
        match = PORT_LINE.match(line)
        if closing is not None:
            problems.append(f"{path} line {number}: after the closing line")
        elif match:
            key = match.group(1, 2, 3)
            if key in rows:
                problems.append(f"{path} line {number}: {' '.join(key)} given twice")
            rows[key] = None if match.group(4) is None else (float(match.group(4)), match.group(5), match.group(6))
        elif CLOSING_LINE.match(line):
            closing = int(CLOSING_LINE.match(line).group(1))
        else:
            problems.append(f"{path} line {number} not parsed: {line[:100]}")
    if closing is None:
        problems.append(f"{path}: no closing line, the report is incomplete")
    elif closing != len({key[0] for key in rows}):
        problems.append(f"{path}: {len({key[0] for key in rows})} ports listed, the closing line counts {closing}")
    return rows, problems


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def compare(arguments):
    failures = []
    macro = parse_lef(arguments.lef)
    ways = {"INPUT": ["in"], "OUTPUT": ["out"], "INOUT": ["in", "out"]}
    expected = [(name, way, check)
                for name, pin in sorted(macro["pins"].items(), key=lambda item: natural(item[0]))
                if pin["use"] not in ("POWER", "GROUND")
                for way in ways.get(pin["direction"], ["in", "out"]) for check in ("setup", "hold")]
    if not expected:
        failures.append(f"{arguments.lef}: no signal pins")

    tables = []
    for mode in arguments.modes:
        for corner in arguments.corners:
            sides = {}
            for side in ("flat", "view"):
                path = Path(arguments.reports) / f"{side}_{mode}_{corner}.rpt"
                if not path.is_file():
                    failures.append(f"{mode} {corner}: no {side} report {path}")
                    continue
                rows, problems = read_ports(path, f"side {side} mode {mode} corner {corner}")
                failures += problems
                sides[side] = rows
            if len(sides) != 2:
                continue
            flat, view = sides["flat"], sides["view"]

            for side, rows in sides.items():
                for name in sorted({key[0] for key in rows} - {key[0] for key in expected}, key=natural):
                    failures.append(f"{mode} {corner}: port {name} of the {side} report is not in the LEF")
            rows = []
            for key in expected:
                label = f"{mode} {corner} {' '.join(key)}"
                missing = [side for side in ("flat", "view") if key not in sides[side]]
                if missing:
                    failures.append(f"{label}: no line in the {' or '.join(missing)} report")
                    continue
                if flat[key] is None and view[key] is None:
                    rows.append((key, None, None, None))
                    continue
                if flat[key] is None or view[key] is None:
                    timed = "flat" if view[key] is None else "view"
                    failures.append(f"{label}: timed in the {timed} session only")
                    rows.append((key, flat[key], view[key], None))
                    continue
                difference = view[key][0] - flat[key][0]
                rows.append((key, flat[key], view[key], difference))
                if abs(difference) > arguments.tolerance_ps:
                    far_end = flat[key][2] if key[1] == "in" else flat[key][1]
                    failures.append(f"{label}: view {view[key][0]:.1f} ps, flat {flat[key][0]:.1f} ps, "
                                    f"off by {difference:+.1f} ps ({far_end})")
            if not any(row[3] is not None for row in rows):
                failures.append(f"{mode} {corner}: no port timed on both sides")
            tables.append((mode, corner, rows))

    # ------------------------------------------------------------- tables
    lines = []
    width = max((len(key[0]) for key in expected), default=4)
    figure = lambda value: f"{value[0]:9.1f}" if value else f"{'none':>9s}"
    for mode, corner, rows in tables:
        lines += ["", f"{mode} view, {corner}: worst slack of each port in ps, budgets from the clock pin",
                  f"{'port':{width}s} {'dir':4s} {'check':6s} {'flat':>9s} {'view':>9s} {'diff':>7s}  flat path end"]
        for key, flat, view, difference in rows:
            far_end = "" if flat is None else flat[2] if key[1] == "in" else flat[1]
            shown = f"{difference:+7.1f}" if difference is not None else f"{'':7s}"
            lines.append(f"{key[0]:{width}s} {key[1]:4s} {key[2]:6s} {figure(flat)} {figure(view)} {shown}  {far_end}")

    # ------------------------------------------------------------ summary
    summary = []
    for mode, corner, rows in tables:
        compared = [row for row in rows if row[3] is not None]
        untimed = sum(1 for row in rows if row[1] is None and row[2] is None)
        over = sum(1 for row in compared if abs(row[3]) > arguments.tolerance_ps)
        if compared:
            key, _, _, difference = max(compared, key=lambda row: abs(row[3]))
            worst = f"worst difference {difference:+.1f} ps at {' '.join(key)}"
        else:
            worst = "nothing compared"
        summary.append(f"{mode} {corner}: {len(compared)} figures compared, {untimed} untimed on both sides, "
                       f"{worst}, {over} beyond {arguments.tolerance_ps:g} ps")
    count = sum(1 for _, _, rows in tables for row in rows if row[3] is not None)
    largest = max((abs(row[3]) for _, _, rows in tables for row in rows if row[3] is not None), default=0.0)
    summary.append(f"{count} port figures compared, {len(expected)} expected per mode and corner, "
                   f"largest difference {largest:.1f} ps, tolerance {arguments.tolerance_ps:g} ps")

    table = Path(arguments.table)
    table.write_text("\n".join(lines + [""] + summary + [f"FAIL  {failure}" for failure in failures]) + "\n")
    print(f"\nper-port figures in {table}")
    return report("COMPARISON", failures, "\n".join(summary))


# ================================================================== check
def check(arguments):
    verdicts = [agree(arguments), load(arguments), compare(arguments)]
    failed = sum(1 for verdict in verdicts if verdict)
    if failed:
        print("VIEWS FAIL: " + ", ".join(name for name, verdict in zip(("agreement", "load", "comparison"), verdicts) if verdict))
        return 1
    print(f"VIEWS PASS: {len(arguments.views)} views agree, load without warning "
          f"and follow the flat top at every port within {arguments.tolerance_ps:g} ps")
    return 0


# ================================================================== fault
def fault(arguments):
    root, lines = parse_liberty(arguments.view)
    cell = [group for group in root.children[0].children if group.kind == "cell"][0]
    members = cell.children + [member for group in cell.children if group.kind == "bus" for member in group.children]
    target = [group for group in members if group.kind == "pin" and group.name == arguments.pin]
    if not target:
        print(f"FAULT ERROR: no pin {arguments.pin} in {arguments.view}")
        return 2
    pin = target[0]
    if arguments.scale is None:
        del lines[pin.first:pin.last + 1]
        change = f"pin {arguments.pin} removed"
    else:
        for number in range(pin.first, pin.last + 1):
            if lines[number].lstrip().startswith(("values(", '"')):
                lines[number] = re.sub(r"-?\d+(?:\.\d+)?",
                                       lambda match: f"{float(match.group(0)) * arguments.scale:.2f}", lines[number])
        change = f"arcs of {arguments.pin} scaled by {arguments.scale:g}"
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"fault view {arguments.out}: {change}")
    return 0


# ================================================================== common
def report(name, failures, summary):
    if summary:
        print(summary)
    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        print(f"VIEWS {name} FAIL: {len(failures)} faults")
        return 1
    print(f"VIEWS {name} PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description="The top's views against each other, the abstract and the layout")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("agree", help="views agree with each other, with the LEF and with the layout")
    command.add_argument("--views", nargs="+", required=True)
    command.add_argument("--lef", required=True)
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--supply-layers", nargs="+", default=["M8", "M9"])
    command.set_defaults(run=agree)

    command = commands.add_parser("load", help="each view read alone by the timer, without warning")
    command.add_argument("--views", nargs="+", required=True)
    command.add_argument("--sta", default="sta")
    command.set_defaults(run=load)

    command = commands.add_parser("wrapper", help="netlist with the view as its one instance")
    command.add_argument("--view", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=wrapper)

    command = commands.add_parser("compare", help="worst path of every port through the views against the flat layout")
    command.add_argument("--lef", required=True)
    command.add_argument("--reports", required=True)
    command.add_argument("--table", required=True)
    command.add_argument("--modes", nargs="+", required=True)
    command.add_argument("--corners", nargs="+", required=True)
    command.add_argument("--tolerance-ps", type=float, required=True)
    command.set_defaults(run=compare)

    command = commands.add_parser("check", help="agreement, load and comparison in one verdict")
    command.add_argument("--views", nargs="+", required=True)
    command.add_argument("--lef", required=True)
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--supply-layers", nargs="+", default=["M8", "M9"])
    command.add_argument("--sta", default="sta")
    command.add_argument("--reports", required=True)
    command.add_argument("--table", required=True)
    command.add_argument("--modes", nargs="+", required=True)
    command.add_argument("--corners", nargs="+", required=True)
    command.add_argument("--tolerance-ps", type=float, required=True)
    command.set_defaults(run=check)

    command = commands.add_parser("fault", help="copy of a view with one pin's arcs scaled, or the pin removed")
    command.add_argument("--view", required=True)
    command.add_argument("--pin", required=True)
    command.add_argument("--scale", type=float)
    command.add_argument("--out", required=True)
    command.set_defaults(run=fault)

    arguments = parser.parse_args()
    return arguments.run(arguments)


if __name__ == "__main__":
    sys.exit(main())
