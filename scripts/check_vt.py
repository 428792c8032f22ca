#!/usr/bin/env python3
# ============================================================================
# check_vt.py - SLVT share of the cells of each level
# ============================================================================

import argparse
import re
import sys

from design_files import PHYSICAL_CELL, InputError, read_netlist

LIMIT_PCT = 28.0
FLAVOUR = re.compile(r"_ASAP7_75t_(L|SL|R)$")
STORAGE = re.compile(r"^(DFF|SDF|DLL|DHL|ICG)")
CLOCK_BUFFER = re.compile(r"^clkbuf")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs=2, action="append", metavar=("MODULE", "NETLIST"), required=True)
    arguments = parser.parse_args()

    failures = []
    print("level          cells    LVT     SLVT   share")
    for name, path in arguments.netlist:
        try:
            module = read_netlist(path)[name]
        except (InputError, KeyError) as error:
            failures.append(f"{name}: cannot read {path} ({error})")
            continue
        counts = {"L": 0, "SL": 0, "R": 0}
        clocked = []
        for instance, (master, _) in module.instances.items():
            match = FLAVOUR.search(master)
            if match and not PHYSICAL_CELL.match(master):
                counts[match.group(1)] += 1
                if match.group(1) != "L" and (STORAGE.match(master) or CLOCK_BUFFER.match(instance)):
                    clocked.append(instance)
        if clocked:
            failures.append(f"{name}: {len(clocked)} flops, latches, clock gates or clock buffers not LVT, such as {clocked[0]}")
        cells = sum(counts.values())
        if cells == 0:
            failures.append(f"{name}: no standard cells in {path}")
            continue
        share = 100 * counts["SL"] / cells
        print(f"{name:12s} {cells:7d} {counts['L']:7d} {counts['SL']:7d}  {share:5.1f}%")
        if share > LIMIT_PCT:
            failures.append(f"{name}: SLVT is {share:.1f}% of the cells, at most {LIMIT_PCT:.0f}%")

    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        print(f"VT FAIL: {len(failures)} faults")
        return 1
    print(f"VT PASS: SLVT at most {LIMIT_PCT:.0f}% of the cells at every level")
    return 0


if __name__ == "__main__":
    sys.exit(main())
