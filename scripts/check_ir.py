#!/usr/bin/env python3
# ============================================================================
# check_ir.py - static drop of both levels summed, at 1.25 x the workload
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

SCALE = 1.25
LIMIT_PCT = 3.0
SHARES = {"mls_slice": 0.6, "jacinth_mls": 1.8}


def rail_drops(path):
    """Drop per supply net, in % of the supply, from a sign-off report."""
    path = Path(path)
    if not path.is_file():
        raise ValueError(f"missing {path}")
    report = json.loads(path.read_text())
    check = report.get("checks", {}).get("ir")
    if not check:
        raise ValueError(f"{path} has no ir check")
    drops = {}
    for item in check.get("items", []):
        match = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        if not match:
            continue
        value = re.match(r"^\s*(-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?)\s*%", item.get("text", ""))
        if not value:
            raise ValueError(f"{path}: item {item.get('name')} reads '{item.get('text', '')[:60]}'")
        drops[match.group(1)] = float(value.group(1))
    if not drops:
        raise ValueError(f"{path}: the ir check has no drop per rail (status {check.get('status')})")
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-report", required=True)
    parser.add_argument("--top-report", required=True)
    arguments = parser.parse_args()

    try:
        levels = {"mls_slice": rail_drops(arguments.slice_report), "jacinth_mls": rail_drops(arguments.top_report)}
    except (ValueError, json.JSONDecodeError) as error:
        print(f"IR FAIL: cannot read the drops ({error})")
        return 1

    failures = []
    rails = sorted(set(levels["mls_slice"]) | set(levels["jacinth_mls"]))
    print(f"rail   slice_pct  top_pct  sum_pct  at_{SCALE}x_pct  limit_pct")
    for rail in rails:
        if any(rail not in drops for drops in levels.values()):
            failures.append(f"{rail} is analysed at one level only")
            continue
        total = levels["mls_slice"][rail] + levels["jacinth_mls"][rail]
        scaled = SCALE * total
        print(f"{rail:6s} {levels['mls_slice'][rail]:9.3f} {levels['jacinth_mls'][rail]:8.3f} {total:8.3f} "
              f"{scaled:12.3f} {LIMIT_PCT:10.1f}")
        if scaled > LIMIT_PCT:
            failures.append(f"{rail}: {scaled:.2f}% at {SCALE} times the workload, over {LIMIT_PCT}%")
        for level, share in SHARES.items():
            if levels[level][rail] > share:
                print(f"  note: {level} {rail} takes {levels[level][rail]:.3f}%, over its share of {share}%")

    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        print(f"IR FAIL: {len(failures)} faults")
        return 1
    print(f"IR PASS: every rail within {LIMIT_PCT}% at {SCALE} times the workload, both levels summed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
