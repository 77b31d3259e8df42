#!/usr/bin/env python3
import glob
import gzip
import os
import re
import sys

import outline

# TARGETS
TOP_LAYER = {"ewu_lane": "M6", "ewu_collector": "M6", "ewu": "M7"}
MACRO_HALO = 0.54
UNTURNED = {"N", "FN", "FS"}
# Chains by scan bit, in groups that shift on one clock and share its flops evenly. At the top,
# bits 0 to 17 pass through the partitions (lane i takes bits 4i to 4i+3, the collector 16 and 17).
CHAINS = {
    "ewu_lane": [[0, 1, 2, 3]],
    "ewu_collector": [[0, 1]],
    "ewu": [[18, 19], [20]],
}
PARTITION_BITS = {**{b: (f"u_lane{b // 4}", b % 4) for b in range(16)}, 16: ("u_collector", 0), 17: ("u_collector", 1)}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")


def read_sizes(extra):
    sizes = {}
    blocks = set()
    outputs = {}
    for path in glob.glob(os.path.join(PLATFORM, "lef", "*.lef")) + extra:
        master = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    pin = None
                elif words[0] == "CLASS" and master and words[1] == "BLOCK":
                    blocks.add(master)
                elif words[0] == "SIZE" and master:
                    sizes[master] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin and words[1] == "OUTPUT":
                    outputs.setdefault(master, set()).add(pin)
    return sizes, blocks, outputs


def read_def(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    design = re.search(r"^DESIGN (\S+) ;", text, re.M).group(1)
    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [float(v) / scale for v in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (float(v) for v in match.groups())
        rows.append((x / scale, y / scale, (x + count_x * max(step_x, 1)) / scale, (y + count_y * max(step_y, 1)) / scale))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    components = []
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if place:
            components.append((name, master, float(place.group(2)) / scale, float(place.group(3)) / scale, place.group(4)))
        else:
            components.append((name, master, None, None, None))
    pins = []
    if "\nPINS" in text:
        section = text[text.index("\nPINS"):text.index("END PINS")]
        for match in re.finditer(r"^\s*- (\S+) \+ NET \S+(.*?);", section, re.M | re.S):
            name, rest = match.groups()
            if re.search(r"\+ USE (POWER|GROUND)", rest):
                continue
            layer = re.search(r"\+ LAYER (\S+)", rest)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
            pins.append((name, layer.group(1) if layer else None,
                         float(place.group(1)) / scale if place else None, float(place.group(2)) / scale if place else None))
    nets = {}
    if "\nNETS" in text:
        section = text[text.index("\nNETS"):text.index("END NETS")]
        for match in re.finditer(r"^\s*- (\S+)([^;+]*)", section, re.M):
            nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
    return design, die, rows, components, pins, nets


def footprint(master, x, y, orientation, sizes):
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def pin_side(pin, die):
    name, layer, x, y = pin
    distances = {"west": abs(x - die[0]), "east": abs(die[2] - x), "south": abs(y - die[1]), "north": abs(die[3] - y)}
    return min(distances, key=distances.get)


def expected_side(design, name, y, die):
    if design == "ewu_lane":
        return "east" if name.startswith("out_") else "west"
    if design == "ewu_collector":
        return "east" if name.startswith("east_") else "west"
    if design == "ewu":
        if name.startswith(("west_", "clk", "rst_n")):
            return "west"
        if name.startswith("east_"):
            return "east"
        if name.startswith(("ring_clk", "ring_rst_n", "ring_in")):
            return "north"
        chain = re.match(r"scan_(in|out)\[(\d+)\]$", name)
        if chain and int(chain.group(2)) < 16:
            return "west"
        return "south"
    return None


def check_chains(label, design, components, nets, outputs, blocks):
    """Follow each chain back from its scan output to its scan input, through buffers and partitions."""
    failures = []
    masters = {c[0]: c[1] for c in components}
    pin_net = {}
    driver = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                if pin.startswith("scan_in") or pin.split("[")[0] in ("scan_en", "test_mode"):
                    driver[net] = ("PIN", pin)
                continue
            pin_net[(inst, pin)] = net
            if pin in outputs.get(masters.get(inst), ()):
                driver[net] = (inst, pin)
    port_net = {pin: net for net, connections in nets.items() for inst, pin in connections if inst == "PIN"}
    scan_flops = {c[0] for c in components if c[1].startswith("SDFH")}
    groups = CHAINS.get(design, [])
    expected = sorted(bit for group in groups for bit in group)
    if design == "ewu":
        expected = sorted(expected + list(PARTITION_BITS))
    found = sorted(int(m.group(1)) for m in (re.match(r"scan_out\[(\d+)\]$", p) for p in port_net) if m)
    if found != expected:
        failures.append(f"{label}: scan outputs {found}, expected {expected}")
    seen = {}
    lengths = {}
    for bit in expected:
        net = port_net.get(f"scan_out[{bit}]")
        flops = 0
        partitions = []
        end = None
        steps = 0
        while net is not None and steps < 100000:
            steps += 1
            source = driver.get(net)
            if source is None:
                failures.append(f"{label}: chain {bit} has an undriven net {net}")
                break
            inst, pin = source
            if inst == "PIN":
                end = pin
                break
            master = masters.get(inst, "")
            if inst in scan_flops and pin == "QN":
                flops += 1
                if inst in seen:
                    failures.append(f"{label}: flop {inst} is on chains {seen[inst]} and {bit}")
                    break
                seen[inst] = bit
                net = pin_net.get((inst, "SI"))
            elif master in blocks and pin.startswith("scan_out["):
                partitions.append((inst, int(pin[9:-1])))
                net = pin_net.get((inst, "scan_in" + pin[8:]))
            elif pin == "Y" and (inst, "A") in pin_net and re.match(r"(BUF|INV|HB)", master):
                net = pin_net.get((inst, "A"))
            else:
                failures.append(f"{label}: chain {bit} passes through {inst} ({master} {pin})")
                break
        if end is None:
            if not failures or not failures[-1].startswith(f"{label}: chain {bit}"):
                failures.append(f"{label}: chain {bit} does not reach a scan input")
            continue
        if end != f"scan_in[{bit}]":
            failures.append(f"{label}: chain {bit} starts at {end}")
        if design == "ewu" and bit in PARTITION_BITS:
            if partitions != [PARTITION_BITS[bit]] or flops:
                failures.append(f"{label}: chain {bit} passes {partitions} and {flops} flops, expected {PARTITION_BITS[bit]} alone")
        elif partitions:
            failures.append(f"{label}: chain {bit} passes partitions {partitions}")
        lengths[bit] = flops
    missing = len(scan_flops) - len(seen)
    if missing:
        failures.append(f"{label}: {missing} of {len(scan_flops)} scan flops on no chain")
    for group in groups:
        counts = [lengths.get(bit, 0) for bit in group]
        if max(counts) - min(counts) > 1:
            failures.append(f"{label}: chains {group} hold {counts} flops, more than one apart")
    own = ", ".join(f"{bit}: {lengths[bit]}" for group in groups for bit in group if bit in lengths)
    print(f"{label}: {len(expected)} chains, {len(seen)} of {len(scan_flops)} scan flops stitched ({own})")
    return failures


def check(path, sizes, blocks, outputs, views):
    # PATH is the placed DEF, or PLACED,STITCHED where the chains are stitched after placement
    path, _, chains_path = path.partition(",")
    failures = []
    design, die, rows, components, pins, nets = read_def(path)
    label = f"{design} ({path})"
    if not rows:
        return [f"{label}: no rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))

    # PLACEMENT AND UTILIZATION
    unplaced = [c[0] for c in components if c[2] is None]
    if unplaced:
        failures.append(f"{label}: {len(unplaced)} instances unplaced, first {unplaced[0]}")
    unknown = sorted({c[1] for c in components if c[1] not in sizes})
    if unknown:
        failures.append(f"{label}: no LEF size for {', '.join(unknown[:5])}")
    try:
        utilization = outline.measure(outline.read_def(path, *views), views[0])["utilization"]
    except (outline.InputError, KeyError) as error:
        failures.append(f"{label}: utilization not measured, {error}")
    else:
        result = outline.utilization_result(design, utilization)
        print(f"{label}: utilization {utilization:.2f}%")
        if result is not None and not result[1]:
            failures.append(f"{result[0]} ({path})")

    # MACRO ORIENTATION AND KEEP-OUTS
    macros = [c for c in components if c[1] in blocks and c[2] is not None]
    for name, master, x, y, orientation in macros:
        if orientation not in UNTURNED:
            failures.append(f"{label}: macro {name} turned to {orientation}; only N, FN and FS (mirrored) are allowed")
    halos = []
    for name, master, x, y, orientation in macros:
        left, bottom, right, top = footprint(master, x, y, orientation, sizes)
        if left < core[0] - 1e-6 or bottom < core[1] - 1e-6 or right > core[2] + 1e-6 or top > core[3] + 1e-6:
            failures.append(f"{label}: macro {name} leaves the core")
        halos.append((name, left - MACRO_HALO, bottom - MACRO_HALO, right + MACRO_HALO, top + MACRO_HALO))
    intruders = 0
    for name, master, x, y, orientation in components:
        if master in blocks or x is None or master not in sizes or master.startswith("TAPCELL"):
            continue
        left, bottom, right, top = footprint(master, x, y, orientation, sizes)
        for macro, h_left, h_bottom, h_right, h_top in halos:
            if left < h_right - 1e-6 and right > h_left + 1e-6 and bottom < h_top - 1e-6 and top > h_bottom + 1e-6:
                intruders += 1
                if intruders <= 3:
                    failures.append(f"{label}: cell {name} inside the keep-out of {macro}")
                break
    if intruders > 3:
        failures.append(f"{label}: {intruders} cells inside macro keep-outs in all")
    print(f"{label}: {len(macros)} macros, {intruders} cells in keep-outs")

    # PINS
    top_layer = TOP_LAYER.get(design, "M7")
    for pin in pins:
        name, layer, x, y = pin
        if x is None:
            failures.append(f"{label}: pin {name} not placed")
            continue
        if layer not in LAYERS or LAYERS.index(layer) > LAYERS.index(top_layer):
            failures.append(f"{label}: pin {name} on {layer}, above {top_layer}")
        side = expected_side(design, name, y, die)
        if side and pin_side(pin, die) != side:
            failures.append(f"{label}: pin {name} on the {pin_side(pin, die)} edge, expected {side}")
    print(f"{label}: {len(pins)} pins checked against their edges and {top_layer}")

    # SCAN CHAINS AND ROUTED LAYERS
    if chains_path:
        chains_design, _, _, chains_components, _, chains_nets = read_def(chains_path)
        if chains_design != design:
            failures.append(f"{label}: {chains_path} describes {chains_design}")
        else:
            failures += check_chains(f"{design} ({chains_path})", design, chains_components, chains_nets, outputs, blocks)
    else:
        failures += check_chains(label, design, components, nets, outputs, blocks)
    failures += check_guides(path, design)
    return failures


def check_routing_layers(paths):
    """The flow's layer settings: a literal top layer, or one taken from a dictionary by level."""
    failures = []
    settings = 0
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        levels = re.search(r"dict get \{((?:\s*\w+ M\d)+)\s*\} \$level", text)
        table = dict(zip(*[iter(levels.group(1).split())] * 2)) if levels else {}
        for match in re.finditer(r"set_routing_layers\s+-signal\s+(M\d)-(\S+)", text):
            settings += 1
            named = re.search(r"^set " + re.escape(match.group(2).lstrip("$")) + r" (M\d)\s*$", text, re.M)
            if match.group(2).startswith("M"):
                tops = {"every level": match.group(2)}
            elif named:
                tops = {"every level": named.group(1)}
            else:
                tops = table
            if not tops:
                failures.append(f"{path}: top routing layer {match.group(2)} not found")
            for level, layer in tops.items():
                limit = "M7" if level == "top" else "M6"
                if LAYERS.index(layer) > LAYERS.index(limit):
                    failures.append(f"{path}: {level} routes signals up to {layer}, above {limit}")
    if not settings:
        failures.append("flow: no set_routing_layers found")
    return failures


def check_guides(def_path, design):
    """The global route's guides beside the placed DEF stay at or below the level's top layer."""
    path = os.path.join(os.path.dirname(def_path), "groute.guide")
    top_layer = TOP_LAYER.get(design, "M7")
    if not os.path.exists(path):
        return [f"{design}: no global route guides at {path}"]
    used = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 5:
                used.add(words[4])
    if not used:
        return [f"{design}: no guides in {path}"]
    highest = max(used, key=LAYERS.index)
    print(f"{design} ({path}): global route uses {min(used, key=LAYERS.index)} to {highest}")
    if LAYERS.index(highest) > LAYERS.index(top_layer):
        return [f"{design}: global route uses {highest}, above {top_layer}"]
    return []


def main():
    arguments = sys.argv[1:]
    extra = [arguments[i + 1] for i, word in enumerate(arguments[:-1]) if word == "--lef"]
    paths = [word for i, word in enumerate(arguments) if word != "--lef" and (i == 0 or arguments[i - 1] != "--lef")]
    if not paths:
        print("usage: check_floorplan.py [--lef LEF]... DEF[,STITCHED_DEF]...")
        return 2
    missing_lefs = [path for path in extra if not os.path.exists(path)]
    if missing_lefs:
        print("FAIL missing LEF " + ", ".join(missing_lefs))
        return 1
    sizes, blocks, outputs = read_sizes(extra)
    try:
        views = outline.read_lefs(glob.glob(os.path.join(PLATFORM, "lef", "*.lef")) + extra)
    except outline.InputError as error:
        print(f"FAIL {error}")
        return 1
    failures = []
    for path in paths:
        missing = [part for part in path.split(",") if not os.path.exists(part)]
        if missing:
            failures += [f"{part}: missing" for part in missing]
            continue
        failures += check(path, sizes, blocks, outputs, views)
    failures += check_routing_layers(sorted(glob.glob("flow/*.tcl")))
    for failure in failures:
        print("FAIL " + failure)
    print("floorplan checks: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
