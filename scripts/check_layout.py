#!/usr/bin/env python3
# ============================================================================
# check_layout.py - placed level against its floorplan and scan targets
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

TAP_MASTER = re.compile(r"^TAPCELL")
FILL_MASTER = re.compile(r"^(FILLER|DECAP)")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d")
LOCKUP = re.compile(r"^DLLx")
TAP_REACH = 30.0
TRACK_PITCH_M4 = 0.048
CHAIN_SPREAD = 1.10
DEF_ORIENT = {"R0": "N", "R180": "S", "MX": "FS", "MY": "FN", "R90": "W", "R270": "E"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

# ------------------------------------------------------------------ targets
# Edge of each port group, orientation of each macro, and the level's
# layers, by level.
PLAN = {
    "mls_slice": {
        "edges": [
            (r"^desc_", "west"),
            (r"^(scan_in|scan_out|scan_en|test_mode)", "south"),
            (r"^(VDD|VSS)$", None),
            (r".", "east"),
        ],
        "macros": {r"^fakeram": "MY"},
        "west_third": r"^fakeram",
        "south_flush": r"^fakeram",
        "signal_top": "M6",
        "supply_top": "M6",
        # The kept outline takes each netlist at the utilization it gives,
        # up to the 60% at which the outline writer stops. The routed
        # bound is the 64% of the own utilization check.
        "utilization": (0.53, 0.60),
        "placed_utilization_max": 0.64,
    },
    "jacinth_mls": {
        "edges": [
            (r"^desc\d_", "west"),
            (r"^(out\d_|fb\d_|st\d_|clk_core|rst_core_n)", "east"),
            (r"^(ahb_|clk_fabric|rst_fabric_n)", "north"),
            (r"^(scan_|test_mode|tck|tms|tdi|tdo|trst_n)", "south"),
            (r"^(VDD|VSS)$", None),
        ],
        "macros": {r"^mls_slice$": "R0", r"^fakeram": "MY"},
        "signal_top": "M7",
        "supply_top": "M9",
        "channel_max": 12.0,
        "aspect": (1.4, 1.6),
    },
}


# ==================================================================== parsing
def read_lef_sizes(files):
    sizes = {}
    for lef in files:
        name = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


def statements(text, section):
    body = re.search(r"^%s \d+ ;(.*?)^END %s" % (section, section), text, re.M | re.S)
    if not body:
        return []
    return [s.strip() for s in body.group(1).split(";") if s.strip().startswith("-")]


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    components = {}
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        components[words[1]] = {
            "master": words[2],
            "status": match.group(1) if match else "UNPLACED",
            "x": float(match.group(2)) / units if match else None,
            "y": float(match.group(3)) / units if match else None,
            "orient": match.group(4) if match else None,
        }

    pins = {}
    for statement in statements(text, "PINS"):
        name = statement.split()[1]
        layers = re.findall(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", statement)
        pins[name] = {
            "layers": layers,
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
        }

    nets = {}
    for statement in statements(text, "NETS"):
        name = statement.split()[1]
        # Connections stand before the first property; the routed wires
        # after it hold coordinates in the same brackets.
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", re.split(r"\s\+\s", statement, 1)[0])

    special_layers = set(re.findall(r"(?:ROUTED|NEW|FIXED) (M\d)", "\n".join(statements(text, "SPECIALNETS"))))
    signal_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d)", "\n".join(statements(text, "NETS"))))
    rows = [float(v) / units for v in re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+)", text, re.M)]
    core = (min(rows), max(rows) + 0.27) if rows else (die[1], die[3])
    return {"die": die, "core_ly": core[0], "core_uy": core[1], "components": components, "pins": pins, "nets": nets,
            "special_layers": special_layers, "signal_layers": signal_layers}


def read_make_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_outline(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"set ::outline\((\w+)\) (\S+)", line)
        if match:
            values[match.group(1)] = float(match.group(2))
    return values


# ===================================================================== checks
class Checker:
    def __init__(self):
        self.failures = []
        self.passes = []

    def rule(self, condition, name, detail):
        (self.passes if condition else self.failures).append(f"{name}: {detail}")


def box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def edge_of(pin, die):
    lx, ly, ux, uy = die
    distances = {"west": abs(pin["x"] - lx), "east": abs(ux - pin["x"]),
                 "south": abs(pin["y"] - ly), "north": abs(uy - pin["y"])}
    return min(distances, key=distances.get)


def trace_chains(design, scan_ports):
    """Follow each chain from its scan_in port over SI and QN to a scan_out
    port, through buffers, the inverter pairs of repair, lockups and the
    scan ports of hardened blocks."""
    loads = defaultdict(list)
    net_of = {}
    block_pins = defaultdict(dict)
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            loads[net].append((inst, pin))
            net_of[(inst, pin)] = net
            block_pins[inst][pin.replace("\\", "")] = net
    components = design["components"]

    def successor(net):
        """The next chain element behind a net, also behind repair buffers,
        delay cells and inverter pairs: only an element reached through an
        even number of inverters counts."""
        frontier, visited = [(net, 0)], set()
        for _ in range(64):
            following = []
            for current, inverted in frontier:
                if (current, inverted) in visited:
                    continue
                visited.add((current, inverted))
                for inst, pin in loads[current]:
                    master = components.get(inst, {}).get("master", "")
                    if pin == "A" and master.startswith(("BUF", "HB", "INV")):
                        following.append((net_of.get((inst, "Y")), inverted ^ master.startswith("INV")))
                        continue
                    if inverted:
                        continue
                    block_pin = re.fullmatch(r"scan_in\[(\d+)\]", pin.replace("\\", ""))
                    if inst == "PIN" and pin.startswith("scan_out"):
                        return ("end", pin)
                    if pin == "SI" and SCAN_FLOP.match(master):
                        return ("flop", net_of.get((inst, "QN")))
                    if pin == "D" and LOCKUP.match(master):
                        return ("lockup", net_of.get((inst, "Q")))
                    if block_pin and inst != "PIN":
                        number = int(block_pin.group(1))
                        return ("block", (inst, number), block_pins[inst].get(f"scan_out[{number}]"))
            frontier = [(n, parity) for n, parity in following if n]
        return None

    chains = []
    for index in range(scan_ports):
        net = net_of.get(("PIN", f"scan_in[{index}]"))
        chain = {"flops": 0, "segments": [], "end": None}
        seen = set()
        while net and net not in seen:
            seen.add(net)
            step = successor(net)
            if step is None:
                break
            if step[0] == "end":
                chain["end"] = step[1]
                break
            if step[0] == "flop":
                chain["flops"] += 1
                net = step[1]
            elif step[0] == "lockup":
                net = step[1]
            else:
                chain["segments"].append(step[1])
                net = step[2]
        chains.append(chain)
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(PLAN))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--block-def", help="placed DEF of the hardened block, for its chains")
    parser.add_argument("--block-chains", type=int, default=0, help="scan chains of the hardened block")
    args = parser.parse_args()

    plan = PLAN[args.level]
    sizes = read_lef_sizes(args.lef)
    design = read_def(args.def_file)
    settings = read_make_settings(args.config)
    outline = read_outline(args.outline)
    check = Checker()
    lx, ly, ux, uy = design["die"]
    die_width, die_height = ux - lx, uy - ly
    components = design["components"]
    core_ly = design["core_ly"]

    macros = {name: c for name, c in components.items()
              if c["master"] in sizes and sizes[c["master"]][1] > 0.27 + 1e-6}
    cells = {name: c for name, c in components.items() if name not in macros}

    # ------------------------------------------------------------ placement
    unplaced = [name for name, c in components.items() if c["status"] == "UNPLACED"]
    check.rule(not unplaced, "placed", f"{len(unplaced)} instances without a place")

    # --------------------------------------------------------- utilization
    cell_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in cells.values()
                    if c["master"] in sizes and not FILL_MASTER.match(c["master"]))
    macro_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in macros.values())
    placed_utilization = (cell_area + macro_area) / (die_width * (design["core_uy"] - core_ly))
    if "utilization" in plan:
        low, high = plan["utilization"]
        check.rule(low <= outline["utilization"] <= high, "floorplan utilization",
                   f"{outline['utilization']:.3f} from the netlist, target {low:.2f} to {high:.2f}")
        check.rule(placed_utilization <= plan["placed_utilization_max"], "placed utilization",
                   f"{placed_utilization:.3f}, at most {plan['placed_utilization_max']:.2f}")
    if "aspect" in plan:
        low, high = plan["aspect"]
        aspect = die_height / die_width
        check.rule(low <= aspect <= high, "aspect", f"height over width {aspect:.2f}, target {low} to {high}")

    # --------------------------------------------------------------- macros
    for name, macro in sorted(macros.items()):
        for pattern, orient in plan["macros"].items():
            if re.search(pattern, macro["master"]):
                check.rule(macro["orient"] == DEF_ORIENT[orient], "macro orientation",
                           f"{name} is {macro['orient']}, wanted {orient}")
        check.rule(macro["status"] in ("FIXED", "FIRM", "COVER"), "macro fixed", f"{name} is {macro['status']}")
        mlx, mly, mux, muy = box(macro, sizes)
        check.rule(mlx >= lx and mly >= ly and mux <= ux and muy <= uy, "macro inside die", name)
        if "west_third" in plan and re.search(plan["west_third"], macro["master"]):
            check.rule(mux <= lx + die_width / 3 + 1e-3, "macro in west third",
                       f"{name} ends at x={mux:.3f}, third at {lx + die_width / 3:.3f}")
        if "south_flush" in plan and re.search(plan["south_flush"], macro["master"]):
            # The placer sets each macro's pins on the M4 tracks, which may lift
            # it by less than one track pitch.
            check.rule(0 <= mly - core_ly < TRACK_PITCH_M4, "macro flush south",
                       f"{name} at y={mly:.3f}, core from {core_ly:.3f}")

    # ----------------------------------------------------------- keep-outs
    # No standard cell may overlap a macro or a hardened block.
    macro_boxes = [box(m, sizes) for m in macros.values()]
    overlaps = 0
    for cell in cells.values():
        if cell["master"] not in sizes or cell["x"] is None:
            continue
        clx, cly, cux, cuy = box(cell, sizes)
        for mlx, mly, mux, muy in macro_boxes:
            if clx < mux - 1e-3 and mlx < cux - 1e-3 and cly < muy - 1e-3 and mly < cuy - 1e-3:
                overlaps += 1
    check.rule(overlaps == 0, "keep-outs", f"{overlaps} cells over macros")

    # Every tap-bearing row piece keeps its cells within reach of a tap.
    taps_by_row = defaultdict(list)
    for cell in cells.values():
        if TAP_MASTER.match(cell["master"]) and cell["x"] is not None:
            taps_by_row[round(cell["y"], 3)].append(cell["x"])
    far = 0
    for cell in cells.values():
        if TAP_MASTER.match(cell["master"]) or cell["x"] is None:
            continue
        row_taps = taps_by_row.get(round(cell["y"], 3), [])
        near = [abs(cell["x"] - t) for t in row_taps]
        if not near or min(near) > TAP_REACH:
            far += 1
    check.rule(far == 0, "tap reach", f"{far} cells beyond {TAP_REACH} um of a tap in their row")

    # ------------------------------------------------------------ pin sides
    wrong = []
    for name, pin in sorted(design["pins"].items()):
        if pin["x"] is None:
            continue
        for pattern, edge in plan["edges"]:
            if re.search(pattern, name):
                if edge and edge_of(pin, design["die"]) != edge:
                    wrong.append(f"{name} on {edge_of(pin, design['die'])}, wanted {edge}")
                break
    check.rule(not wrong, "pin sides", "; ".join(wrong[:5]) + (f" and {len(wrong) - 5} more" if len(wrong) > 5 else ""))

    # ------------------------------------------------------- routing layers
    top = settings.get("MAX_ROUTING_LAYER")
    check.rule(top == plan["signal_top"], "routing layers", f"MAX_ROUTING_LAYER {top}, wanted {plan['signal_top']}")
    signal_limit = LAYER_ORDER.index(plan["signal_top"])
    pin_layers = {layer for name, pin in design["pins"].items()
                  if not re.match(r"^(VDD|VSS)$", name) for layer in pin["layers"]}
    high_pins = [layer for layer in pin_layers if LAYER_ORDER.index(layer) > signal_limit]
    check.rule(not high_pins, "pin layers", f"signal pins on {sorted(pin_layers)}")
    high_signal = [layer for layer in design["signal_layers"] if LAYER_ORDER.index(layer) > signal_limit]
    check.rule(not high_signal, "signal wires", f"signal wiring on {sorted(design['signal_layers'])}")
    supply_limit = LAYER_ORDER.index(plan["supply_top"])
    high_supply = [layer for layer in design["special_layers"] if LAYER_ORDER.index(layer) > supply_limit]
    check.rule(not high_supply, "supply layers", f"supply wiring on {sorted(design['special_layers'])}")

    # ------------------------------------------------------------ channels
    if "channel_max" in plan:
        blocks = sorted((box(m, sizes) for m in macros.values() if m["master"] == "mls_slice"),
                        key=lambda b: b[1])
        gaps = [blocks[i + 1][1] - blocks[i][3] for i in range(len(blocks) - 1)]
        check.rule(all(g <= plan["channel_max"] + 1e-3 for g in gaps), "channels",
                   "between slices " + ", ".join(f"{g:.2f}" for g in gaps) + " um")
        check.rule(all(abs(b[0] - blocks[0][0]) < 1e-3 for b in blocks), "slice column",
                   "west edges " + ", ".join(f"{b[0]:.3f}" for b in blocks))

    # ---------------------------------------------------------------- scan
    chain_count = int(settings.get("SCAN_CHAINS", "0"))
    block_chains = {}
    if args.block_def:
        block = trace_chains(read_def(args.block_def), args.block_chains)
        block_chains = {number: c["flops"] for number, c in enumerate(block) if c["end"]}
        check.rule(len(block_chains) == args.block_chains, "block chain count",
                   f"{len(block_chains)} of {args.block_chains} chains traced in {args.block_def}")
    chains = trace_chains(design, chain_count)
    ended = [c for c in chains if c["end"]]
    check.rule(len(ended) == chain_count, "chain count",
               f"{len(ended)} chains reach a scan_out port, {chain_count} planned")
    if ended:
        lengths = [c["flops"] + sum(block_chains.get(number, 0) for _, number in c["segments"])
                   for c in ended]
        mean = sum(lengths) / len(lengths)
        check.rule(max(lengths) <= CHAIN_SPREAD * mean, "chain balance",
                   f"lengths {min(lengths)} to {max(lengths)}, mean {mean:.1f}, at most {CHAIN_SPREAD:.0%} of it")
        scan_flops = sum(1 for c in cells.values() if SCAN_FLOP.match(c["master"]))
        stitched = sum(c["flops"] for c in ended)
        check.rule(stitched == scan_flops, "chain coverage", f"{stitched} of {scan_flops} scan flops on chains")
        if block_chains:
            used = [number for c in ended for _, number in c["segments"]]
            blocks = sum(1 for m in macros.values() if m["master"] == "mls_slice")
            check.rule(len(used) == blocks * len(block_chains), "block chains",
                       f"{len(used)} partition chains passed, {blocks * len(block_chains)} expected")

    # -------------------------------------------------------------- verdict
    for line in check.passes:
        print(f"pass  {line}")
    for line in check.failures:
        print(f"FAIL  {line}")
    print(f"{args.level}: {len(check.passes)} passed, {len(check.failures)} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
