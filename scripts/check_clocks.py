#!/usr/bin/env python3
# ============================================================================
# check_clocks.py - clock arrival at the port registers, flat
# ============================================================================

import argparse
import csv
import re
import sys
from pathlib import Path

# Periods in ps by clock, of the functional mode; a port register passes
# within the larger of 5% of the period and 30 ps of the mean arrival.
PERIODS = {"clk_core": 1111.0, "clk_fabric": 2222.0, "tck": 40000.0}
SHARE = 0.05
FLOOR_PS = 30.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, help="folder of func_CORNER.rpt and .rpt.clocks files")
    parser.add_argument("--corners", nargs="+", required=True)
    arguments = parser.parse_args()

    failures = []
    print("corner  clock       registers  mean_ps   min_ps   max_ps  skew_ps  spread_ps  limit_ps")
    for corner in arguments.corners:
        report = Path(arguments.reports) / f"func_{corner}.rpt"
        table = Path(arguments.reports) / f"func_{corner}.rpt.clocks"
        if not report.is_file() or not table.is_file():
            failures.append(f"{corner}: missing {report} or {table}")
            continue
        header = re.search(r"^mode func corner \S+ tree ([01])(?: side flat)?$", report.read_text(), re.M)
        if not header:
            failures.append(f"{corner}: {report} has no header")
            continue
        if header.group(1) != "1":
            failures.append(f"{corner}: the netlists have no clock tree, so insertion and skew are not measured")
            continue
        arrivals = {}
        with table.open() as stream:
            lines = (line for line in stream if not line.startswith("#"))
            for row in csv.DictReader(lines, delimiter="\t"):
                try:
                    middle = (float(row["early_ps"]) + float(row["late_ps"])) / 2
                except (TypeError, ValueError):
                    failures.append(f"{corner}: unreadable row {row}")
                    continue
                arrivals.setdefault(row["clock"], []).append((middle, row["pin"]))
        for clock in PERIODS:
            values = arrivals.get(clock)
            if not values:
                failures.append(f"{corner}: no port register of {clock}")
                continue
            mean = sum(value for value, _ in values) / len(values)
            low, high = min(values), max(values)
            spread = max(abs(value - mean) for value, _ in values)
            limit = max(SHARE * PERIODS[clock], FLOOR_PS)
            print(f"{corner:6s}  {clock:10s} {len(values):10d} {mean:8.1f} {low[0]:8.1f} {high[0]:8.1f}"
                  f" {high[0] - low[0]:8.1f} {spread:10.1f} {limit:9.1f}")
            if spread > limit:
                worst = max(values, key=lambda entry: abs(entry[0] - mean))
                failures.append(f"{corner} {clock}: {worst[1]} is {worst[0] - mean:+.1f} ps from the mean, limit {limit:.1f}")

    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        print(f"CLOCKS FAIL: {len(failures)} faults")
        return 1
    print(f"CLOCKS PASS: port registers of every clock within their limit at {', '.join(arguments.corners)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
