#!/usr/bin/env python3
# ============================================================================
# power_map.py - power density map of a level from sign-off power
# ============================================================================

import argparse
import csv
import hashlib
import json
import math
import re
import struct
import sys
import tomllib
import zlib
from pathlib import Path

import numpy as np

from design_files import InputError, open_text, read_lef_sizes
from ir_map import colour

TOLERANCE = 0.005
MARGIN = 10
BAR_WIDTH = 16
TICKS = 5

ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
UNPLACED = re.compile(r"\+\s*UNPLACED\b")
COUNTED = re.compile(r"^each (\S+) counts with the ([0-9.eE+-]+) mW of its own run$")


# ==================================================================== runs
class Run:
    def __init__(self, folder):
        self.folder = Path(folder)
        report_path = self.folder / "report.json"
        try:
            self.report = json.loads(open_text(report_path))
        except json.JSONDecodeError as error:
            raise InputError(f"{report_path}: {error}")
        self.top = self.report.get("top")
        if "power" not in self.report.get("checks", {}):
            raise InputError(f"{report_path}: the power check did not run")
        self.status = self.report["checks"]["power"].get("status")
        self.counted = {}
        for note in self.report["checks"]["power"].get("notes", []):
            match = COUNTED.match(note)
            if match:
                self.counted[match.group(1)] = float(match.group(2))
        figure = self.report.get("figures", {}).get("power_mw")
        if not isinstance(figure, (int, float)):
            raise InputError(f"{report_path}: no figure power_mw")
        self.power_mw = float(figure)
        self.instances = read_instances(self.folder / "power" / "instances.tsv")

    def compare_input(self, path):
        """Compare a file with the digest that the run recorded for it, where there is one."""
        path = Path(path)
        tail = "/".join(path.resolve().parts[-2:])
        recorded = [digest for name, digest in self.report.get("inputs", {}).items()
                    if "/".join(Path(name).parts[-2:]) == tail]
        if not recorded:
            return f"{path} is not among the run's inputs, so it was not compared"
        digest = hashlib.sha256(path.read_bytes()).hexdigest()
        if digest not in recorded:
            raise InputError(f"{path} (sha256 {digest[:12]}) is not the {tail} that {self.folder} read "
                             f"({recorded[0][:12]})")
        return f"{path} is the one the run read (sha256 {digest[:12]})"


def read_instances(path):
    text = open_text(path)
    rows = csv.reader(text.splitlines(), delimiter="\t")
    header = next(rows, None)
    expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    if header != expected:
        raise InputError(f"{path}: header {header} is not {expected}")

    instances = {}
    for number, row in enumerate(rows, start=2):
        if len(row) != len(expected):
            raise InputError(f"{path} line {number}: {len(row)} fields")
        try:
            values = [float(value) for value in row[2:]]
        except ValueError:
            raise InputError(f"{path} line {number}: unreadable power {row[2:]}")
        if not all(math.isfinite(value) and value >= 0.0 for value in values):
            raise InputError(f"{path} line {number}: power {row[2:]}")
        if row[0] in instances:
            raise InputError(f"{path} line {number}: {row[0]} listed twice")
        instances[row[0]] = (row[1], values[3] * 1e3)
    if not instances:
        raise InputError(f"{path} lists no instance")
    return instances


def read_macro_power(path):
    try:
        limits = tomllib.loads(open_text(path))
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"{path}: {error}")
    table = limits.get("power", {}).get("macro_mw")
    if not isinstance(table, dict) or not table:
        raise InputError(f"{path}: no power.macro_mw table")
    return {cell: float(value) for cell, value in table.items()}


# ==================================================================== DEF
class Layout:
    def __init__(self, path):
        self.path = path
        text = open_text(path)

        match = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
        if not match:
            raise InputError(f"{path}: no DESIGN line")
        self.design = match.group(1)
        match = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        if not match:
            raise InputError(f"{path}: no UNITS line")
        units = float(match.group(1))
        match = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M)
        points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(1)) if match else []
        if len(points) < 2:
            raise InputError(f"{path}: no DIEAREA")
        xs = [int(x) / units for x, _ in points]
        ys = [int(y) / units for _, y in points]
        self.die = (min(xs), min(ys), max(xs), max(ys))

        match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
        if not match:
            raise InputError(f"{path}: no COMPONENTS section")
        self.components = {}
        for statement in match.group(2).split(";"):
            if not statement.strip():
                continue
            words = statement.split()
            if len(words) < 3 or words[0] != "-":
                raise InputError(f"{path}: unreadable component '{' '.join(words[:6])}'")
            # The power check writes names without the DEF's escapes.
            name = words[1].replace("\\", "")
            placed = PLACEMENT.search(statement)
            if UNPLACED.search(statement) or not placed or placed.group(4) not in ORIENTS:
                raise InputError(f"{path}: {name} has no placement")
            _, x, y, orient = placed.groups()
            if name in self.components:
                raise InputError(f"{path}: component {name} twice")
            self.components[name] = (words[2], int(x) / units, int(y) / units, orient)
        if len(self.components) != int(match.group(1)):
            raise InputError(f"{path}: {len(self.components)} components read, the section states {match.group(1)}")


def oriented(rect, width, height, orient):
    """Rectangle of a master-frame box after the master is turned to orient."""
    x0, y0, x1, y1 = rect
    return {
        "N": (x0, y0, x1, y1),
        "S": (width - x1, height - y1, width - x0, height - y0),
        "FN": (width - x1, y0, width - x0, y1),
        "FS": (x0, height - y1, x1, height - y0),
        "W": (height - y1, x0, height - y0, x1),
        "E": (y0, width - x1, y1, width - x0),
        "FW": (y0, x0, y1, x1),
        "FE": (height - y1, width - x1, height - y0, width - x0),
    }[orient]


def footprint(x, y, size, orient):
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


# ================================================================= sources
class Source:
    """One rectangle of power: a cell's own, or the fixed share of an SRAM macro."""

    def __init__(self, name, cell, rect, power_mw, kind, block=None):
        self.name = name
        self.cell = cell
        self.rect = rect
        self.power_mw = power_mw
        self.kind = kind
        self.block = block


def level_sources(layout, run, sizes, macro_mw, skip=()):
    """Every source of a level in its own die frame, and the outlines of its macros."""
    layout_cells = set(layout.components)
    listed = set(run.instances)
    if listed - layout_cells:
        missing = sorted(listed - layout_cells)
        raise InputError(f"{len(missing)} instances of {run.folder} are not in {layout.path}, "
                         f"for example {missing[0]}")
    if layout_cells - listed:
        missing = sorted(layout_cells - listed)
        raise InputError(f"{len(missing)} components of {layout.path} have no power in {run.folder}, "
                         f"for example {missing[0]}")

    left, bottom = layout.die[:2]
    sources, outlines = [], []
    for name, (cell, x, y, orient) in layout.components.items():
        listed_cell, power = run.instances[name]
        if listed_cell != cell:
            raise InputError(f"{name} is {cell} in {layout.path} and {listed_cell} in {run.folder}")
        if cell not in sizes:
            raise InputError(f"no LEF gives the size of {cell}")
        rect = footprint(x - left, y - bottom, sizes[cell], orient)
        if cell in skip:
            if power != 0.0:
                raise InputError(f"{name} ({cell}) carries {power:.4f} mW in {run.folder}, "
                                 f"and its own run would count it again")
            outlines.append((name, cell, rect, orient))
            continue
        sources.append(Source(name, cell, rect, power, "cell"))
        if cell in macro_mw:
            sources.append(Source(name, cell, rect, macro_mw[cell], "macro"))
            outlines.append((name, cell, rect, orient))
    return sources, outlines


def placed_in(sources, outlines, instance, block, rect, size, orient):
    """A block's sources and outlines moved to its place in the parent."""
    width, height = size
    x, y = rect[:2]

    def move(box):
        x0, y0, x1, y1 = oriented(box, width, height, orient)
        return (x + x0, y + y0, x + x1, y + y1)

    moved = [Source(f"{instance}/{source.name}", source.cell, move(source.rect), source.power_mw, source.kind, block)
             for source in sources]
    boxes = [(f"{instance}/{name}", cell, move(box), inner) for name, cell, box, inner in outlines]
    return moved, boxes


# ================================================================= binning
def deposit(grid, sources, die, step):
    """Add every source's power to the bins it covers, shared by area."""
    rects = np.array([source.rect for source in sources], dtype=float)
    power = np.array([source.power_mw for source in sources], dtype=float)
    x0, y0, x1, y1 = rects.T
    area = (x1 - x0) * (y1 - y0)
    if np.any(area <= 0.0):
        raise InputError(f"{sources[int(np.argmax(area <= 0.0))].name} has no area")
    width, height = die[2] - die[0], die[3] - die[1]
    outside = (x0 < -1e-6) | (y0 < -1e-6) | (x1 > width + 1e-6) | (y1 > height + 1e-6)
    if np.any(outside):
        raise InputError(f"{sources[int(np.argmax(outside))].name} lies outside the die")

    rows, columns = grid.shape
    first_column = np.clip(np.floor(x0 / step).astype(int), 0, columns - 1)
    first_row = np.clip(np.floor(y0 / step).astype(int), 0, rows - 1)
    span = np.maximum(np.ceil(x1 / step).astype(int) - first_column,
                      np.ceil(y1 / step).astype(int) - first_row)

    # small boxes together, large ones one at a time
    small = span <= 3
    for dx in range(3):
        column = first_column[small] + dx
        low = column * step
        share_x = np.clip(np.minimum(x1[small], low + step) - np.maximum(x0[small], low), 0.0, None)
        for dy in range(3):
            row = first_row[small] + dy
            low = row * step
            share_y = np.clip(np.minimum(y1[small], low + step) - np.maximum(y0[small], low), 0.0, None)
            part = power[small] * share_x * share_y / area[small]
            hit = (part > 0.0) & (column < columns) & (row < rows)
            np.add.at(grid, (row[hit], column[hit]), part[hit])

    for index in np.flatnonzero(~small):
        column_low, row_low = first_column[index], first_row[index]
        column_high = min(int(math.ceil(x1[index] / step)), columns)
        row_high = min(int(math.ceil(y1[index] / step)), rows)
        lows = np.arange(column_low, column_high) * step
        share_x = np.clip(np.minimum(x1[index], lows + step) - np.maximum(x0[index], lows), 0.0, None)
        lows = np.arange(row_low, row_high) * step
        share_y = np.clip(np.minimum(y1[index], lows + step) - np.maximum(y0[index], lows), 0.0, None)
        grid[row_low:row_high, column_low:column_high] += power[index] * np.outer(share_y, share_x) / area[index]


def bin_areas(shape, die, step):
    """Area of each bin inside the die; the last row and column can be narrower than a step."""
    rows, columns = shape
    width = np.minimum(step, (die[2] - die[0]) - np.arange(columns) * step)
    height = np.minimum(step, (die[3] - die[1]) - np.arange(rows) * step)
    return np.outer(height, width)


def leading_instance(sources, rects, box):
    """The instance with the largest share of a bin, its own and fixed power summed."""
    x0, y0, x1, y1 = rects.T
    overlap = (np.clip(np.minimum(x1, box[2]) - np.maximum(x0, box[0]), 0.0, None)
               * np.clip(np.minimum(y1, box[3]) - np.maximum(y0, box[1]), 0.0, None))
    shares = {}
    for index in np.flatnonzero(overlap > 0.0):
        source = sources[index]
        key = (source.name, source.cell)
        area = (x1[index] - x0[index]) * (y1[index] - y0[index])
        shares[key] = shares.get(key, 0.0) + source.power_mw * overlap[index] / area
    if not shares:
        return None, None, 0.0
    (name, cell), share = max(shares.items(), key=lambda item: item[1])
    return name, cell, share


def covered(shape, boxes, step):
    mask = np.zeros(shape, dtype=bool)
    for x0, y0, x1, y1 in boxes:
        mask[int(y0 // step):int(math.ceil(y1 / step)), int(x0 // step):int(math.ceil(x1 / step))] = True
    return mask


# ================================================================= picture
GLYPHS = {
    "0": "01110 10001 10011 10101 11001 10001 01110",
    "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111",
    "3": "11111 00010 00100 00010 00001 10001 01110",
    "4": "00010 00110 01010 10010 11111 00010 00010",
    "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110",
    "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110",
    "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100",
    "m": "00000 00000 11010 10101 10101 10001 10001",
    "W": "10001 10001 10001 10101 10101 10101 01010",
    "u": "00000 00000 10001 10001 10001 10011 01101",
    "/": "00001 00010 00010 00100 01000 01000 10000",
    ">": "01000 00100 00010 00001 00010 00100 01000",
    " ": "00000 00000 00000 00000 00000 00000 00000",
}
GLYPH_WIDTH, GLYPH_HEIGHT, TEXT_SCALE = 5, 7, 2


def text_width(text):
    return len(text) * (GLYPH_WIDTH + 1) * TEXT_SCALE


def draw_text(image, text, left, top):
    for position, letter in enumerate(text):
        rows = GLYPHS[letter].split()
        for row, bits in enumerate(rows):
            for column, bit in enumerate(bits):
                if bit == "1":
                    x = left + (position * (GLYPH_WIDTH + 1) + column) * TEXT_SCALE
                    y = top + row * TEXT_SCALE
                    image[y:y + TEXT_SCALE, x:x + TEXT_SCALE] = 0


def draw_box(image, box, shade):
    x0, y0, x1, y1 = box
    image[y0, x0:x1 + 1] = shade
    image[y1, x0:x1 + 1] = shade
    image[y0:y1 + 1, x0] = shade
    image[y0:y1 + 1, x1] = shade


def tick_label(value, scale):
    decimals = max(0, 1 - math.floor(math.log10(scale)))
    return f"{value:.{decimals}f}"


def picture(density, scale, outlines, step, pixels_per_bin):
    palette = np.array([colour(index / 255.0) for index in range(256)], dtype=np.uint8)
    levels = np.clip(np.rint(density / scale * 255.0), 0, 255).astype(int)
    field = np.repeat(np.repeat(palette[levels[::-1]], pixels_per_bin, axis=0), pixels_per_bin, axis=1)
    map_height, map_width = field.shape[:2]

    labels = [tick_label(scale * index / (TICKS - 1), scale) for index in range(TICKS)]
    labels[-1] = ">" + labels[-1]
    label_width = max(text_width(label) for label in labels + ["mW/um2"])
    title_height = GLYPH_HEIGHT * TEXT_SCALE + MARGIN
    width = MARGIN + map_width + 2 * MARGIN + BAR_WIDTH + MARGIN + label_width + MARGIN
    height = max(map_height, 120) + title_height + 2 * MARGIN
    image = np.full((height, width, 3), 255, dtype=np.uint8)

    top = MARGIN + title_height
    image[top:top + map_height, MARGIN:MARGIN + map_width] = field
    pixels = pixels_per_bin / step
    grid_top = density.shape[0] * step
    for _, _, (x0, y0, x1, y1), _ in outlines:
        box = (MARGIN + int(round(x0 * pixels)), top + int(round((grid_top - y1) * pixels)),
               MARGIN + min(int(round(x1 * pixels)), map_width - 1),
               top + min(int(round((grid_top - y0) * pixels)), map_height - 1))
        draw_box(image, box, 255)
    draw_box(image, (MARGIN - 1, top - 1, MARGIN + map_width, top + map_height), 0)

    # colour bar with its ticks
    bar_left = MARGIN + map_width + 2 * MARGIN
    bar_height = max(map_height, 120)
    for row in range(bar_height):
        image[top + row, bar_left:bar_left + BAR_WIDTH] = palette[int(round(255 * (1 - row / (bar_height - 1))))]
    draw_box(image, (bar_left - 1, top - 1, bar_left + BAR_WIDTH, top + bar_height), 0)
    draw_text(image, "mW/um2", bar_left, MARGIN)
    text_left = bar_left + BAR_WIDTH + MARGIN
    for index, label in enumerate(labels):
        row = top + int(round((bar_height - 1) * (1 - index / (TICKS - 1))))
        image[row, bar_left + BAR_WIDTH:bar_left + BAR_WIDTH + 4] = 0
        text_top = min(max(row - GLYPH_HEIGHT * TEXT_SCALE // 2, top), top + bar_height - GLYPH_HEIGHT * TEXT_SCALE)
        draw_text(image, label, text_left, text_top)
    return image


def write_png(path, image, caption):
    height, width = image.shape[:2]
    rows = np.concatenate([np.zeros((height, 1), dtype=np.uint8), image.reshape(height, width * 3)], axis=1)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    text = b"Description\x00" + caption.encode("latin-1", "replace")
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"tEXt", text)
                           + chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)) + chunk(b"IEND", b""))


# ==================================================================== main
def main():
    parser = argparse.ArgumentParser(description="power density map of a level from its sign-off power check")
    parser.add_argument("run", help="sign-off output folder of the level, with report.json and power/instances.tsv")
    parser.add_argument("--def", dest="def_path", required=True, help="the final DEF that the run read")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs giving the size of every cell and block")
    parser.add_argument("--limits", required=True, help="the level's limits file, for power.macro_mw")
    parser.add_argument("--block", nargs=4, action="append", default=[], metavar=("CELL", "RUN", "DEF", "LIMITS"),
                        help="a hardened block, drawn from its own run's instances at its place and orientation")
    parser.add_argument("--uncounted-blocks", action="store_true",
                        help="check against the run's power_mw plus the own runs of the blocks it counted at 0 mW")
    parser.add_argument("--step", type=float, default=1.0, help="bin size in um")
    parser.add_argument("--scale", type=float, help="mW/um2 drawn as full red (default: the largest bin)")
    parser.add_argument("--png", help="picture to write")
    parser.add_argument("--pixels", type=int, default=4, help="pixels per bin side in the picture")
    parser.add_argument("--label", default="", help="release or run named in the caption")
    parser.add_argument("--worst", type=int, default=5, help="bins to list")
    args = parser.parse_args()
    if args.step <= 0.0 or args.pixels < 1 or (args.scale is not None and args.scale <= 0.0):
        parser.error("--step, --scale and --pixels must be positive")

    try:
        sizes = read_lef_sizes(args.lef)
        run = Run(args.run)
        layout = Layout(args.def_path)
        if run.top != layout.design:
            raise InputError(f"{args.run} signs off {run.top}, and {args.def_path} holds {layout.design}")
        notes = [run.compare_input(args.def_path)]
        macro_mw = read_macro_power(args.limits)

        blocks = {}
        for cell, block_folder, block_def, block_limits in args.block:
            block_run = Run(block_folder)
            block_layout = Layout(block_def)
            if block_run.top != cell or block_layout.design != cell:
                raise InputError(f"--block {cell}: the run signs off {block_run.top}, "
                                 f"the DEF holds {block_layout.design}")
            notes.append(block_run.compare_input(block_def))
            notes += [run.compare_input(lef) for lef in args.lef if Path(lef).name == f"{cell}.lef"]
            die = block_layout.die
            if cell not in sizes:
                raise InputError(f"no LEF gives the size of {cell}")
            if max(abs(die[2] - die[0] - sizes[cell][0]), abs(die[3] - die[1] - sizes[cell][1])) > 1e-3:
                raise InputError(f"{block_def}: die {die} differs from the LEF size {sizes[cell]} of {cell}")
            sources, outlines = level_sources(block_layout, block_run, sizes, read_macro_power(block_limits))
            blocks[cell] = (block_run, sources, outlines)

        if set(run.counted) - set(blocks):
            missing = sorted(set(run.counted) - set(blocks))
            raise InputError(f"the run counts {', '.join(missing)} with the power of its own run, give it with --block")

        sources, outlines = level_sources(layout, run, sizes, macro_mw, skip=set(blocks))
        for name, cell, rect, orient in list(outlines):
            if cell in blocks:
                block_run, block_sources, block_outlines = blocks[cell]
                moved, boxes = placed_in(block_sources, block_outlines, name, cell, rect, sizes[cell], orient)
                sources += moved
                outlines += boxes
                notes.append(f"{name} drawn from {block_run.folder}: {sum(s.power_mw for s in moved):.3f} mW, "
                             f"the run states {block_run.power_mw:.3f} mW")

        # A parent run counts a block with its own run's power only where it finds that run, and else at
        # 0 mW. Its power_mw then leaves the blocks out, so --uncounted-blocks adds their runs to the check.
        expected = run.power_mw
        added = []
        for cell, (block_run, _, _) in blocks.items():
            count = sum(1 for _, outline_cell, _, _ in outlines if outline_cell == cell)
            if cell in run.counted:
                if abs(run.counted[cell] - block_run.power_mw) > TOLERANCE * block_run.power_mw:
                    raise InputError(f"the run counts each {cell} with {run.counted[cell]:g} mW, "
                                     f"and {block_run.folder} states {block_run.power_mw:.3f} mW")
                notes.append(f"the run counts each {cell} with {run.counted[cell]:g} mW, as {block_run.folder} states")
            elif args.uncounted_blocks:
                expected += count * block_run.power_mw
                added.append(cell)
                notes.append(f"the run counts {cell} at 0 mW, so its {count} instances are checked against "
                             f"{block_run.folder} instead")
            else:
                notes.append(f"the run counts {cell} at 0 mW, and its power_mw leaves the {count} instances out")

        die = layout.die
        shape = (int(math.ceil((die[3] - die[1]) / args.step - 1e-9)),
                 int(math.ceil((die[2] - die[0]) / args.step - 1e-9)))
        grid = np.zeros(shape)
        deposit(grid, sources, die, args.step)
    except (InputError, OSError) as error:
        print(f"power_map: error: {error}", file=sys.stderr)
        return 1

    # totals
    drawn = float(grid.sum())
    print(f"level {layout.design}, run {run.folder} (power check {run.status})")
    for note in notes:
        print(f"  {note}")
    groups = {}
    for source in sources:
        key = (source.block or layout.design, source.kind)
        groups[key] = groups.get(key, 0.0) + source.power_mw
    print(f"drawn {drawn:.3f} mW, the run states {run.power_mw:.3f} mW")
    for owner in [layout.design] + list(blocks):
        count = sum(1 for _, cell, _, _ in outlines if cell == owner)
        print(f"  {owner + (f' x{count}' if count else ''):<15} cells {groups.get((owner, 'cell'), 0.0):8.3f} mW, "
              f"fixed SRAM {groups.get((owner, 'macro'), 0.0):7.3f} mW")

    # largest bins
    density = grid / bin_areas(shape, die, args.step)
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    print(f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, {shape[1]} x {shape[0]} bins of {args.step:g} um, "
          f"mean {drawn / die_area:.5f} mW/um2")
    rects = np.array([source.rect for source in sources], dtype=float)

    def describe(flat):
        row, column = np.unravel_index(flat, shape)
        box = (column * args.step, row * args.step, (column + 1) * args.step, (row + 1) * args.step)
        name, cell, share = leading_instance(sources, rects, box)
        text = (f"{density[row, column]:.5f} mW/um2 in ({box[0]:g}, {box[1]:g}) to ({box[2]:g}, {box[3]:g}) um, "
                f"{grid[row, column]:.4f} mW, mostly {name} ({cell}, {share:.4f} mW)")
        return name, text

    print(f"largest bin {describe(int(np.argmax(density)))[1]}")

    macro_cells = {source.cell for source in sources if source.kind == "macro"}
    macros = [box for _, cell, box, _ in outlines if cell in macro_cells]
    for name, cell, (x0, y0, x1, y1), _ in sorted(outlines, key=lambda item: item[0]):
        if cell in macro_cells:
            power = sum(source.power_mw for source in sources if source.name == name)
            print(f"  SRAM {name} ({cell}) {power:.3f} mW, {power / ((x1 - x0) * (y1 - y0)):.5f} mW/um2")

    print("largest bins outside the SRAM macros, one per leading instance:")
    free = ~covered(shape, macros, args.step)
    leaders = set()
    for flat in np.argsort(np.where(free, density, -1.0), axis=None)[::-1]:
        if len(leaders) >= args.worst or not free.flat[flat]:
            break
        name, text = describe(flat)
        if name not in leaders:
            leaders.add(name)
            print(f"  {text}")

    scale = args.scale or float(density.max())
    clipped = int(np.count_nonzero(density > scale))
    print(f"colour scale 0 to {scale:g} mW/um2 ({'given' if args.scale else 'the largest bin'}), "
          f"{clipped} bins above it drawn at full red")

    reference = "the run's power_mw" + "".join(f" and the {cell} runs" for cell in added)
    difference = abs(drawn - expected) / expected
    if difference > TOLERANCE:
        print(f"FAIL drawn total {drawn:.3f} mW is {100 * difference:.2f} % from {reference}, {expected:.3f} mW "
              f"(at most {100 * TOLERANCE:g} %)")
        return 1
    print(f"PASS drawn total within {100 * difference:.3f} % of {reference}, {expected:.3f} mW")

    if args.png:
        fixed = ", ".join(f"{value:g} mW per {cell}" for cell, value in sorted(macro_mw.items()))
        caption = (f"{layout.design} {args.label} power density in mW/um2, {args.step:g} um bins, "
                   f"colour 0 to {scale:g} (above drawn red), total {drawn:.2f} mW. Cells from {run.folder}. "
                   f"Fixed SRAM power not in instances.tsv ({fixed}, power.macro_mw) is spread evenly over "
                   f"each macro's outline.")
        for cell, (block_run, _, _) in blocks.items():
            caption += (f" Each {cell} is drawn from the instances of {block_run.folder} at its place and "
                        f"orientation, with its own macros' fixed power.")
            if cell in added:
                caption += f" The level's run counted {cell} at 0 mW, so the total is not that of one run."
        caption += " White lines are macro and block outlines."
        write_png(args.png, picture(density, scale, outlines, args.step, args.pixels), caption.replace("  ", " "))
        print(f"caption: {caption.replace('  ', ' ')}")
        print(f"map written to {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
