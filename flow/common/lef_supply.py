#!/usr/bin/env python3
# ============================================================================
# lef_supply.py - supply straps as pins in a level's abstract
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Add a level's supply straps on the given layers to its abstract's power pins")
parser.add_argument("--lef", required=True, help="abstract as the layout tool wrote it")
parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the level")
parser.add_argument("--layers", nargs="+", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()


def fail(message):
    print(f"LEF SUPPLY ERROR: {message}")
    sys.exit(1)


# ------------------------------------------------------------------ straps
text = open(arguments.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
special = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
nets = text[text.index("\nNETS"):text.index("\nEND NETS")]

# A signal wire on one of these layers would lie under no obstruction once
# the layer's obstruction is dropped, so it stops the step.
for layer in arguments.layers:
    if re.search(rf"(ROUTED|NEW) {layer} ", nets):
        fail(f"signal wiring on {layer}, which the abstract would leave open")

straps = {}
for block in re.split(r"\n\s*- ", special)[1:]:
    net = block.split()[0]
    for layer in arguments.layers:
        pattern = rf"{layer} (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\*|\d+) (\*|\d+) \)"
        for width, x1, y1, x2, y2 in re.findall(pattern, block):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            x1, y1, x2, y2, half = (int(x1), int(y1), int(x2), int(y2), int(width) / 2)
            if x1 == x2:
                box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
            else:
                box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
            straps.setdefault(net, {}).setdefault(layer, []).append([value / units for value in box])

if not straps:
    fail(f"no supply stripes on {' '.join(arguments.layers)} in {arguments.def_file}")

# ------------------------------------------------------------------- pins
# The straps join each supply pin's own port, and the layers leave the
# obstruction, since the layout puts nothing else on them.
lines = open(arguments.lef).read().splitlines()
output = []
pin = None
in_obs = False
skip_layer = False
added = set()
for line in lines:
    stripped = line.strip()
    if stripped.startswith("PIN "):
        pin = stripped.split()[1]
    elif pin and stripped == f"END {pin}":
        pin = None
    if pin in straps and stripped == "PORT" and pin not in added:
        output.append(line)
        for layer, boxes in straps[pin].items():
            output.append(f"      LAYER {layer} ;")
            for box in boxes:
                output.append("        RECT  " + " ".join(f"{value:g}" for value in box) + " ;")
        added.add(pin)
        continue

    if stripped == "OBS":
        in_obs = True
    elif in_obs and stripped == "END":
        in_obs = False
        skip_layer = False
    elif in_obs and stripped.startswith("LAYER "):
        skip_layer = stripped.split()[1] in arguments.layers
    if in_obs and skip_layer:
        continue
    output.append(line)

missing = set(straps) - added
if missing:
    fail(f"no pin with a port for {' '.join(sorted(missing))} in {arguments.lef}")

header = f"# supply straps on {' '.join(arguments.layers)} added by flow/common/lef_supply.py from {arguments.def_file}"
output.insert(1, header)
with open(arguments.out, "w") as stream:
    stream.write("\n".join(output) + "\n")
count = sum(len(boxes) for layers in straps.values() for boxes in layers.values())
print(f"lef supply: {count} straps on {' '.join(arguments.layers)} into {' '.join(sorted(added))}, written to {arguments.out}")
