#!/usr/bin/env python3
# ============================================================================
# reset_xcheck.py - four-state reset testbench for unknown control outputs
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

from design_files import InputError, port_bits, read_netlist

# -------------------------------------------------------------- levels
# Times in ns. Every reset is low from time 0 and rises at its release;
# control outputs are sampled at each falling edge of the main clock from
# check_from on. Inputs not named stay low.
LEVELS = {
    "mls_slice": {
        "top": "mls_slice",
        "clocks": {"clk": 1.111},
        "main": "clk",
        "resets": {"rst_n": 16 * 1.111},
        "high": [],
        "controls": r"^(desc_ready|fb_ready|dec_valid|add_valid|cfg_done|bist_done|busy)$",
        "check_from": 8 * 1.111,
        "end": 800 * 1.111,
    },
    "block": {
        "top": "jacinth_mls",
        "clocks": {"clk_core": 1.111, "clk_fabric": 2.222, "tck": 40.0},
        "main": "clk_core",
        "resets": {"rst_core_n": 32 * 1.111, "rst_fabric_n": 16 * 2.222, "trst_n": 80.0},
        "high": ["tms", "ahb_hready", "out0_ready", "out1_ready", "out2_ready", "out3_ready"],
        "controls": r"^(.*_ready|.*_valid|ahb_hreadyout|ahb_hresp|tdo)$",
        "check_from": 10 * 2.222,
        "end": 1500 * 1.111,
    },
}


# ================================================================ bench
def write_bench(arguments):
    level = LEVELS[arguments.level]
    netlists = [arguments.slice_netlist] if arguments.level == "mls_slice" else [arguments.top_netlist, arguments.slice_netlist]
    modules = read_netlist(netlists[0])
    if level["top"] not in modules:
        raise InputError(f"{netlists[0]} has no module {level['top']}")
    module = modules[level["top"]]
    if arguments.level == "block" and "mls_slice" not in read_netlist(arguments.slice_netlist):
        raise InputError(f"{arguments.slice_netlist} has no module mls_slice")

    controls = [bit for port, direction in module.ports.items()
                if direction == "output" and re.match(level["controls"], port) for bit in port_bits(module, port)]
    missing = [name for name in list(level["clocks"]) + list(level["resets"]) if name not in module.ports]
    if missing or not controls:
        raise InputError(f"{level['top']} lacks {', '.join(missing) or 'control outputs'}")

    connections = []
    for port, direction in module.ports.items():
        width = len(port_bits(module, port))
        if port in level["clocks"] or port in level["resets"]:
            value = port
        elif direction == "input":
            value = f"{width}'b1" if port in level["high"] else f"{width}'b0"
        else:
            value = f"out_{port}"
        connections.append(f"    .{port}({value})")
    ports = ",\n".join(connections)

    wires = []
    for port, direction in module.ports.items():
        if direction == "output":
            width = module.widths[port]
            wires.append(f"  wire {'[%d:%d] ' % width if width else ''}out_{port};")
    clocks = "\n".join(f"  logic {name} = 1'b0;\n  always #({period / 2:.4f}) {name} = ~{name};"
                       for name, period in level["clocks"].items())
    resets = "\n".join(f"  logic {name} = 1'b0;\n  initial #({time:.3f}) {name} = 1'b1;"
                       for name, time in level["resets"].items())
    sampled = ", ".join(f"out_{bit}" for bit in controls)

    bench = f"""`timescale 1ns/1ps
module xcheck_tb;
{clocks}
{resets}
{chr(10).join(wires)}

  {level["top"]} dut (
{ports}
  );

  initial begin
    #({level["check_from"]:.3f});
    while ($realtime < {level["end"]:.3f}) begin
      @(negedge {level["main"]});
      $display("CONTROL %0t %b", $realtime, {{{sampled}}});
    end
    $display("CONTROL DONE");
    $finish;
  end
endmodule
"""
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "xcheck_tb.sv").write_text(bench)
    files = [Path(arguments.cells)] + [Path(model) for model in arguments.models] + [Path(n) for n in netlists]
    # The macro models include their fault package by a path from the project root.
    include = f"+incdir+{Path(__file__).resolve().parent.parent}"
    (out / "files.f").write_text("\n".join([include] + [str(path.resolve()) for path in files + [out / "xcheck_tb.sv"]]) + "\n")
    (out / "controls.json").write_text(json.dumps(controls))
    print(f"reset X check bench: {len(controls)} control outputs of {level['top']} in {out}")
    return 0


# ============================================================== verdict
def judge(arguments):
    level = LEVELS[arguments.level]
    out = Path(arguments.out)
    controls = json.loads((out / "controls.json").read_text())
    log = Path(arguments.log)
    if not log.is_file():
        raise InputError(f"missing simulation log {log}")
    samples = []
    done = False
    for line in log.read_text().splitlines():
        match = re.match(r"^CONTROL (\d+) ([01xzXZ]+)$", line.strip())
        if match:
            if len(match.group(2)) != len(controls):
                raise InputError(f"{log}: a sample of {len(match.group(2))} bits for {len(controls)} outputs")
            samples.append((int(match.group(1)), match.group(2).lower()))
        elif line.strip() == "CONTROL DONE":
            done = True
    least = int((level["end"] - level["check_from"]) / level["clocks"][level["main"]]) - 2
    if not done or len(samples) < least:
        raise InputError(f"{log}: {len(samples)} samples, at least {least} wanted, end {'seen' if done else 'not seen'}")

    first_unknown = {}
    for time, bits in samples:
        for name, value in zip(controls, bits):
            if value not in "01" and name not in first_unknown:
                first_unknown[name] = time
    last_time, last_bits = samples[-1]
    print(f"  {len(controls)} control outputs, {len(samples)} samples from {samples[0][0]} to {last_time} ps")
    print("  at the end: " + " ".join(f"{name}={value}" for name, value in zip(controls, last_bits)))
    for name, time in sorted(first_unknown.items(), key=lambda entry: entry[1]):
        print(f"FAIL  {name} unknown at {time} ps")
    if first_unknown:
        print(f"RESET X FAIL: {arguments.level}, {len(first_unknown)} control outputs unknown after reset")
        return 1
    print(f"RESET X PASS: {arguments.level}, no control output unknown after reset")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["bench", "judge"])
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--out", required=True)
    parser.add_argument("--slice-netlist")
    parser.add_argument("--top-netlist")
    parser.add_argument("--cells")
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--log")
    arguments = parser.parse_args()
    try:
        return write_bench(arguments) if arguments.step == "bench" else judge(arguments)
    except (InputError, OSError, KeyError, ValueError) as error:
        print(f"RESET X FAIL: {arguments.level}, cannot run ({error})")
        return 1


if __name__ == "__main__":
    sys.exit(main())
