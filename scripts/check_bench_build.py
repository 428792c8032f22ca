#!/usr/bin/env python3
# ============================================================================
# check_bench_build.py - patched bench against tb/ and the RTL identity
# ============================================================================

import argparse
import os
import re
import sys
from pathlib import Path

BENCH_TOP = "jacinth_tb.sv"

# Bench constant and the package value that it must read
IDENTITY = {"ID_VALUE": "BLOCK_ID", "IDCODE_VALUE": "IDCODE"}

HEX_WORD = r"32'h([0-9A-Fa-f_]+)"


class Fault(Exception):
    pass


def count(number, noun):
    return f"{number} {noun}{'' if number == 1 else 's'}"


def read_bytes(path):
    try:
        return path.read_bytes()
    except OSError as error:
        raise Fault(f"cannot read {path} ({error.strerror})")


def read_lines(path):
    try:
        return read_bytes(path).decode("ascii").splitlines(keepends=True)
    except UnicodeDecodeError as error:
        raise Fault(f"{path}: not plain text at byte {error.start}")


def word(text, where):
    digits = text.replace("_", "")
    if not re.fullmatch(r"[0-9A-Fa-f]{8}", digits) or text.startswith("_") or text.endswith("_"):
        raise Fault(f"{where}: 32'h{text} is not a 32-bit hexadecimal word")
    return int(digits, 16)


def package_values(path):
    lines = read_lines(path)
    values = {}
    for name in IDENTITY.values():
        assigned = [number for number, line in enumerate(lines, 1)
                    if re.search(rf"\b{name}\s*=(?!=)", line.split("//")[0])]
        if len(assigned) != 1:
            raise Fault(f"{path}: {name} is assigned on {len(assigned)} lines, expected one")
        number = assigned[0]
        match = re.fullmatch(rf"\s*localparam\s+logic\s*\[31:0\]\s+{name}\s*=\s*{HEX_WORD}\s*;\s*",
                             lines[number - 1])
        if not match:
            raise Fault(f"{path}:{number}: {name} not understood: {lines[number - 1].strip()}")
        values[name] = word(match.group(1), f"{path}:{number}")
    return values


def unreadable(error):
    raise Fault(f"cannot list {error.filename} ({error.strerror})")


def listing(folder):
    if not folder.is_dir():
        raise Fault(f"{folder} is not a folder")
    names = set()
    for root, folders, files in os.walk(folder, onerror=unreadable):
        for name in folders + files:
            names.add(str((Path(root) / name).relative_to(folder)))
    return names


def identity_line(lines, name, path):
    pattern = re.compile(rf"(\s*localparam\s+int\s+{name}\s*=\s*32'h)([0-9A-Fa-f_]+)(\s*;\s*)")
    found = [number for number, line in enumerate(lines) if re.search(rf"\b{name}\s*=(?!=)", line.split("//")[0])]
    if len(found) != 1:
        raise Fault(f"{path}: {name} is assigned on {len(found)} lines, expected one")
    match = pattern.fullmatch(lines[found[0]])
    if not match:
        raise Fault(f"{path}:{found[0] + 1}: {name} not understood: {lines[found[0]].strip()}")
    return found[0], match


def compare_top(source, built, expected, faults, notes):
    old = read_lines(source)
    new = read_lines(built)
    if len(old) != len(new):
        faults.append(f"{BENCH_TOP}: {len(new)} lines against {len(old)} in {source}")

    # identity lines
    allowed = set()
    for name, package_name in IDENTITY.items():
        number, old_match = identity_line(old, name, source)
        if number >= len(new):
            faults.append(f"{BENCH_TOP}: no line {number + 1} for {name}")
            continue
        new_match = re.fullmatch(old_match.re, new[number])
        if not new_match:
            faults.append(f"{BENCH_TOP}:{number + 1}: {name} not understood: {new[number].strip()}")
            continue
        allowed.add(number)
        if new_match.group(1) != old_match.group(1) or new_match.group(3) != old_match.group(3):
            faults.append(f"{BENCH_TOP}:{number + 1}: {name} changed beyond its value")
        value = word(new_match.group(2), f"{built}:{number + 1}")
        before = word(old_match.group(2), f"{source}:{number + 1}")
        verdict = "equals" if value == expected[package_name] else "differs from"
        notes.append(f"    line {number + 1:5d}  {name:13s} 0x{before:08X} -> 0x{value:08X}, "
                     f"{verdict} {package_name}")
        if value != expected[package_name]:
            faults.append(f"{BENCH_TOP}:{number + 1}: {name} 0x{value:08X}, the RTL's {package_name} "
                          f"is 0x{expected[package_name]:08X}")

    # every other line
    others = [number + 1 for number in range(min(len(old), len(new)))
              if number not in allowed and old[number] != new[number]]
    if len(others) == 1:
        faults.append(f"{BENCH_TOP}: line {others[0]} differs from {source}")
    elif others:
        shown = ", ".join(str(number) for number in others[:8]) + (", ..." if len(others) > 8 else "")
        faults.append(f"{BENCH_TOP}: {len(others)} lines differ from {source} (lines {shown})")
    return len(old)


def check(source, built, package):
    print(f"bench check: {built} against {source}, identity from {package}")
    faults = []
    expected = package_values(package)
    for name, package_name in IDENTITY.items():
        print(f"  {package_name:8s} 0x{expected[package_name]:08X}, expected in the bench's {name}")

    # file names
    source_names = listing(source)
    built_names = listing(built)
    for name in sorted(built_names - source_names):
        faults.append(f"{name}: in {built} only")
    for name in sorted(source_names - built_names):
        faults.append(f"{name}: missing from {built}")

    # file contents
    common = sorted(source_names & built_names)
    compared = 0
    for name in common:
        if (source / name).is_dir():
            if not (built / name).is_dir() or (built / name).is_symlink():
                faults.append(f"{name}: not a folder in {built}")
            continue
        if (built / name).is_symlink() or not (built / name).is_file():
            faults.append(f"{name}: not a plain file in {built}")
            continue
        compared += 1
        try:
            if name == BENCH_TOP:
                count = len(faults)
                notes = []
                lines = compare_top(source / name, built / name, expected, faults, notes)
                result = "identity lines only" if len(faults) == count else "DIFFERS"
                print(f"  {name:24s} {lines:6d} lines  {result}")
                print("\n".join(notes))
                continue
            equal = read_bytes(source / name) == read_bytes(built / name)
            lines = len(read_bytes(source / name).splitlines())
        except Fault as error:
            faults.append(str(error))
            print(f"  {name:24s} {'':6s}        UNREAD")
            continue
        print(f"  {name:24s} {lines:6d} lines  {'equal' if equal else 'DIFFERS'}")
        if not equal:
            faults.append(f"{name}: differs from {source / name}")
    if BENCH_TOP not in common:
        faults.append(f"{BENCH_TOP}: not in both folders, so the identity was not compared")
    return compared, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="the locked bench folder")
    parser.add_argument("--built", required=True, help="the patched bench folder")
    parser.add_argument("--package", required=True, help="the RTL package with BLOCK_ID and IDCODE")
    arguments = parser.parse_args()

    try:
        files, faults = check(Path(arguments.source), Path(arguments.built), Path(arguments.package))
    except Fault as error:
        files, faults = 0, [str(error)]
    except Exception as error:
        files, faults = 0, [f"check stopped: {type(error).__name__}: {error}"]

    for fault in faults:
        print(f"FAIL  {fault}")
    if faults:
        print(f"BENCH BUILD FAIL: {count(len(faults), 'fault')} in {arguments.built}")
        return 1
    print(f"BENCH BUILD PASS: {files} files equal to {arguments.source} but for "
          f"{' and '.join(IDENTITY)}, which read the RTL's {' and '.join(IDENTITY.values())}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
