#!/usr/bin/env python3
# ============================================================================
# check_pending.py - own checks against the pending list
# ============================================================================

import argparse
import sys
from pathlib import Path


def own_rows(path, failures):
    """{key: reason} of the rows whose key has no colon."""
    rows = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        failures.append(f"cannot read {path} ({error})")
        return rows
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        key, _, reason = text.partition(" ")
        if ":" in key:
            continue
        if not reason.strip():
            failures.append(f"{path} line {number}: row {key} gives no figure or run")
        rows[key] = reason.strip()
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", required=True)
    parser.add_argument("--checks", nargs="+", required=True, help="every own check that ran")
    parser.add_argument("--failed", nargs="*", default=[], help="the own checks that failed")
    arguments = parser.parse_args()

    failures = []
    rows = own_rows(arguments.pending, failures)
    for key in sorted(rows):
        if key not in arguments.checks:
            failures.append(f"{key} is listed but is no own check of this run")
        elif key not in arguments.failed:
            failures.append(f"{key} is listed but passed, so its row must go")
        else:
            print(f"listed  {key}  {rows[key]}")
    for check in arguments.failed:
        if check not in arguments.checks:
            failures.append(f"{check} failed but is no own check of this run")
        elif check not in rows:
            failures.append(f"{check} failed and is not on the pending list")

    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        print(f"PENDING FAIL: {len(failures)} faults in {arguments.pending}")
        return 1
    print(f"PENDING PASS: {len(arguments.failed)} failed own checks, each on the pending list")
    return 0


if __name__ == "__main__":
    sys.exit(main())
