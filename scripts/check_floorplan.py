#!/usr/bin/env python3
import glob
import gzip
import os
import re
import sys

# TARGETS
UTILIZATION = {"ewu_lane": 0.63, "ewu_collector": 0.62}
TOP_LAYER = {"ewu_lane": "M6", "ewu_collector": "M6", "ewu": "M7"}
MACRO_HALO = 0.54
UPRIGHT = {"N", "FN"}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")


def read_sizes():
    sizes = {}
    blocks = set()
    for path in glob.glob(os.path.join(PLATFORM, "lef", "*.lef")):
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif words[0] == "CLASS" and master and words[1] == "BLOCK":
                    blocks.add(master)
                elif words[0] == "SIZE" and master:
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes, blocks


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
    return design, die, rows, components, pins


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
    return None


def check(path, sizes, blocks):
    failures = []
    design, die, rows, components, pins = read_def(path)
    label = f"{design} ({path})"
    if not rows:
        return [f"{label}: no rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # PLACEMENT AND UTILIZATION
    unplaced = [c[0] for c in components if c[2] is None]
    if unplaced:
        failures.append(f"{label}: {len(unplaced)} instances unplaced, first {unplaced[0]}")
    unknown = sorted({c[1] for c in components if c[1] not in sizes})
    if unknown:
        failures.append(f"{label}: no LEF size for {', '.join(unknown[:5])}")
    area = sum(sizes[c[1]][0] * sizes[c[1]][1] for c in components if c[1] in sizes and not c[1].startswith(("FILLER", "DECAP")))
    utilization = area / core_area
    target = UTILIZATION.get(design)
    print(f"{label}: utilization {100 * utilization:.1f}% (target {100 * target:.0f}%)" if target else
          f"{label}: utilization {100 * utilization:.1f}%")
    if target and utilization > target:
        failures.append(f"{label}: utilization {100 * utilization:.1f}% over {100 * target:.0f}%")

    # MACRO ORIENTATION AND KEEP-OUTS
    macros = [c for c in components if c[1] in blocks and c[2] is not None]
    for name, master, x, y, orientation in macros:
        if orientation not in UPRIGHT:
            failures.append(f"{label}: macro {name} turned to {orientation}; only N and FN (mirrored) are allowed")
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
    return failures


def check_routing_layers(paths):
    failures = []
    for path in paths:
        with open(path) as handle:
            for match in re.finditer(r"set_routing_layers\s+-signal\s+(M\d)-(M\d)", handle.read()):
                if LAYERS.index(match.group(2)) > LAYERS.index("M6"):
                    failures.append(f"{path}: partitions route signals up to {match.group(2)}, above M6")
    return failures


def main():
    if len(sys.argv) < 2:
        print("usage: check_floorplan.py DEF...")
        return 2
    sizes, blocks = read_sizes()
    failures = []
    for path in sys.argv[1:]:
        if not os.path.exists(path):
            failures.append(f"{path}: missing")
            continue
        failures += check(path, sizes, blocks)
    failures += check_routing_layers(sorted(glob.glob("flow/*.tcl")))
    for failure in failures:
        print("FAIL " + failure)
    print("floorplan checks: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
