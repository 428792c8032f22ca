#!/usr/bin/env python3
# ============================================================================
# check_chains.py - scan chain count and balance at both levels
# ============================================================================

import argparse
import json
import sys

from design_files import InputError, read_netlist, scan_flops, trace_chains

BALANCE = 1.10
SLICE_CHAINS = 6
TOP_CHAINS = 8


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--json", help="chain lengths for the flush simulation")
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

    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        print(f"CHAINS FAIL: {len(failures)} faults")
        return 1
    print(f"CHAINS PASS: {SLICE_CHAINS} slice and {TOP_CHAINS} top chains, each within {100 * BALANCE:.0f}% of its level's mean")
    return 0


if __name__ == "__main__":
    sys.exit(main())
