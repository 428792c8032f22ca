#!/usr/bin/env python3
# ============================================================================
# check_handoff_sdc.py - resolved hand-off constraints against the sign-off
# ============================================================================

import argparse
import hashlib
import json
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SDC_COMMANDS = {
    "set_units", "set_operating_conditions", "create_clock", "create_generated_clock",
    "set_clock_uncertainty", "set_clock_latency", "set_clock_transition", "set_propagated_clock",
    "set_timing_derate", "set_case_analysis", "set_driving_cell", "set_load", "set_input_transition",
    "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path",
    "set_multicycle_path", "set_clock_groups", "set_disable_timing", "set_max_transition",
    "set_max_capacitance", "set_max_fanout",
}
QUERIES = ("get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells",
           "get_lib_pins", "all_inputs", "all_outputs", "all_clocks", "all_registers")

SESSION = """\
suppress_msg 1212
foreach library {{{libraries}}} {{ read_liberty $library }}
read_verilog {netlist}
link_design {level}
read_spef {spef}
if {{[catch {{ read_sdc {sdc} }} message]}} {{
  puts "SDC ERROR: $message"
  exit 1
}}
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
set stream [open {endpoints} w]
foreach side {{max min}} {{
  foreach path [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {{
    set role [$path check_role]
    puts $stream "$side\\t$role\\t[get_full_name [get_property $path endpoint]]\\t[get_property $path slack]"
  }}
}}
close $stream
puts "SESSION DONE"
"""


# ================================================================ plain SDC
def strip_braces(line):
    """The line with the contents of every brace pair removed."""
    out, depth = [], 0
    for char in line:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0:
            out.append(char)
    return "".join(out), depth


def plain_faults(path):
    faults = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        command = text.split()[0]
        if command not in SDC_COMMANDS:
            faults.append(f"{path.name}:{number}: {command} is no SDC command")
        bare, depth = strip_braces(text)
        if depth:
            faults.append(f"{path.name}:{number}: unbalanced braces")
        if "$" in bare:
            faults.append(f"{path.name}:{number}: a Tcl variable")
        for query in re.findall(r"\[([A-Za-z_:]*)", bare):
            if query not in QUERIES:
                faults.append(f"{path.name}:{number}: command substitution [{query}")
    return faults


# ================================================================= sign-off
# Report items by the timer's check roles; a latch's checks count with the
# registers' own.
ITEMS = ("setup", "hold", "recovery", "removal", "output_setup", "output_hold")


def item_of(role):
    return role.replace("latch ", "").replace(" ", "_")


def signoff_items(report, mode, corner):
    """{item: (worst slack ps, half its last printed digit in ps)} from the sign-off report."""
    found = {}
    for check in report["checks"].values():
        for entry in check.get("items", []):
            for item in ITEMS:
                if entry["name"] == f"{item}/{mode}/{corner}":
                    match = re.match(r"\s*(-?\d+)(?:\.(\d+))? ns", entry.get("text", ""))
                    if match:
                        digits = len(match.group(2) or "")
                        value = float(f"{match.group(1)}.{match.group(2) or 0}") * 1000
                        found[item] = (value, 500 * 10 ** -digits)
    return found


def signoff_endpoints(facts):
    """{(side, role, pin): slack ps} from the sign-off session's facts file."""
    slacks = {}
    for line in facts.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or len(fields) < 6:
            continue
        key = (fields[1], fields[2], fields[5])
        slack = float(fields[4]) * 1000
        slacks[key] = min(slack, slacks.get(key, slack))
    return slacks


# ================================================================== session
def run_session(arguments, mode, corner):
    sdc = Path(arguments.constraints) / f"{arguments.level}_{mode}_{corner}.sdc"
    folder = Path(arguments.out) / f"{mode}_{corner}"
    folder.mkdir(parents=True, exist_ok=True)
    endpoints = folder / "endpoints.tsv"
    endpoints.unlink(missing_ok=True)
    script = folder / "session.tcl"
    script.write_text(SESSION.format(
        libraries=" ".join(arguments.libs[corner]), netlist=arguments.netlist, level=arguments.level,
        spef=arguments.spef.format(corner=corner), sdc=sdc, endpoints=endpoints))
    log = folder / "session.log"
    with log.open("w") as stream:
        status = subprocess.run([arguments.sta, "-no_splash", "-exit", str(script)],
                                stdout=stream, stderr=subprocess.STDOUT).returncode
    return sdc, log, endpoints, status


def session_result(log, endpoints, status):
    text = log.read_text()
    faults = []
    if status != 0 or "SESSION DONE" not in text:
        faults.append(f"session exit {status}, see {log}")
    for line in text.splitlines():
        if re.match(r"(Warning|Error)\b", line) or line.startswith("SDC ERROR"):
            faults.append(f"{log.parent.name}: {line.strip()}")
    slacks, worst = {}, {}
    if endpoints.is_file():
        for line in endpoints.read_text().splitlines():
            side, role, pin, slack = line.split("\t")
            if slack.lower() in ("inf", "-inf"):
                continue
            slack = float(slack)
            key = (side, role, pin)
            slacks[key] = min(slack, slacks.get(key, slack))
            item = item_of(role)
            worst[item] = min(slack, worst.get(item, slack))
    else:
        faults.append(f"{log.parent.name}: no endpoints written")
    return worst, slacks, faults


# ===================================================================== main
def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--constraints", required=True, help="folder of LEVEL_MODE_CORNER.sdc")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True, help="path with {corner} for the corner's name")
    parser.add_argument("--libs", nargs="+", action="append", required=True, metavar=("CORNER", "LIB"),
                        help="a corner's name and its Liberty files; once per corner")
    parser.add_argument("--signoff", required=True, help="the sign-off's folder of this level")
    parser.add_argument("--layout", required=True, help="the DEF whose hash the sign-off report holds")
    parser.add_argument("--out", required=True)
    parser.add_argument("--tolerance-ps", type=float, default=1.0)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--sta", default="sta")
    arguments = parser.parse_args()
    arguments.libs = {entry[0]: entry[1:] for entry in arguments.libs}
    return arguments


def main():
    arguments = parse_arguments()
    failures = []
    signoff = Path(arguments.signoff)
    report_path = signoff / "report.json"
    if not report_path.is_file():
        print(f"HANDOFF SDC FAIL: no sign-off report {report_path}")
        return 1
    report = json.loads(report_path.read_text())

    # The sign-off must have timed this layout, or its figures say nothing.
    layout = Path(arguments.layout)
    signed = report.get("inputs", {}).get(arguments.layout)
    if not layout.is_file() or signed is None:
        failures.append(f"the sign-off report holds no hash of {layout}")
    elif hashlib.sha256(layout.read_bytes()).hexdigest() != signed:
        failures.append(f"{layout} changed since the sign-off ran")

    cases = [(mode, corner) for mode in arguments.modes for corner in arguments.corners]
    for mode, corner in cases:
        sdc = Path(arguments.constraints) / f"{arguments.level}_{mode}_{corner}.sdc"
        if corner not in arguments.libs:
            failures.append(f"{mode} {corner}: no Liberty files given")
        elif not sdc.is_file():
            failures.append(f"{mode} {corner}: no resolved constraints {sdc}")
        else:
            failures.extend(plain_faults(sdc))
    if failures:
        for failure in failures:
            print(f"FAIL  {failure}")
        print(f"HANDOFF SDC FAIL: {len(failures)} faults before timing")
        return 1

    with ThreadPoolExecutor(max_workers=max(1, min(arguments.jobs, 4))) as pool:
        runs = list(pool.map(lambda case: run_session(arguments, *case), cases))

    rows = []
    for (mode, corner), (sdc, log, endpoints, status) in zip(cases, runs):
        worst, slacks, faults = session_result(log, endpoints, status)
        failures.extend(faults)
        # The report rounds to five digits, so its own rounding is allowed
        # on top of the tolerance.
        reference = signoff_items(report, mode, corner)
        for item in ("setup", "hold"):
            if item not in reference:
                failures.append(f"{mode} {corner}: the sign-off report has no {item}/{mode}/{corner}")
        for item in ITEMS:
            if item not in reference and item not in worst:
                continue
            if item not in reference or item not in worst:
                failures.append(f"{mode} {corner}: {item} is timed on one side only")
                continue
            value, rounding = reference[item]
            difference = round(worst[item] - value, 3) + 0.0
            rows.append((mode, corner, item, value, worst[item], difference))
            if abs(difference) > arguments.tolerance_ps + rounding:
                failures.append(f"{mode} {corner}: worst {item} {worst[item]:.3f} ps against the sign-off's "
                                f"{value:.3f} ps ({difference:+.3f})")

        # Every endpoint's slack, from the facts of the sign-off's session.
        facts = signoff / "timing" / mode / corner / "sta.tsv"
        if not facts.is_file():
            failures.append(f"{mode} {corner}: no sign-off facts {facts}")
            continue
        expected = signoff_endpoints(facts)
        missing = [key for key in expected if key not in slacks]
        apart = [(key, slacks[key] - expected[key]) for key in expected
                 if key in slacks and abs(slacks[key] - expected[key]) > arguments.tolerance_ps]
        if slacks and missing:
            failures.append(f"{mode} {corner}: {len(missing)} of {len(expected)} endpoints not timed, "
                            f"first {missing[0][1]} {missing[0][2]}")
        if apart:
            apart.sort(key=lambda entry: -abs(entry[1]))
            (side, role, pin), delta = apart[0]
            failures.append(f"{mode} {corner}: {len(apart)} endpoints off by more than "
                            f"{arguments.tolerance_ps:g} ps, most {delta:+.3f} ps at {role} {pin}")
        print(f"{mode} {corner}: {len(expected)} endpoints compared, {len(apart)} apart, {len(missing)} missing")

    print(f"{'mode':8s} {'corner':6s} {'check':12s} {'signoff_ps':>11s} {'handoff_ps':>11s} {'diff_ps':>8s}")
    for mode, corner, item, reference, worst, difference in rows:
        print(f"{mode:8s} {corner:6s} {item:12s} {reference:11.3f} {worst:11.3f} {difference:+8.3f}")

    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        print(f"HANDOFF SDC FAIL {arguments.level}: {len(failures)} faults over {len(cases)} modes and corners")
        return 1
    print(f"HANDOFF SDC PASS {arguments.level}: {len(cases)} modes and corners within "
          f"{arguments.tolerance_ps:g} ps of the sign-off")
    return 0


if __name__ == "__main__":
    sys.exit(main())
