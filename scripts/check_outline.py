#!/usr/bin/env python3
# ============================================================================
# check_outline.py - top outline and slice places against the plan
# ============================================================================

import argparse
import sys

from design_files import InputError, read_def, read_lef_sizes

ASPECT = (1.4, 1.6)
CHANNEL_MAX = 12.0
WEST_STRIP = 6.048
SLICES = 4


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--slice-lef", required=True)
    arguments = parser.parse_args()

    try:
        layout = read_def(arguments.def_file)
        width_slice, height_slice = read_lef_sizes([arguments.slice_lef])["mls_slice"]
    except (InputError, KeyError) as error:
        print(f"OUTLINE FAIL: cannot read the layout ({error})")
        return 1

    failures = []
    left, bottom, right, top = layout.die
    width, height = right - left, top - bottom
    aspect = height / width
    print(f"die {width:.3f} x {height:.3f} um, {aspect:.3f} tall to 1 wide (plan {ASPECT[0]} to {ASPECT[1]})")
    if not ASPECT[0] <= aspect <= ASPECT[1]:
        failures.append(f"aspect {aspect:.3f} outside {ASPECT[0]} to {ASPECT[1]}")

    # ----------------------------------------------------------- slices
    slices = sorted(((c["y"], name, c) for name, c in layout.components.items() if c["master"] == "mls_slice"),
                    key=lambda entry: entry[0])
    if len(slices) != SLICES:
        failures.append(f"{len(slices)} slices placed, wanted {SLICES}")
    edge = bottom
    print("slice      x_um      y_um  orient  channel_below_um")
    for y, name, component in slices:
        if component["x"] is None:
            failures.append(f"{name} is not placed")
            continue
        channel = y - edge
        print(f"{name:9s} {component['x']:8.3f} {y:9.3f}  {component['orient']:6s}  {channel:8.3f}")
        if component["orient"] != "N":
            failures.append(f"{name} stands in {component['orient']}, wanted R0")
        if channel > CHANNEL_MAX or channel < 0:
            failures.append(f"{name}: channel below it is {channel:.3f} um, wanted 0 to {CHANNEL_MAX}")
        if component["x"] - left > WEST_STRIP + 1e-6:
            failures.append(f"{name}: west edge {component['x'] - left:.3f} um from the die edge, at most {WEST_STRIP}")
        edge = y + height_slice
    names = [name for _, name, _ in slices]
    if names != sorted(names):
        failures.append(f"slices from south to north are {' '.join(names)}")
    if len({c['x'] for _, _, c in slices}) > 1:
        failures.append("the slices' west edges are not in line")
    if slices and max(c["x"] for _, _, c in slices) + width_slice > right:
        failures.append("a slice reaches past the die's east edge")

    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        print(f"OUTLINE FAIL: {len(failures)} faults")
        return 1
    print(f"OUTLINE PASS: aspect {aspect:.2f}, {SLICES} slices in R0 on the west strip, channels at most {CHANNEL_MAX} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
