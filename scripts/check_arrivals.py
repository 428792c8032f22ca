#!/usr/bin/env python3
# ============================================================================
# check_arrivals.py - mean clock arrival of the slices against the top
# ============================================================================

import argparse
import csv
import sys
from pathlib import Path

# Budget in ps on the slices' mean clk_core arrival against the top's own
# registers, by corner (the clocking document, section 2.1).
BUDGETS = {"SS": 12.0, "FF": 12.0}
INTERFACES = ("desc", "out", "fb", "st", "ahb", "jtag")


def mean(values):
    return sum(values) / len(values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, help="folder of func_CORNER.rpt.arrivals files")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--slices", nargs="+", required=True)
    arguments = parser.parse_args()

    failures = []
    print("corner  clock       group        registers  mean_ps  against_top_ps  against_block_ps  budget_ps")
    for corner in arguments.corners:
        if corner not in BUDGETS:
            failures.append(f"{corner}: no budget for this corner")
            continue
        table = Path(arguments.reports) / f"func_{corner}.rpt.arrivals"
        if not table.is_file():
            failures.append(f"{corner}: missing {table}")
            continue
        groups = {}
        with table.open() as stream:
            lines = (line for line in stream if not line.startswith("#"))
            for row in csv.DictReader(lines, delimiter="\t"):
                try:
                    arrival = float(row["arrival_ps"])
                    clock, group, ports = row["clock"], row["group"], row["ports"]
                except (KeyError, TypeError, ValueError):
                    failures.append(f"{corner}: unreadable row {row}")
                    continue
                if group != "top" and group not in arguments.slices:
                    failures.append(f"{corner}: unknown group {group} at {row['pin']}")
                    continue
                groups.setdefault((clock, "block"), []).append(arrival)
                groups.setdefault((clock, group), []).append(arrival)
                if group != "top":
                    groups.setdefault((clock, "slices"), []).append(arrival)
                for interface in ports.split(","):
                    if interface == "-":
                        continue
                    if interface not in INTERFACES:
                        failures.append(f"{corner}: unknown interface {interface} at {row['pin']}")
                        continue
                    groups.setdefault((clock, f"ports {interface}"), []).append(arrival)

        if ("clk_core", "top") not in groups or ("clk_core", "slices") not in groups:
            failures.append(f"{corner}: no clk_core registers of the top or of the slices in {table}")
            continue
        for clock in sorted({key[0] for key in groups}):
            top = mean(groups[(clock, "top")]) if (clock, "top") in groups else None
            block = mean(groups[(clock, "block")])
            names = ["top", "slices", *arguments.slices, "block", *(f"ports {name}" for name in INTERFACES)]
            for name in names:
                values = groups.get((clock, name))
                if not values:
                    continue
                value = mean(values)
                judged = clock == "clk_core" and name in ("slices", *arguments.slices)
                against_top = f"{value - top:+14.1f}" if top is not None else f"{'-':>14s}"
                budget = f"{BUDGETS[corner]:9.1f}" if judged else f"{'-':>9s}"
                print(f"{corner:6s}  {clock:10s}  {name:11s} {len(values):10d} {value:8.1f}  {against_top}"
                      f"  {value - block:+16.1f}  {budget}")
                if judged and abs(value - top) > BUDGETS[corner]:
                    failures.append(f"{corner} {clock}: {name} {value - top:+.1f} ps against the top's own registers, "
                                    f"budget {BUDGETS[corner]:.1f}")

    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        print(f"ARRIVALS FAIL: {len(failures)} faults")
        return 1
    print(f"ARRIVALS PASS: the slices' clk_core registers within their budget of the top's own at "
          f"{', '.join(arguments.corners)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
