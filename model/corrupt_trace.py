#!/usr/bin/env python3
# ============================================================================
# corrupt_trace.py - copy of a trace with one copy's airtime changed
# ============================================================================
"""Writes a copy of a testbench trace in which the first copy word loaded on
an output register carries an airtime one lower or higher, so that a replay
of the copy must report a difference.

    corrupt_trace.py TRACE.log COPY.log
"""

import sys


def main():
    source, target = sys.argv[1:3]
    lines = open(source).read().split("\n")
    for index, line in enumerate(lines):
        words = line.split()
        if len(words) == 5 and words[0] == "TRACE" and words[2] == "L" and int(words[4], 16) & 3 in (0, 1):
            word = int(words[4], 16) ^ (1 << 72)
            lines[index] = " ".join(words[:4] + [f"{word:026x}"])
            print(f"corrupt_trace: airtime of the copy on line {index + 1} changed")
            break
    else:
        print("corrupt_trace: no copy in the trace")
        return 1
    with open(target, "w") as handle:
        handle.write("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
