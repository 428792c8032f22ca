#!/usr/bin/env python3
# ============================================================================
# scan_flush.py - scan shift testbench and its verdict
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

from design_files import InputError, port_bits, read_netlist, trace_chains

PERIOD_NS = 10.0
MARGIN = 64

# -------------------------------------------------------------- levels
# Shift runs with scan_en and test_mode high and every functional input
# low. Resets are held inactive and the TAP in reset.
LEVELS = {
    "mls_slice": {
        "top": "mls_slice",
        "chains": 6,
        "clocks": ["clk"],
        "high": ["scan_en", "test_mode", "rst_n"],
    },
    "block": {
        "top": "jacinth_mls",
        "chains": 8,
        "clocks": ["clk_core", "clk_fabric"],
        "high": ["scan_en", "test_mode", "rst_core_n", "rst_fabric_n", "tms"],
    },
}


# ============================================================ patterns
def stream(chain, cycles, longest):
    """0011 repeated, rotated by the chain's number, over the longest chain
    and a margin; then zeros with a walking one, placed apart per chain."""
    first = longest + MARGIN
    bits = [(((cycle + chain) >> 1) & 1) for cycle in range(first)]
    one_at = first + longest + 8 + 3 * chain
    bits += [1 if cycle == one_at else 0 for cycle in range(first, cycles)]
    return bits, one_at


def total_cycles(longest, chains):
    return 2 * (longest + MARGIN) + longest + 16 + 3 * chains


# ================================================================ bench
def write_bench(arguments):
    level = LEVELS[arguments.level]
    netlists = [arguments.slice_netlist] if arguments.level == "mls_slice" else [arguments.top_netlist, arguments.slice_netlist]
    slice_module = read_netlist(arguments.slice_netlist)["mls_slice"]
    slice_lengths = {chain.index: len(chain.flops) for chain in trace_chains(slice_module, LEVELS["mls_slice"]["chains"])}
    if arguments.level == "mls_slice":
        module = slice_module
        lengths = [slice_lengths[index] for index in range(level["chains"])]
    else:
        module = read_netlist(arguments.top_netlist)["jacinth_mls"]
        lengths = [chain.length(slice_lengths) for chain in trace_chains(module, level["chains"], block="mls_slice")]

    longest = max(lengths)
    count = level["chains"]
    cycles = total_cycles(longest, count)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    # stimulus memory: one word of chain bits a cycle
    streams = [stream(chain, cycles, longest)[0] for chain in range(count)]
    rows = []
    for cycle in range(cycles):
        word = sum(streams[chain][cycle] << chain for chain in range(count))
        rows.append(f"{word:0{(count + 3) // 4}x}")
    (out / "stimulus.hex").write_text("\n".join(rows) + "\n")

    connections = []
    for port, direction in module.ports.items():
        if port in level["clocks"]:
            value = "clock"
        elif port == "scan_in":
            value = "scan_in"
        elif port == "scan_out":
            value = "scan_out"
        elif direction == "input":
            width = len(port_bits(module, port))
            value = f"{width}'b1" if port in level["high"] else f"{width}'b0"
        else:
            value = ""
        connections.append(f"    .{port}({value})")
    ports = ",\n".join(connections)

    bench = f"""`timescale 1ns/1ps
module scan_tb;
  localparam int CHAINS = {count};
  localparam int CYCLES = {cycles};

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] stimulus [CYCLES];

  {level["top"]} dut (
{ports}
  );

  always #{PERIOD_NS / 2} clock = ~clock;

  initial begin
    $readmemh("{(out / 'stimulus.hex').resolve()}", stimulus);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      scan_in = stimulus[cycle];
      #{PERIOD_NS / 2 - 1};
      $display("SHIFT %0d %b", cycle, scan_out);
    end
    $display("SHIFT DONE");
    $finish;
  end
endmodule
"""
    (out / "scan_tb.sv").write_text(bench)
    files = [Path(arguments.cells)] + [Path(model) for model in arguments.models] + [Path(n) for n in netlists]
    # The macro models include their fault package by a path from the project root.
    include = f"+incdir+{Path(__file__).resolve().parent.parent}"
    (out / "files.f").write_text("\n".join([include] + [str(path.resolve()) for path in files + [out / "scan_tb.sv"]]) + "\n")
    (out / "expected.json").write_text(json.dumps({"lengths": lengths, "cycles": cycles, "longest": longest}))
    print(f"scan flush bench: {count} chains, longest {longest}, {cycles} cycles in {out}")
    return 0


# ============================================================== verdict
def judge(arguments):
    out = Path(arguments.out)
    expected = json.loads((out / "expected.json").read_text())
    lengths, cycles, longest = expected["lengths"], expected["cycles"], expected["longest"]
    count = len(lengths)
    log = Path(arguments.log)
    if not log.is_file():
        raise InputError(f"missing simulation log {log}")
    samples = {}
    done = False
    for line in log.read_text().splitlines():
        match = re.match(r"^SHIFT (\d+) ([01xzXZ]+)$", line.strip())
        if match:
            samples[int(match.group(1))] = match.group(2)[::-1].lower()
        elif line.strip() == "SHIFT DONE":
            done = True
    if not done or len(samples) != cycles:
        raise InputError(f"{log}: {len(samples)} of {cycles} cycles sampled, end {'seen' if done else 'not seen'}")

    failures = []
    for chain in range(count):
        bits, one_at = stream(chain, cycles, longest)
        out_bits = [samples[cycle][chain] for cycle in range(cycles)]
        length = lengths[chain]

        # walking one: the cycle at which the output differs from its
        # background after the zeros have filled the chain
        window = out_bits[one_at:]
        background = out_bits[one_at - 1]
        moved = [index for index, value in enumerate(window) if value != background]
        measured = moved[0] if moved else None

        unknown = sum(1 for value in out_bits[length:] if value not in "01")
        parity = None
        wrong = 0
        if unknown == 0:
            parity = int(out_bits[length]) ^ bits[0]
            wrong = sum(1 for cycle in range(length, cycles) if int(out_bits[cycle]) != bits[cycle - length] ^ parity)
        line = (f"  chain {chain}  length {length:5d}  walking one after {measured if measured is not None else '-':>5}"
                f"  inverting {'-' if parity is None else ('yes' if parity else 'no'):>3}"
                f"  unknown {unknown:5d}  wrong {wrong:5d}")
        print(line)
        if unknown:
            failures.append(f"chain {chain}: {unknown} unknown bits at scan_out[{chain}]")
        elif wrong:
            failures.append(f"chain {chain}: {wrong} bits differ from the pattern {length} cycles earlier")
        if measured != length:
            failures.append(f"chain {chain}: the walking one took {measured} cycles, the netlist has {length} flops")

    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        print(f"SCAN FLUSH FAIL: {arguments.level}, {len(failures)} faults")
        return 1
    print(f"SCAN FLUSH PASS: {arguments.level}, {count} chains of up to {longest} flops, 0011 and a walking one")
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
        print(f"SCAN FLUSH FAIL: {arguments.level}, cannot run ({error})")
        return 1


if __name__ == "__main__":
    sys.exit(main())
