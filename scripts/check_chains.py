#!/usr/bin/env python3
# ============================================================================
# check_chains.py - scan chain count and balance at both levels
# ============================================================================

import argparse
import json
import re
import sys

from design_files import INVERTER, LOCKUP, PASS_CELL, SCAN_FLOP, InputError, read_netlist, scan_flops, trace_chains

BALANCE = 1.10
SLICE_CHAINS = 6
TOP_CHAINS = 8
OUTPUT_PINS = ("Y", "Q", "QN", "GCLK", "CON", "SN")
CLOCK_GATE = re.compile(r"^ICG")


def judge(title, chains, expected, lengths, flops, failures):
    """Count, ends, balance and coverage of one level's chains."""
    print(f"{title}: {len(chains)} chains")
    for chain in chains:
        detail = f"  chain {chain.index}  flops {lengths[chain.index]:5d}  lockups {chain.lockups}"
        if chain.segments:
            detail += "  through " + " ".join(f"{name}:{number}" for name, number in chain.segments)
        print(detail + (f"  BROKEN: {chain.fault}" if chain.fault else f"  to {chain.end}"))
        if chain.fault:
            failures.append(f"{title} chain {chain.index}: {chain.fault}")
        elif chain.end != f"scan_out[{chain.index}]":
            failures.append(f"{title} chain {chain.index} ends on {chain.end}")

    whole = [chain for chain in chains if chain.fault is None]
    if len(whole) != expected:
        failures.append(f"{title}: {len(whole)} whole chains, wanted {expected}")
    if whole:
        mean = sum(lengths[chain.index] for chain in whole) / len(whole)
        longest = max(lengths[chain.index] for chain in whole)
        print(f"  mean {mean:.1f}  longest {longest}  ({100 * longest / mean:.1f}% of the mean, at most {100 * BALANCE:.0f}%)")
        if longest > BALANCE * mean:
            failures.append(f"{title}: longest chain {longest} is over {100 * BALANCE:.0f}% of the mean {mean:.1f}")

    on_chain = [flop for chain in chains for flop in chain.flops]
    missing = sorted(set(flops) - set(on_chain))
    if missing and all(chain.fault is None for chain in chains):
        failures.append(f"{title}: {len(missing)} scan flops on no chain, such as {missing[0]}")
    if len(on_chain) != len(set(on_chain)):
        failures.append(f"{title}: a flop stands on two chains")
    print(f"  scan flops {len(flops)}, on chains {len(on_chain)}")


# ============================================================ chain table
def drivers_of(module, block=None):
    """The instance and pin that drive each net."""
    drivers = {}
    for name, (master, connections) in module.instances.items():
        for pin, nets in connections.items():
            if master == block and pin == "scan_out":
                for offset, net in enumerate(nets):
                    drivers[net] = (name, len(nets) - 1 - offset, master)
            elif pin in OUTPUT_PINS:
                for net in nets:
                    drivers[net] = (name, pin, master)
    for left, right in module.assigns:
        drivers[left] = (right, "=", "assign")
    return drivers


def behind(module, drivers, net):
    """The element that feeds a net through buffers, delay cells and
    inverters, with the number of inverters passed."""
    inverted = 0
    while net in drivers:
        name, pin, master = drivers[net]
        if master == "assign":
            net = name
        elif PASS_CELL.match(master) or INVERTER.match(master) or (CLOCK_GATE.match(master) and pin == "GCLK"):
            inverted += bool(INVERTER.match(master))
            net = module.instances[name][1]["CLK" if CLOCK_GATE.match(master) else "A"][0]
        else:
            return (name, pin, master), inverted
    return (net, "port", None), inverted


def clock_of(module, drivers, name, pin="CLK"):
    """Clock port behind a clock pin, and whether a clock gate lies between."""
    net = module.instances[name][1][pin][0]
    gated = False
    while net in drivers:
        source, source_pin, master = drivers[net]
        if master == "assign":
            net = source
        elif CLOCK_GATE.match(master) and source_pin == "GCLK":
            gated = True
            net = module.instances[source][1]["CLK"][0]
        elif PASS_CELL.match(master) or INVERTER.match(master):
            net = module.instances[source][1]["A"][0]
        else:
            return f"{source}.{source_pin}"
    return net + (" gated" if gated else "")


def cell(master):
    return master.split("_ASAP7")[0]


def backward_trace(module, drivers, index, block=None):
    """Elements of chain index from scan_in to scan_out, followed back from
    the scan_out port, and the inverters between them."""
    elements = []
    inverters = 0
    net = f"scan_out[{index}]"
    while True:
        (name, pin, master), inverted = behind(module, drivers, net)
        inverters += inverted
        if master is None:
            return elements[::-1], inverters, name
        if len(elements) > len(module.instances):
            return elements[::-1], inverters, "a loop"
        connections = module.instances[name][1]
        if master == block:
            elements.append(("segment", (name, pin), master))
            nets = connections.get("scan_in", [])
            net = nets[len(nets) - 1 - pin] if len(nets) > pin else None
        elif SCAN_FLOP.match(master) and pin == "QN":
            elements.append(("flop", name, master))
            net = (connections.get("SI") or [None])[0]
        elif LOCKUP.match(master) and pin == "Q":
            elements.append(("lockup", name, master))
            net = (connections.get("D") or [None])[0]
        else:
            return elements[::-1], inverters, f"{name}.{pin}"


def print_table(title, module, chains, failures, block=None, block_chains=None):
    """Position, name, cell and clock of the ends of each chain, of each
    change of clock along it, of each lockup and of each partition chain."""
    drivers = drivers_of(module, block)
    print(f"chain table: {title}, positions counted from scan_in")
    for chain in chains:
        if chain.fault or any(block_chains[number].fault for _, number in chain.segments):
            print(f"  chain {chain.index}  not whole, left out")
            continue
        elements, inverters, start = backward_trace(module, drivers, chain.index, block)
        own = [name for kind, name, _ in elements if kind == "flop"]
        segments = [name for kind, name, _ in elements if kind == "segment"]
        if start != f"scan_in[{chain.index}]" or own != chain.flops or segments != chain.segments:
            failures.append(f"{title} chain {chain.index}: traced back from scan_out[{chain.index}] it starts at {start}"
                            " or differs from the forward trace")
            continue
        length = chain.length({n: len(c.flops) for n, c in enumerate(block_chains)} if block_chains else None)
        print(f"  chain {chain.index}  scan_in[{chain.index}] to scan_out[{chain.index}]  flops {length}"
              f"  inverters {inverters}  lockups {sum(kind == 'lockup' for kind, _, _ in elements)} own")
        rows = []
        position = 0
        previous_clock = None
        for number, (kind, name, master) in enumerate(elements):
            if kind == "segment":
                instance, segment = name
                size = len(block_chains[segment].flops)
                clock = clock_of(module, drivers, instance, "clk")
                rows.append((f"{position + 1}-{position + size}", f"{instance} chain {segment}", cell(master), clock))
                position += size
                previous_clock = None
            elif kind == "lockup":
                rows.append((f"after {position}", name, cell(master), clock_of(module, drivers, name)))
            else:
                position += 1
                clock = clock_of(module, drivers, name)
                root = clock.split()[0]
                following = elements[number + 1] if number + 1 < len(elements) else None
                last_of_run = (following is None or following[0] != "flop"
                               or clock_of(module, drivers, following[1]).split()[0] != root)
                if root != previous_clock or last_of_run:
                    rows.append((str(position), name, cell(master), clock))
                previous_clock = root
        width = max(len(row[1]) for row in rows)
        for where, name, master, clock in rows:
            print(f"    {where:>11}  {name:<{width}}  {master:<9}  {clock}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--json", help="chain lengths for the flush simulation")
    parser.add_argument("--table", action="store_true",
                        help="print the ends, lockups and clock changes of every chain")
    arguments = parser.parse_args()

    failures = []
    try:
        slice_module = read_netlist(arguments.slice_netlist)["mls_slice"]
        top_module = read_netlist(arguments.top_netlist)["jacinth_mls"]
    except (InputError, KeyError) as error:
        print(f"CHAINS FAIL: cannot read the netlists ({error})")
        return 1

    # ------------------------------------------------------------ slice
    slice_chains = trace_chains(slice_module, SLICE_CHAINS)
    slice_lengths = {chain.index: len(chain.flops) for chain in slice_chains}
    judge("mls_slice", slice_chains, SLICE_CHAINS, slice_lengths, scan_flops(slice_module), failures)

    # -------------------------------------------------------------- top
    top_chains = trace_chains(top_module, TOP_CHAINS, block="mls_slice")
    whole_lengths = {chain.index: chain.length(slice_lengths) for chain in top_chains}
    own_lengths = {chain.index: len(chain.flops) for chain in top_chains}
    judge("jacinth_mls", top_chains, TOP_CHAINS, whole_lengths, scan_flops(top_module), failures)
    for chain in top_chains:
        if chain.fault is None and len(chain.segments) != 3:
            failures.append(f"jacinth_mls chain {chain.index} passes {len(chain.segments)} slice chains, wanted 3")
    used = [segment for chain in top_chains for segment in chain.segments]
    slices = sorted({name for name, (master, _) in top_module.instances.items() if master == "mls_slice"})
    if len(used) != len(set(used)) or (all(c.fault is None for c in top_chains) and len(used) != SLICE_CHAINS * len(slices)):
        failures.append(f"jacinth_mls: {len(set(used))} of {SLICE_CHAINS * len(slices)} slice chains are used once")
    print(f"  own flops per chain: {' '.join(str(own_lengths[i]) for i in sorted(own_lengths))}")

    if arguments.json:
        record = {
            "mls_slice": [{"length": slice_lengths[c.index], "inversions": c.inversions, "whole": c.fault is None}
                          for c in slice_chains],
            "jacinth_mls": [{"length": whole_lengths[c.index], "own": own_lengths[c.index],
                             "inversions": c.inversions + sum(slice_chains[n].inversions for _, n in c.segments),
                             "whole": c.fault is None and all(slice_chains[n].fault is None for _, n in c.segments)}
                            for c in top_chains],
        }
        with open(arguments.json, "w") as stream:
            json.dump(record, stream, indent=1)

    if arguments.table:
        print_table("mls_slice", slice_module, slice_chains, failures)
        print_table("jacinth_mls", top_module, top_chains, failures, "mls_slice", slice_chains)

    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        print(f"CHAINS FAIL: {len(failures)} faults")
        return 1
    print(f"CHAINS PASS: {SLICE_CHAINS} slice and {TOP_CHAINS} top chains, each within {100 * BALANCE:.0f}% of its level's mean")
    return 0


if __name__ == "__main__":
    sys.exit(main())
