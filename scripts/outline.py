#!/usr/bin/env python3
import argparse
import math
import os
import sys

# TARGETS
# Utilization counts cells, taps and macros over the core, without fillers and decaps, and must lie
# within one point of the target. scripts/check_floorplan.py holds the globally routed layouts to the
# same rule through utilization_result.
UTILIZATION = {"ewu_lane": 63.0, "ewu_collector": 62.0}
UTILIZATION_TOLERANCE = 1.0  # points
UTILIZATION_KEYS = {"ewu_lane": "utilization-lane", "ewu_collector": "utilization-collector"}
CHANNEL_LIMIT = 12.0  # um
ASPECT = 1.5  # west to east over north to south
LANES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]
COLLECTOR = "u_collector"

# FLOOR PLAN RULES
# The flow's grids and least strips, as the floor plan scripts set them.
SITE_WIDTH = 0.054
MACRO_GRID_X = 0.432
DIE_GRID_Y = 2.16
PARTITION_GRID_X = 1.728
PARTITION_GRID_Y = 8.64
LEAST_EAST_STRIP = 5.832
LEAST_CHANNEL = 4.32
LEAST_NORTH_SOUTH_STRIP = PARTITION_GRID_Y
# The die that the specification fixes at RTL freeze
DIE = (463.32, 308.88)

# The die height is snapped to 2.16 um and the width taken as 1.5 times that, which lands on the site
# grid, so the flow's die is 3:2 to the database unit. A die whose width was snapped to the site grid
# on its own can miss 1.5 times its height by up to one site, so that is the tolerance on the width.
ASPECT_TOLERANCE = SITE_WIDTH

TAP_CLASSES = {"WELLTAP"}
FILL_CLASSES = {"SPACER"}
FILL_PREFIXES = ("FILLER", "DECAP")


class InputError(Exception):
    pass


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def snap_near(value, grid):
    return round(value / grid) * grid


# LEF
def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        if not os.path.exists(path):
            raise InputError(f"{path}: missing")
        macro = None
        site = None
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                try:
                    if words[0] == "MACRO":
                        macro = words[1]
                        entry = {"class": None, "size": None}
                    elif words[0] == "SITE" and macro is None and ";" not in words:
                        site = words[1]
                    elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                        if entry["size"] is None:
                            raise InputError(f"{path}:{number}: macro {macro} has no SIZE")
                        known = masters.get(macro)
                        if known and known["size"] != entry["size"]:
                            raise InputError(f"{path}:{number}: macro {macro} is {entry['size']} here and {known['size']} elsewhere")
                        masters[macro] = entry
                        macro = None
                    elif words[0] == "END" and len(words) > 1 and words[1] == site:
                        site = None
                    elif words[0] == "CLASS" and macro and entry["class"] is None:
                        entry["class"] = " ".join(words[1:]).rstrip(" ;")
                    elif words[0] == "SIZE" and (macro or site):
                        size = (float(words[1]), float(words[3]))
                        if macro:
                            entry["size"] = size
                        else:
                            sites[site] = size
                except (IndexError, ValueError):
                    raise InputError(f"{path}:{number}: cannot read '{line.strip()}'")
        if macro:
            raise InputError(f"{path}: ends inside macro {macro}")
    return masters, sites


# DEF
def statements(handle, first):
    """Yields the section's statements up to its END line, each as a list of words."""
    words = []
    for line in handle:
        stripped = line.strip()
        if stripped.startswith("END " + first):
            if words:
                raise InputError(f"{first} ends inside a statement")
            return
        words += stripped.split()
        while ";" in words:
            end = words.index(";")
            yield words[:end]
            words = words[end + 1:]
    raise InputError(f"no END {first}")


def read_def(path, masters, sites):
    if not os.path.exists(path):
        raise InputError(f"{path}: missing")
    layout = {"path": path, "design": None, "scale": None, "die": None, "rows": [], "components": []}
    declared = None
    ended = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            try:
                if keyword == "DESIGN":
                    layout["design"] = words[1]
                elif keyword == "UNITS":
                    layout["scale"] = float(words[3])
                elif keyword == "DIEAREA":
                    values = [float(word) for word in words if word.lstrip("-").isdigit()]
                    xs, ys = values[0::2], values[1::2]
                    layout["die"] = tuple(value / layout["scale"] for value in (min(xs), min(ys), max(xs), max(ys)))
                elif keyword == "ROW":
                    site = sites[words[2]]
                    x, y = float(words[3]) / layout["scale"], float(words[4]) / layout["scale"]
                    count_x, count_y = int(words[7]), int(words[9])
                    step_x, step_y = float(words[11]) / layout["scale"], float(words[12]) / layout["scale"]
                    layout["rows"].append((x, y, x + (count_x - 1) * step_x + site[0], y + (count_y - 1) * step_y + site[1]))
                elif keyword == "COMPONENTS":
                    declared = int(words[1])
                    for statement in statements(handle, "COMPONENTS"):
                        layout["components"].append(component(statement, layout["scale"]))
                elif keyword == "END" and words[1:] == ["DESIGN"]:
                    ended = True
            except (IndexError, ValueError, KeyError, TypeError):
                raise InputError(f"{path}: cannot read '{line.strip()[:80]}'")
            except InputError as error:
                raise InputError(f"{path}: {error}")

    # COMPLETENESS
    if not ended:
        raise InputError(f"{path}: no END DESIGN, the file is cut short")
    for key in ("design", "scale", "die"):
        if layout[key] is None:
            raise InputError(f"{path}: no {key.upper() if key != 'scale' else 'UNITS'} line")
    if not layout["rows"]:
        raise InputError(f"{path}: no rows")
    if declared is None or declared != len(layout["components"]):
        raise InputError(f"{path}: COMPONENTS declares {declared}, {len(layout['components'])} read")
    unknown = sorted({c["master"] for c in layout["components"] if c["master"] not in masters})
    if unknown:
        raise InputError(f"{path}: no LEF for {', '.join(unknown[:4])}")
    unplaced = [c["name"] for c in layout["components"] if c["x"] is None]
    if unplaced:
        raise InputError(f"{path}: {len(unplaced)} components unplaced, first {unplaced[0]}")
    return layout


def component(words, scale):
    if len(words) < 3 or words[0] != "-":
        raise ValueError
    entry = {"name": words[1], "master": words[2], "x": None, "y": None, "orientation": None}
    for index, word in enumerate(words):
        if word == "+" and index + 6 < len(words) and words[index + 1] in ("PLACED", "FIXED", "COVER"):
            if words[index + 2] != "(" or words[index + 5] != ")":
                raise ValueError
            entry["x"] = float(words[index + 3]) / scale
            entry["y"] = float(words[index + 4]) / scale
            entry["orientation"] = words[index + 6]
    return entry


# MEASURES
def box_size(box):
    return box[2] - box[0], box[3] - box[1]


def footprint(entry, masters):
    width, height = masters[entry["master"]]["size"]
    if entry["orientation"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (entry["x"], entry["y"], entry["x"] + width, entry["y"] + height)


def measure(layout, masters):
    die = layout["die"]
    rows = layout["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    cells = taps = macros = fill = 0.0
    for entry in layout["components"]:
        master = masters[entry["master"]]
        kind = (master["class"] or "").split()
        area = master["size"][0] * master["size"][1]
        if "BLOCK" in kind:
            macros += area
        elif set(kind) & FILL_CLASSES or entry["master"].startswith(FILL_PREFIXES):
            fill += area
        elif set(kind) & TAP_CLASSES:
            taps += area
        else:
            cells += area
    die_width, die_height = box_size(die)
    core_width, core_height = box_size(core)
    return {
        "design": layout["design"], "die": die, "core": core,
        "die_width": die_width, "die_height": die_height, "die_area": die_width * die_height,
        "core_width": core_width, "core_height": core_height, "core_area": core_width * core_height,
        "margin": (core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3]),
        "cell_area": cells + taps, "tap_area": taps, "macro_area": macros, "fill_area": fill,
        "utilization": 100.0 * (cells + taps + macros) / (core_width * core_height),
    }


def partitions(layout, masters):
    placed = {}
    by_name = {c["name"]: c for c in layout["components"]}
    for name, master in [(lane, "ewu_lane") for lane in LANES] + [(COLLECTOR, "ewu_collector")]:
        entry = by_name.get(name)
        if entry is None:
            raise InputError(f"{layout['path']}: no instance {name}")
        if entry["master"] != master:
            raise InputError(f"{layout['path']}: {name} is a {entry['master']}, expected {master}")
        placed[name] = dict(entry, box=footprint(entry, masters))
    return placed


def spacing(placed, die):
    lanes = sorted((placed[name] for name in LANES), key=lambda entry: -entry["box"][1])
    collector = placed[COLLECTOR]["box"]
    lane_channels = []
    for upper, lower in zip(lanes, lanes[1:]):
        lane_channels.append((upper["name"], lower["name"], upper["box"][1] - lower["box"][3]))
    collector_channels = [(lane["name"], COLLECTOR, collector[0] - lane["box"][2]) for lane in lanes]
    boxes = [entry["box"] for entry in placed.values()]
    strips = {
        "west": min(box[0] for box in boxes) - die[0],
        "east": die[2] - max(box[2] for box in boxes),
        "north": die[3] - max(box[3] for box in boxes),
        "south": min(box[1] for box in boxes) - die[1],
    }
    return lane_channels, collector_channels, strips


def overlaps(placed, die):
    found = []
    names = sorted(placed)
    for index, first in enumerate(names):
        a = placed[first]["box"]
        if a[0] < die[0] - 1e-6 or a[1] < die[1] - 1e-6 or a[2] > die[2] + 1e-6 or a[3] > die[3] + 1e-6:
            found.append(f"{first} leaves the die")
        for second in names[index + 1:]:
            b = placed[second]["box"]
            across = min(a[2], b[2]) - max(a[0], b[0])
            up = min(a[3], b[3]) - max(a[1], b[1])
            if across > 1e-6 and up > 1e-6:
                found.append(f"{first} and {second} overlap by {across:.3f} x {up:.3f} um")
    return found


# DERIVED OUTLINE
# Each partition's core at its target utilization, the lane at its measured height (the stack fixes
# it) and the collector at the stack's height, widths snapped to the nearest point of the macro grid
# as the floor plan does. The top takes the die that the specification fixes and places them as the
# floor plan does: the collector set back from the least east strip and the lanes from the least
# channel, each snapped down to the partition grid, and the west strip takes the rest.
def derive_partition(figures, target, core_height):
    content = figures["cell_area"] + figures["macro_area"]
    exact_width = content / (target / 100.0) / core_height
    core_width = snap_near(exact_width, MACRO_GRID_X)
    left, bottom, right, top = figures["margin"]
    return {
        "core_width": core_width, "core_height": core_height, "core_area": core_width * core_height,
        "die_width": core_width + left + right, "die_height": core_height + bottom + top,
        "utilization": 100.0 * content / (core_width * core_height),
    }


def derive(lane, collector, placed, lane_channels, collector_channels, strips):
    lane_box = placed[LANES[0]]["box"]
    pitch = max(channel for _, _, channel in lane_channels) + box_size(lane_box)[1]
    derived_lane = derive_partition(lane, UTILIZATION["ewu_lane"], lane["core_height"])
    stack_height = 3 * pitch + derived_lane["die_height"]
    collector_core_height = stack_height - collector["margin"][1] - collector["margin"][3]
    derived_collector = derive_partition(collector, UTILIZATION["ewu_collector"], collector_core_height)

    die_width, die_height = DIE
    collector_x = snap_down(die_width - LEAST_EAST_STRIP - derived_collector["die_width"], PARTITION_GRID_X)
    lane_x = snap_down(collector_x - LEAST_CHANNEL - derived_lane["die_width"], PARTITION_GRID_X)
    south = snap_near((die_height - stack_height) / 2.0, PARTITION_GRID_Y)
    derived_top = {
        "die_width": die_width, "die_height": die_height, "die_area": die_width * die_height,
        "ratio": die_width / die_height, "pitch": pitch, "stack_height": stack_height,
        "lane_channel": pitch - derived_lane["die_height"],
        "collector_channel": collector_x - lane_x - derived_lane["die_width"],
        "strips": {"west": lane_x, "east": die_width - collector_x - derived_collector["die_width"],
                   "north": die_height - south - stack_height, "south": south},
    }
    return derived_lane, derived_collector, derived_top


def utilization_result(design, percent):
    """The check's text and whether it passes, for a design with a target, else None."""
    target = UTILIZATION.get(design)
    if target is None:
        return None
    low, high = target - UTILIZATION_TOLERANCE, target + UTILIZATION_TOLERANCE
    text = (f"{UTILIZATION_KEYS[design]}: {design} utilization {percent:.2f}%, target {target:.0f}% within "
            f"{UTILIZATION_TOLERANCE:.1f} point ({low:.0f}% to {high:.0f}%)")
    return text, low - 1e-9 <= percent <= high + 1e-9


# REPORT
def rows_of(lane, collector, top, placed, lane_channels, collector_channels, strips, derived):
    """Figure, measured and derived, as text, in the order of the report and the table."""
    derived_lane, derived_collector, derived_top = derived or ({}, {}, {})
    rows = []

    def pair(figures, key, form="{:,.3f}"):
        value = figures.get(key)
        return "" if value is None else form.format(value)

    for label, figures, target, result in (("lane", lane, UTILIZATION["ewu_lane"], derived_lane),
                                           ("collector", collector, UTILIZATION["ewu_collector"], derived_collector)):
        rows += [
            (f"{label} die width (um)", pair(figures, "die_width"), pair(result, "die_width")),
            (f"{label} die height (um)", pair(figures, "die_height"), pair(result, "die_height")),
            (f"{label} core width (um)", pair(figures, "core_width"), pair(result, "core_width")),
            (f"{label} core height (um)", pair(figures, "core_height"), pair(result, "core_height")),
            (f"{label} core area (um2)", pair(figures, "core_area", "{:,.1f}"), pair(result, "core_area", "{:,.1f}")),
            (f"{label} cells and taps (um2)", pair(figures, "cell_area", "{:,.1f}"), pair(figures, "cell_area", "{:,.1f}")),
            (f"{label} taps (um2)", pair(figures, "tap_area", "{:,.1f}"), pair(figures, "tap_area", "{:,.1f}")),
            (f"{label} macros (um2)", pair(figures, "macro_area", "{:,.1f}"), pair(figures, "macro_area", "{:,.1f}")),
            (f"{label} utilization (%, target {target:.0f})", pair(figures, "utilization", "{:.2f}"), pair(result, "utilization", "{:.2f}")),
        ]
    rows += [
        ("top die width (um)", pair(top, "die_width"), pair(derived_top, "die_width")),
        ("top die height (um)", pair(top, "die_height"), pair(derived_top, "die_height")),
        ("top die area (um2)", pair(top, "die_area", "{:,.1f}"), pair(derived_top, "die_area", "{:,.1f}")),
        ("top width to height", pair(top, "ratio", "{:.4f}"), pair(derived_top, "ratio", "{:.4f}")),
    ]
    for name in LANES + [COLLECTOR]:
        entry = placed.get(name)
        rows.append((f"{name} origin (um)", f"{entry['x']:.3f}, {entry['y']:.3f} {entry['orientation']}" if entry else "", ""))
    for upper, lower, width in lane_channels:
        rows.append((f"channel {upper} to {lower} (um)", f"{width:.3f}", pair(derived_top, "lane_channel")))
    for lane_name, _, width in collector_channels:
        rows.append((f"channel {lane_name} to {COLLECTOR} (um)", f"{width:.3f}", pair(derived_top, "collector_channel")))
    for side in ("west", "east", "north", "south"):
        value = derived_top.get("strips", {}).get(side)
        rows.append((f"{side} strip (um)", f"{strips[side]:.3f}" if side in strips else "", "" if value is None else f"{value:.3f}"))
    return rows


def write_table(path, rows, sources, failures):
    lines = [
        f".. scripts/outline.py wrote this table from {', '.join(sources)}; rerun it rather than edit the table.",
        "",
        ".. list-table:: Outline, measured and derived",
        "   :header-rows: 1",
        "",
        "   * - figure",
        "     - measured",
        "     - derived",
    ]
    for label, measured, derived in rows:
        lines += [f"   * - {label}", f"     - {measured or 'n/a'}", f"     - {derived or 'n/a'}"]
    lines += ["", ".. list-table:: Outline checks", "   :header-rows: 1", "", "   * - check", "     - result"]
    for check, result in failures:
        lines += [f"   * - {check}", f"     - {result}"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Measure the partitions and the top die, and derive the outline.")
    parser.add_argument("--lane", required=True, help="lane DEF")
    parser.add_argument("--collector", required=True, help="collector DEF")
    parser.add_argument("--top", required=True, help="top DEF")
    parser.add_argument("--lef", action="append", default=[], help="technology, cell, macro and abstract LEFs")
    parser.add_argument("--table", help="write the reStructuredText table here")
    arguments = parser.parse_args()

    failures = []
    try:
        masters, sites = read_lefs(arguments.lef)
    except InputError as error:
        print(f"FAIL {error}")
        print("outline checks: FAIL")
        return 1

    # PARTITIONS
    measured = {}
    for design, path in (("ewu_lane", arguments.lane), ("ewu_collector", arguments.collector), ("ewu", arguments.top)):
        try:
            layout = read_def(path, masters, sites)
            if layout["design"] != design:
                raise InputError(f"{path}: design {layout['design']}, expected {design}")
        except InputError as error:
            failures.append(("input", str(error)))
            continue
        figures = measure(layout, masters)
        figures["layout"] = layout
        measured[design] = figures
        print(f"{design} ({path}): die {figures['die_width']:.3f} x {figures['die_height']:.3f} um "
              f"({figures['die_area']:,.1f} um2), core {figures['core_width']:.3f} x {figures['core_height']:.3f} um "
              f"({figures['core_area']:,.1f} um2)")
        print(f"{design} ({path}): cells and taps {figures['cell_area']:,.1f} um2 (taps {figures['tap_area']:,.1f}), "
              f"macros {figures['macro_area']:,.1f} um2, fill and decap {figures['fill_area']:,.1f} um2 left out, "
              f"utilization {figures['utilization']:.2f}%")
        result = utilization_result(design, figures["utilization"])
        if result is not None:
            failures.append((result[0], "pass" if result[1] else "fail"))

    # ABSTRACTS AGAINST THE PARTITIONS
    for design in ("ewu_lane", "ewu_collector"):
        if design in measured and design in masters:
            abstract = masters[design]["size"]
            die = (measured[design]["die_width"], measured[design]["die_height"])
            if max(abs(abstract[0] - die[0]), abs(abstract[1] - die[1])) > 0.0005:
                failures.append((f"{design} abstract {abstract[0]:.3f} x {abstract[1]:.3f} um against its die "
                                 f"{die[0]:.3f} x {die[1]:.3f} um", "fail"))

    # TOP
    top = measured.get("ewu", {})
    placed, lane_channels, collector_channels, strips = {}, [], [], {}
    if top:
        try:
            placed = partitions(top["layout"], masters)
        except InputError as error:
            failures.append(("input", str(error)))
    if placed:
        die = top["die"]
        top["ratio"] = top["die_width"] / top["die_height"]
        miss = abs(top["die_width"] - ASPECT * top["die_height"])
        print(f"ewu: width to height {top['ratio']:.5f}, width {miss:.3f} um from 1.5 x height")
        verdict = "pass" if miss <= ASPECT_TOLERANCE + 1e-9 and top["die_width"] > top["die_height"] else "fail"
        failures.append((f"die {top['die_width']:.3f} x {top['die_height']:.3f} um, 3:2 west to east, width within "
                         f"{ASPECT_TOLERANCE:.3f} um of 1.5 x height", verdict))
        fixed = max(abs(top["die_width"] - DIE[0]), abs(top["die_height"] - DIE[1])) <= 0.0005
        failures.append((f"die {top['die_width']:.3f} x {top['die_height']:.3f} um, as fixed at RTL freeze "
                         f"({DIE[0]:.3f} x {DIE[1]:.3f} um)", "pass" if fixed else "fail"))
        for name in LANES + [COLLECTOR]:
            entry = placed[name]
            print(f"ewu: {name} at {entry['x']:.3f}, {entry['y']:.3f} um {entry['orientation']}, "
                  f"to {entry['box'][2]:.3f}, {entry['box'][3]:.3f} um")
            on_grid = all(abs(value / grid - round(value / grid)) < 1e-6
                          for value, grid in ((entry["x"], PARTITION_GRID_X), (entry["y"], PARTITION_GRID_Y)))
            failures.append((f"{name} origin {entry['x']:.3f}, {entry['y']:.3f} um on the partition grid of "
                             f"{PARTITION_GRID_X} x {PARTITION_GRID_Y} um", "pass" if on_grid else "fail"))
        lane_channels, collector_channels, strips = spacing(placed, die)
        for first, second, width in lane_channels + collector_channels:
            print(f"ewu: channel {first} to {second} {width:.3f} um")
            verdict = "pass" if width <= CHANNEL_LIMIT + 1e-9 else "fail"
            failures.append((f"channel {first} to {second} {width:.3f} um, at most {CHANNEL_LIMIT:.0f} um", verdict))
        print("ewu: strips " + ", ".join(f"{side} {width:.3f} um" for side, width in strips.items()))
        found = overlaps(placed, die)
        failures += [(text, "fail") for text in found]
        if not found:
            failures.append(("partitions apart and inside the die", "pass"))

    # DERIVED
    derived = None
    if "ewu_lane" in measured and "ewu_collector" in measured and placed:
        derived = derive(measured["ewu_lane"], measured["ewu_collector"], placed, lane_channels, collector_channels, strips)
    else:
        failures.append(("derived outline", "not computed, inputs missing"))
    rows = rows_of(measured.get("ewu_lane", {}), measured.get("ewu_collector", {}), top, placed,
                   lane_channels, collector_channels, strips, derived)
    if measured:
        width = max(len(row[0]) for row in rows)
        print("")
        print(f"{'figure':<{width}}  {'measured':>22}  {'derived':>12}")
        for label, value, result in rows:
            print(f"{label:<{width}}  {value:>22}  {result:>12}")
        print("")

    # VERDICT
    failed = [check for check, result in failures if result != "pass"]
    for check, result in failures:
        print(f"{'PASS' if result == 'pass' else 'FAIL'} {check}" + ("" if result in ("pass", "fail") else f": {result}"))
    if arguments.table and derived:
        write_table(arguments.table, rows, [arguments.lane, arguments.collector, arguments.top], failures)
        print(f"table written to {arguments.table}")
    elif arguments.table:
        print(f"no table written to {arguments.table}, the inputs are incomplete")
    print("outline checks: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
