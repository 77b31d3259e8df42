import argparse
import collections
import csv
import statistics
import sys

MODES = [("func", "FF"), ("shift", "FF"), ("func", "SS"), ("shift", "SS")]


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def end_kind(row):
    if row["endpoint"] == "port":
        return "output port"
    master = row["end_master"]
    if master.startswith("fake"):
        return "bank input"
    if master.startswith("ewu_"):
        return "partition input"
    if master.startswith("ICG"):
        return "clock gate enable"
    if row["endpoint"] == "none":
        return "none"
    pin = row["endpoint"].rsplit("/", 1)[-1]
    return {"D": "register D", "SI": "scan input SI"}.get(pin, "register " + pin)


def start_kind(row):
    if row["startpoint"] == "port":
        return "input port"
    master = row["start_master"]
    if master.startswith("fake"):
        return "bank"
    if master.startswith("ewu_"):
        return "partition"
    if row["startpoint"] == "none":
        return "none"
    return "register"


def relation(row):
    """Clock relation of the chain's worst path."""
    kinds = (start_kind(row), end_kind(row))
    if "partition" in kinds or "partition input" in kinds:
        return "partition clock pin"
    if "bank" in kinds or "bank input" in kinds:
        return "bank tap"
    if "input port" in kinds or "output port" in kinds:
        return "port against the mean"
    if row["start_gate"] != row["end_gate"]:
        return "clock gate"
    return "same tree"


def stage_of(name, cts, groute):
    if name.startswith(("input", "output")):
        return "port buffer"
    if name in cts:
        return "clock tree"
    return "global route" if name in groute else "routed repair"


def def_names(path):
    names = set()
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("- "):
                names.add(line.split()[1])
            elif line.startswith("END COMPONENTS"):
                break
    return names


def level_table(level, census_dir, build_dir):
    rows = {}
    for mode in MODES:
        path = f"{census_dir}/{level}_{mode[0]}_{mode[1]}.tsv"
        with open(path) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                rows.setdefault(row["first"], {})[mode] = row
    if not rows:
        sys.exit(f"{level}: no hold cell chains in {census_dir}")
    cts = def_names(f"{build_dir}/{level}/cts.def")
    groute = def_names(f"{build_dir}/{level}/groute.def")
    classes = collections.defaultdict(list)
    for first, by_mode in rows.items():
        if len(by_mode) != len(MODES):
            sys.exit(f"{level}: chain {first} is missing from a mode or corner")
        base = by_mode[("func", "FF")]
        classes[(end_kind(base), start_kind(base))].append(by_mode)
    total = sum(int(m[("func", "FF")]["cells"]) for group in classes.values() for m in group)
    lines = [f"{level}: {total} hold cells in {len(rows)} chains"]
    header = ("endpoint", "startpoint", "chains", "cells", "share", "clock tree", "global route",
              "routed repair", "port buffer", "needed FF", "needed SS", "not needed", "untimed", "left FF med",
              "left FF min", "relation", "skew FF med")
    table = [header]
    for (end, start), group in sorted(classes.items(), key=lambda item: -sum(int(m[MODES[0]]["cells"]) for m in item[1])):
        cells = 0
        placed = collections.Counter()
        needed = collections.Counter()
        left = []
        skews = []
        relations = collections.Counter()
        untimed = 0
        for by_mode in group:
            base = by_mode[("func", "FF")]
            count = int(base["cells"])
            cells += count
            for name in base["members"].split(","):
                placed[stage_of(name, cts, groute)] += 1
            misses = set()
            timed = False
            for mode, row in by_mode.items():
                slack, delay = number(row["slack_ps"]), number(row["delay_ps"])
                if slack is None:
                    continue
                if delay is None:
                    sys.exit(f"{level}: chain {base['first']} has a slack but no delay at {mode}")
                timed = True
                if slack - delay < 0:
                    misses.add(mode[1])
            if not timed:
                untimed += count
            for corner in ("FF", "SS"):
                if corner in misses:
                    needed[corner] += count
            if not misses:
                needed["none"] += count
            if number(base["slack_ps"]) is not None:
                left.append(number(base["slack_ps"]))
            end_clock, start_clock = number(base["end_clock_ps"]), number(base["start_clock_ps"])
            if end_clock is not None and start_clock is not None:
                skews.append(end_clock - start_clock)
            relations[relation(base)] += count
        top_relation = ", ".join(f"{name} {count}" for name, count in relations.most_common(2))
        table.append((end, start, len(group), cells, f"{100 * cells / total:.0f}%", placed["clock tree"],
                      placed["global route"], placed["routed repair"], placed["port buffer"], needed["FF"],
                      needed["SS"], needed["none"] - untimed, untimed,
                      f"{statistics.median(left):.1f}" if left else "-", f"{min(left):.1f}" if left else "-",
                      top_relation, f"{statistics.median(skews):.1f}" if skews else "-"))
    widths = [max(len(str(row[i])) for row in table) for i in range(len(header))]
    for row in table:
        lines.append("  ".join(str(value).rjust(width) for value, width in zip(row, widths)))
    return lines, total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--census", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--source", default="the build folder")
    parser.add_argument("levels", nargs="+")
    arguments = parser.parse_args()
    lines = ["Generated by scripts/hold_census.py from the sessions of flow/hold_census.tcl (make hold-census)",
             f"on the routed databases of {arguments.source} and the sign-off's extracted parasitics. Slacks and clock",
             "arrivals in ps, clock arrivals early ones at FF; a chain is needed at a corner where its slack",
             "less its delay misses in either mode.", ""]
    for level in arguments.levels:
        table, _ = level_table(level, arguments.census, arguments.build)
        lines += table + [""]
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines))
    print("\n".join(lines))


if __name__ == "__main__":
    main()
