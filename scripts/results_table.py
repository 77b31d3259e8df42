#!/usr/bin/env python3
import argparse
import re
import sys

import outline
from check_stage import last_figure

LEVELS = (("lane", "lane (each of 4)", "ewu_lane"), ("collector", "collector", "ewu_collector"),
          ("top", "top (own cells)", "ewu"))
NOT_CELLS = ("FILLER", "TAPCELL")


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise outline.InputError(f"{path}: {error.strerror}")


def figure(pattern, path):
    found = last_figure(pattern, read(path))
    if found is None:
        raise outline.InputError(f"{path}: no line matches '{pattern}'")
    return found


def level_row(build, level, design, views):
    folder = f"{build}/{level}"
    netlist = read(f"{folder}/final.v")
    cells = re.findall(r"^\s*(\w+)\s+(\\?\S+)\s*\(", netlist, re.M)
    cells = [(master, name) for master, name in cells if master in views[0] and not master.startswith(NOT_CELLS)]
    if not cells:
        raise outline.InputError(f"{folder}/final.v: no cells")
    hold = sum(1 for _, name in cells if re.fullmatch(r"hold\d+", name))
    layout = outline.read_def(f"{folder}/final.def", *views)
    if layout["design"] != design:
        raise outline.InputError(f"{folder}/final.def: design {layout['design']}, expected {design}")
    utilization = outline.measure(layout, views[0])["utilization"]
    tracks, _ = figure(r"Overflow: (\d+) tracks on (\d+) gcell edges", f"{folder}/groute.log")
    violations = figure(r"Number of violations = (\d+)", f"{folder}/eco.log")
    setup = figure(r"^worst slack max (\S+)", f"{folder}/final.log")
    hold_slack = figure(r"^worst slack min (\S+)", f"{folder}/final.log")
    return [f"{len(cells):,}", f"{hold:,}", f"{utilization:.2f}%", tracks, violations,
            f"{float(setup):+.1f} / {float(hold_slack):+.1f}"]


def main():
    parser = argparse.ArgumentParser(description="Figures of the routed layouts for the floor plan notes.")
    parser.add_argument("--build", default="build")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--table", required=True)
    arguments = parser.parse_args()
    try:
        views = outline.read_lefs(arguments.lef)
        rows = [(label, level_row(arguments.build, level, design, views)) for level, label, design in LEVELS]
    except outline.InputError as error:
        print(f"FAIL {error}")
        return 1

    lines = [
        f".. scripts/results_table.py wrote this table from {arguments.build}/LEVEL/final.v, final.def, final.log,",
        "   groute.log and eco.log; rerun it (make results-table) rather than edit the table.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
    ]
    for heading in ("level", "cells", "of them hold cells", "utilization", "overflow (tracks)",
                    "router violations", "WNS / hold slack (ps)"):
        lines.append(("   * - " if heading == "level" else "     - ") + heading)
    for label, values in rows:
        lines.append(f"   * - {label}")
        lines += [f"     - {value}" for value in values]
        print(f"{label}: " + ", ".join(values))
    with open(arguments.table, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"table written to {arguments.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
