#!/usr/bin/env python3
# ============================================================================
# flat_timing.py - verdict on the flat sessions of every mode and corner
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

INTERFACES = (
    ("desc", r"desc\d"),
    ("out", r"out\d"),
    ("fb", r"fb\d"),
    ("st", r"st\d"),
    ("ahb", r"ahb_"),
    ("jtag", r"(tms|tdi|tdo|trst_n)$"),
    ("scan", r"scan_"),
)

# The top side must give the sign-off's worst output slack within this.
SIGNOFF_TOLERANCE_PS = 1.0
PORT_FAILURES_SHOWN = 20


def interface(port):
    for name, pattern in INTERFACES:
        if re.match(pattern, port):
            return name
    return "other"


def read_ports(path, side, mode, corner, failures):
    """{(port, way, check): slack or None} from a port table, or None."""
    if not path.is_file():
        failures.append(f"{mode} {corner}: no port table {path}")
        return None
    lines = path.read_text().splitlines()
    if not lines or lines[0] != f"side {side} mode {mode} corner {corner}":
        failures.append(f"{mode} {corner}: {path} has no header of this side, mode and corner")
        return None
    table = {}
    ended = None
    for line in lines[1:]:
        slack = re.match(r"^port (\S+) (in|out) (setup|hold) (-?\d+\.\d+) \S+ \S+$", line)
        none = re.match(r"^port (\S+) (in|out) (setup|hold) none$", line)
        end = re.match(r"^end (\d+) ports$", line)
        if slack:
            table[slack.group(1, 2, 3)] = float(slack.group(4))
        elif none:
            table[none.group(1, 2, 3)] = None
        elif end and ended is None:
            ended = int(end.group(1))
        else:
            failures.append(f"{mode} {corner}: unparsed line in {path}: {line}")
            return None
    ports = {key[0] for key in table}
    if ended is None or ended != len(ports):
        failures.append(f"{mode} {corner}: {path} is cut short ({len(ports)} ports, end line {ended})")
        return None
    return table


def signoff_items(path, failures):
    """{item name: slack in ps} of the top's own sign-off slack check."""
    try:
        report = json.loads(Path(path).read_text())
        items = report["checks"]["slack"]["items"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        failures.append(f"no slack check in the top's sign-off report {path} ({error})")
        return {}
    found = {}
    for item in items:
        match = re.match(r"^(-?\d+(?:\.\d+)?(?:e-?\d+)?) ns", item.get("text", ""))
        if match:
            found[item["name"]] = float(match.group(1)) * 1000.0
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, help="folder of the flat MODE_CORNER.rpt files")
    parser.add_argument("--top-reports", required=True, help="folder of the top side's MODE_CORNER.rpt.ports")
    parser.add_argument("--signoff", help="report.json of the top's own sign-off, where there is one")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--table", help="write the differences by interface here")
    arguments = parser.parse_args()

    failures = []
    rows = []
    stages = set()
    differences = []
    signoff = signoff_items(arguments.signoff, failures) if arguments.signoff else None
    if signoff is None:
        print("note: no sign-off report given, so the top side is not compared with the sign-off")
    for mode in arguments.modes:
        for corner in arguments.corners:
            path = Path(arguments.reports) / f"{mode}_{corner}.rpt"
            if not path.is_file():
                failures.append(f"{mode} {corner}: no report {path}")
                continue
            text = path.read_text()
            header = re.search(r"^mode (\S+) corner (\S+) tree ([01]) side flat$", text, re.M)
            if not header or header.group(1) != mode or header.group(2) != corner:
                failures.append(f"{mode} {corner}: {path} has no header of this mode and corner")
                continue
            stages.add("propagated" if header.group(3) == "1" else "ideal")
            slacks = {}
            for side in ("setup", "hold"):
                match = re.search(rf"^slack {side} (-?\d+(?:\.\d+)?) (\S+) (\S+)$", text, re.M)
                if not match:
                    failures.append(f"{mode} {corner}: no {side} slack in {path}")
                    continue
                slacks[side] = (float(match.group(1)), match.group(2), match.group(3))
                if slacks[side][0] < 0:
                    failures.append(f"{mode} {corner}: {side} slack {slacks[side][0]:.1f} ps, "
                                    f"{match.group(2)} to {match.group(3)}")
            rows.append((mode, corner, slacks))

            # Every port, flat against the top with the slices' views
            flat = read_ports(Path(f"{path}.ports"), "flat", mode, corner, failures)
            top = read_ports(Path(arguments.top_reports) / f"{mode}_{corner}.rpt.ports", "top", mode, corner, failures)
            if flat is None or top is None:
                continue
            # A port on one side only, such as a supply pin of the DEF, must
            # have no timed path
            for table, other in ((flat, top), (top, flat)):
                for key in set(table) - set(other):
                    if table[key] is not None:
                        failures.append(f"{mode} {corner}: {key[0]} {key[1]} {key[2]} is timed on one side only")
            for key in sorted(set(flat) & set(top)):
                port, way, check = key
                if (flat[key] is None) != (top[key] is None):
                    failures.append(f"{mode} {corner}: {port} {way} {check} is timed on one side only")
                    continue
                if flat[key] is None:
                    continue
                if flat[key] < 0:
                    failures.append(f"{mode} {corner}: {port} {way} {check} slack {flat[key]:.1f} ps flat "
                                    f"({top[key]:.1f} ps in the top)")
                differences.append((mode, corner, interface(port), way, check, port, flat[key], top[key]))

            # The top side is the top's own sign-off
            for check in ("setup", "hold") if signoff is not None else ():
                worst = [entry[7] for entry in differences
                         if entry[:2] == (mode, corner) and entry[3] == "out" and entry[4] == check]
                name = f"output_{check}/{mode}/{corner}"
                if name not in signoff:
                    failures.append(f"{mode} {corner}: no item {name} in the top's sign-off report")
                elif not worst:
                    failures.append(f"{mode} {corner}: no output {check} path on the top side")
                elif abs(min(worst) - signoff[name]) > SIGNOFF_TOLERANCE_PS:
                    failures.append(f"{mode} {corner}: the top side gives output {check} {min(worst):.1f} ps, "
                                    f"the sign-off {signoff[name]:.1f} ps")

    print("mode      corner  setup_ps  hold_ps  worst setup endpoint")
    for mode, corner, slacks in rows:
        setup = slacks.get("setup", (float("nan"), "", ""))
        hold = slacks.get("hold", (float("nan"), "", ""))
        print(f"{mode:9s} {corner:6s} {setup[0]:9.1f} {hold[0]:8.1f}  {setup[2]}")
    if stages:
        print(f"clocks: {', '.join(sorted(stages))}")

    # Largest difference, worst flat slack and worst top slack by interface
    groups = {}
    for mode, corner, name, way, check, port, flat, top in differences:
        key = (mode, corner, name, way, check)
        worst_flat, worst_top, largest = groups.get(key, (None, None, None))
        if worst_flat is None or flat < worst_flat[0]:
            worst_flat = (flat, port)
        if worst_top is None or top < worst_top[0]:
            worst_top = (top, port)
        if largest is None or abs(flat - top) > abs(largest[0]):
            largest = (flat - top, port)
        groups[key] = (worst_flat, worst_top, largest)
    lines = ["mode     corner interface way check  flat_ps   top_ps  largest_diff_ps  at"]
    for key in sorted(groups):
        worst_flat, worst_top, largest = groups[key]
        lines.append(f"{key[0]:8s} {key[1]:6s} {key[2]:9s} {key[3]:3s} {key[4]:5s} {worst_flat[0]:8.1f} {worst_top[0]:8.1f}"
                     f" {largest[0]:+16.1f}  {largest[1]}")
    for line in lines:
        print(line)
    if arguments.table:
        Path(arguments.table).write_text("\n".join(lines) + "\n")

    # Port misses come in buses, so only the first few are printed
    shown = 0
    for failure in failures:
        if " slack " in failure and " flat (" in failure:
            shown += 1
            if shown > PORT_FAILURES_SHOWN:
                continue
        print(f"FAIL  {failure}")
    if shown > PORT_FAILURES_SHOWN:
        print(f"FAIL  {shown - PORT_FAILURES_SHOWN} more port misses, {shown} in all (see the table)")
    if failures:
        print(f"FLAT TIMING FAIL: {len(failures)} faults over {len(arguments.modes)} modes and {len(arguments.corners)} corners")
        return 1
    worst_setup = min(slacks["setup"][0] for _, _, slacks in rows)
    worst_hold = min(slacks["hold"][0] for _, _, slacks in rows)
    print(f"FLAT TIMING PASS: worst setup {worst_setup:.1f} ps, worst hold {worst_hold:.1f} ps "
          f"over {len(rows)} modes and corners, {len(differences)} port checks at least 0")
    return 0


if __name__ == "__main__":
    sys.exit(main())
