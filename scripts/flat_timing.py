#!/usr/bin/env python3
# ============================================================================
# flat_timing.py - verdict on the flat sessions of every mode and corner
# ============================================================================

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, help="folder of MODE_CORNER.rpt files")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    arguments = parser.parse_args()

    failures = []
    rows = []
    stages = set()
    for mode in arguments.modes:
        for corner in arguments.corners:
            path = Path(arguments.reports) / f"{mode}_{corner}.rpt"
            if not path.is_file():
                failures.append(f"{mode} {corner}: no report {path}")
                continue
            text = path.read_text()
            header = re.search(r"^mode (\S+) corner (\S+) tree ([01])$", text, re.M)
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

    print("mode      corner  setup_ps  hold_ps  worst setup endpoint")
    for mode, corner, slacks in rows:
        setup = slacks.get("setup", (float("nan"), "", ""))
        hold = slacks.get("hold", (float("nan"), "", ""))
        print(f"{mode:9s} {corner:6s} {setup[0]:9.1f} {hold[0]:8.1f}  {setup[2]}")
    if stages:
        print(f"clocks: {', '.join(sorted(stages))}")

    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        print(f"FLAT TIMING FAIL: {len(failures)} faults over {len(arguments.modes)} modes and {len(arguments.corners)} corners")
        return 1
    worst_setup = min(slacks["setup"][0] for _, _, slacks in rows)
    worst_hold = min(slacks["hold"][0] for _, _, slacks in rows)
    print(f"FLAT TIMING PASS: worst setup {worst_setup:.1f} ps, worst hold {worst_hold:.1f} ps "
          f"over {len(rows)} modes and corners")
    return 0


if __name__ == "__main__":
    sys.exit(main())
