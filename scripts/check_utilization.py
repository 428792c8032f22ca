#!/usr/bin/env python3
# ============================================================================
# check_utilization.py - partition core utilization against its band
# ============================================================================

import argparse
import sys

from design_files import InputError, read_def, read_lef_sizes

# The outline sizes the core at 54% with every flop at its scan size, and
# cells are only added after it, so less than 53% means lost cells. The
# clock tree and repair add 8 to 24% to the cell area on this kit, which
# takes the outline's figure to 64% at most.
BAND = (53.0, 64.0)
FILL = ("FILLER", "DECAP")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--band", nargs=2, type=float, default=BAND)
    arguments = parser.parse_args()

    try:
        layout = read_def(arguments.def_file)
        sizes = read_lef_sizes(arguments.lef)
    except InputError as error:
        print(f"UTILIZATION FAIL: cannot read the layout ({error})")
        return 1
    if not layout.rows:
        print(f"UTILIZATION FAIL: {arguments.def_file} has no rows")
        return 1

    # ------------------------------------------------------------- core
    heights = sorted({round(y, 4) for _, _, y, _, _, _ in layout.rows})
    row_height = min(b - a for a, b in zip(heights, heights[1:]))
    left = min(x for _, x, _, _, _, _ in layout.rows)
    bottom = min(y for _, _, y, _, _, _ in layout.rows)
    right = max(x + count * step for _, x, _, count, _, step in layout.rows)
    top = max(y for _, _, y, _, _, _ in layout.rows) + row_height
    core = (right - left) * (top - bottom)

    # ------------------------------------------------------------ cells
    unknown = sorted({c["master"] for c in layout.components.values() if c["master"] not in sizes})
    if unknown:
        print(f"UTILIZATION FAIL: no LEF size for {', '.join(unknown[:5])}")
        return 1
    area = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    for component in layout.components.values():
        master = component["master"]
        width, height = sizes[master]
        if master.startswith(FILL):
            continue
        kind = "taps" if master.startswith("TAPCELL") else ("macros" if master.startswith("fakeram") else "cells")
        area[kind] += width * height
    used = sum(area.values())
    percent = 100 * used / core
    low, high = arguments.band

    print(f"core        {right - left:.3f} x {top - bottom:.3f} um = {core:.1f} um2")
    for kind, value in area.items():
        print(f"{kind:11s} {value:10.1f} um2")
    print(f"utilization {percent:.1f}% (band {low:.0f} to {high:.0f}%)")
    if not low <= percent <= high:
        print(f"UTILIZATION FAIL: {percent:.1f}% is outside {low:.0f} to {high:.0f}%")
        return 1
    print(f"UTILIZATION PASS: {percent:.1f}% within {low:.0f} to {high:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
