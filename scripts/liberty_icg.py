#!/usr/bin/env python3
# ============================================================================
# liberty_icg.py - run-time Liberty copy with free clock-gate arcs
# ============================================================================

# The timer passes no edge through an ICG whose ENA or SE is held at 1 when
# the CLK to GCLK arc carries its when condition, so the registers behind
# such a gate would drop out of the mean clock arrival. The copy drops that
# condition from the delay arcs only, as the sign-off's own copy does.

import argparse
import sys
from pathlib import Path

CONDITION = 'when : "(ENA) + (!ENA * SE)";'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    lines = Path(arguments.lib).read_text().splitlines(keepends=True)
    dropped = 0
    for index, line in enumerate(lines):
        if line.strip() != CONDITION:
            continue
        group = "".join(lines[max(0, index - 4):index])
        if "timing_type : combinational" in group and 'related_pin : "CLK"' in group:
            lines[index] = line[:len(line) - len(line.lstrip())] + "\n"
            dropped += 1
    if dropped == 0:
        print(f"liberty_icg: no clock-gate delay arc with a condition in {arguments.lib}")
        return 1
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text("".join(lines))
    print(f"liberty_icg: {dropped} conditions dropped, {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
