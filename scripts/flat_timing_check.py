#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys

REPORTS = {
    "inputs": ["run", "files", "libraries", "design", "units"],
    "parasitics": ["annotation", "unannotated drivers", "unannotated loaded drivers"],
    "slack": ["summary", "check types"],
    "setup_paths": ["setup paths"],
    "hold_paths": ["hold paths"],
    "boundary": ["boundary slack", "boundary setup paths", "boundary hold paths"],
    "clocks": ["register clock arrival", "clock latency", "clock skew setup", "clock skew hold"],
    "check_setup": ["check_setup"],
}
LEVELS = ["top", "u_lane0", "u_lane1", "u_lane2", "u_lane3", "u_collector"]
PARTITIONS = LEVELS[1:]
INPUT_KEYS = [f"{kind}_{level}" for level in ("lane", "collector", "top") for kind in ("netlist", "spef")]
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
NUMBER = r"-?\d+(?:\.\d+)?(?:e[+-]?\d+)?"


class Run:
    def __init__(self, folder):
        self.folder = folder
        self.name = os.path.basename(os.path.normpath(folder))
        self.failures = []
        self.figures = {}

    def fail(self, text):
        self.failures.append(text)


# REPORT SECTIONS
def read_sections(run, report):
    path = os.path.join(run.folder, report + ".rpt")
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        run.fail(f"{report}.rpt: {error.strerror}")
        return None
    if not lines or lines[-1] != "== end ==":
        run.fail(f"{report}.rpt: cut short (no end line)")
        return None
    sections = {}
    order = []
    current = None
    for line in lines[:-1]:
        match = re.fullmatch(r"== (.+) ==", line)
        if match:
            current = match.group(1)
            order.append(current)
            sections[current] = []
        elif current is None:
            run.fail(f"{report}.rpt: text before the first section")
            return None
        else:
            sections[current].append(line)
    if order != REPORTS[report]:
        run.fail(f"{report}.rpt: sections {order}, expected {REPORTS[report]}")
        return None
    return sections


def key_values(run, report, lines):
    values = {}
    for line in lines:
        parts = line.split(None, 1)
        if len(parts) != 2:
            run.fail(f"{report}.rpt: unparsed line '{line}'")
            continue
        values[parts[0]] = parts[1]
    return values


def number(run, report, text, what):
    if text is None or not re.fullmatch(NUMBER, text.strip()):
        run.fail(f"{report}.rpt: {what} unparsed ({text!r})")
        return None
    return float(text)


# INPUTS
def sha256(path, cache):
    if path not in cache:
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        cache[path] = digest.hexdigest()
    return cache[path]


def check_inputs(run, sections, options, hashes):
    values = key_values(run, "inputs", sections["run"])
    mode, corner = values.get("mode"), values.get("corner")
    if f"{mode}_{corner}" != run.name:
        run.fail(f"inputs.rpt: run of {mode} {corner} in folder {run.name}")
    clocks = values.get("clocks")
    run.figures["clocks"] = clocks
    if clocks not in ("propagated", "ideal"):
        run.fail(f"inputs.rpt: clocks {clocks!r} unparsed")
    elif clocks == "ideal" and not options.ideal_clocks:
        run.fail("clocks are ideal: the figures are no hand-off figures (--ideal-clocks accepts them)")
    run.figures["seconds"] = number(run, "inputs", values.get("seconds"), "run time")

    found = {}
    sdc_count = 0
    partitions = []
    for line in sections["files"]:
        parts = line.split()
        if len(parts) == 3 and parts[0] == "partition":
            partitions.append(parts[1])
            continue
        if len(parts) != 3 or not re.fullmatch(r"[0-9a-f]{64}", parts[1]):
            run.fail(f"inputs.rpt: unparsed line '{line}'")
            continue
        key, digest, path = parts
        if key == "sdc":
            sdc_count += 1
        else:
            found[key] = path
        if not os.path.isfile(path):
            run.fail(f"missing input {path} ({key})")
        elif sha256(path, hashes) != digest:
            run.fail(f"input {path} ({key}) changed since the run")
    for key in INPUT_KEYS:
        if key not in found:
            run.fail(f"inputs.rpt: no {key}")
    if sdc_count != 2:
        run.fail(f"inputs.rpt: {sdc_count} SDC files, expected 2")
    if partitions != PARTITIONS:
        run.fail(f"inputs.rpt: partitions {partitions}, expected {PARTITIONS}")

    if not sections["libraries"]:
        run.fail("inputs.rpt: no library")
    for path in sections["libraries"]:
        if not os.path.isfile(path):
            run.fail(f"missing library {path}")

    leaves = None
    for line in sections["design"]:
        parts = line.split()
        if len(parts) == 2 and parts[0] in ("leaf_instances", "registers", "memories") and parts[1].isdigit():
            if parts[0] == "leaf_instances":
                leaves = int(parts[1])
        elif len(parts) == 3 and parts[0] == "untimed" and parts[2].isdigit():
            if not PHYSICAL_ONLY.match(parts[1]):
                run.fail(f"{parts[2]} cells of {parts[1]} have no timing model")
        else:
            run.fail(f"inputs.rpt: unparsed line '{line}'")
    if not leaves:
        run.fail("inputs.rpt: no leaf instance count")
    if not any(re.fullmatch(r"\s*time 1ps", line) for line in sections["units"]):
        run.fail("inputs.rpt: time unit is not 1ps")


# PARASITICS
def check_parasitics(run, sections):
    counts = {}
    for line in sections["annotation"]:
        match = re.fullmatch(r"Found (\d+) (partially )?unannotated drivers\.", line)
        if not match:
            run.fail(f"parasitics.rpt: unparsed line '{line}'")
            continue
        counts["partial" if match.group(2) else "whole"] = int(match.group(1))
    if set(counts) != {"whole", "partial"}:
        run.fail("parasitics.rpt: annotation counts missing")
    elif counts["partial"]:
        run.fail(f"{counts['partial']} drivers partially annotated")

    table = sections["unannotated drivers"]
    rows = {}
    for line in table[1:]:
        parts = line.split()
        if len(parts) != 3 or not parts[1].isdigit() or not parts[2].isdigit():
            run.fail(f"parasitics.rpt: unparsed line '{line}'")
            continue
        rows[parts[0]] = (int(parts[1]), int(parts[2]))
    if list(rows) != LEVELS + ["total"]:
        run.fail(f"parasitics.rpt: levels {list(rows)}, expected {LEVELS + ['total']}")
        return
    loaded, unloaded = rows["total"]
    run.figures["unannotated"] = loaded
    if "whole" in counts and loaded + unloaded != counts["whole"]:
        run.fail(f"parasitics.rpt: {loaded + unloaded} drivers sorted of {counts['whole']} unannotated")
    for level in LEVELS:
        if rows[level][0]:
            run.fail(f"{rows[level][0]} loaded nets of {level} without parasitics")
    listed = [line for line in sections["unannotated loaded drivers"] if line != "none"]
    if len(listed) != loaded:
        run.fail(f"parasitics.rpt: {len(listed)} loaded drivers listed, {loaded} counted")


# SLACK
def check_slack(run, sections):
    values = key_values(run, "slack", sections["summary"])
    for kind in ("setup", "hold"):
        wns = number(run, "slack", values.get(f"{kind}_wns_ps"), f"{kind} WNS")
        tns = number(run, "slack", values.get(f"{kind}_tns_ps"), f"{kind} TNS")
        count = number(run, "slack", values.get(f"{kind}_violations"), f"{kind} violations")
        run.figures[kind] = (wns, tns, count)
        if wns is not None and wns < 0:
            run.fail(f"{kind} WNS {wns:.2f} ps, TNS {tns:.2f} ps, {count:.0f} endpoints")
        elif count:
            run.fail(f"{count:.0f} {kind} endpoints violate")
    rows = 0
    for line in sections["check types"]:
        if not line.strip() or line.startswith("Group") or set(line) <= {"-"}:
            continue
        match = re.fullmatch(rf"(\S.*?)\s+({NUMBER})", line)
        if not match:
            run.fail(f"slack.rpt: unparsed line '{line}'")
            continue
        rows += 1
        if float(match.group(2)) < 0:
            run.fail(f"path group {match.group(1)}: worst slack {match.group(2)} ps")
    if not rows:
        run.fail("slack.rpt: no check type")


# PATHS
def path_slacks(run, report, lines, clocks):
    starts = sum(1 for line in lines if line.startswith("Startpoint: "))
    slacks = [float(match.group(1)) for line in lines
              for match in [re.fullmatch(rf"\s*({NUMBER})\s+slack \((?:MET|VIOLATED)\)", line)] if match]
    if not slacks or starts != len(slacks):
        run.fail(f"{report}.rpt: {starts} paths begun, {len(slacks)} slacks found")
        return []
    if clocks == "propagated" and any("clock network delay (ideal)" in line for line in lines):
        run.fail(f"{report}.rpt: ideal clock paths in a run with propagated clocks")
    if not any(re.search(r"clock \S+ \((?:rise|fall) edge\)", line) for line in lines):
        run.fail(f"{report}.rpt: no clock path shown")
    return slacks


def check_paths(run, sections):
    clocks = run.figures.get("clocks")
    for report, kind in (("setup_paths", "setup"), ("hold_paths", "hold")):
        if sections.get(report) is None:
            continue
        slacks = path_slacks(run, report, sections[report][f"{kind} paths"], clocks)
        wns = run.figures.get(kind, (None,))[0]
        if slacks and wns is not None and abs(min(slacks) - wns) > 0.015:
            run.fail(f"{report}.rpt: worst path {min(slacks):.2f} ps against WNS {wns:.2f} ps")


def check_boundary(run, sections):
    rows = {}
    for line in sections["boundary slack"][1:]:
        parts = line.split(None, 3)
        if len(parts) < 3:
            run.fail(f"boundary.rpt: unparsed line '{line}'")
            continue
        instance, setup, hold = parts[:3]
        rows[instance] = []
        for kind, text in (("setup", setup), ("hold", hold)):
            if text == "none":
                run.fail(f"boundary.rpt: no {kind} path through {instance}")
                continue
            value = number(run, "boundary", text, f"{kind} slack of {instance}")
            rows[instance].append(value)
            if value is not None and value < 0:
                run.fail(f"{kind} slack {value:.2f} ps across {instance}")
    if list(rows) != PARTITIONS:
        run.fail(f"boundary.rpt: instances {list(rows)}, expected {PARTITIONS}")
    worst = {}
    for kind in ("setup", "hold"):
        slacks = path_slacks(run, "boundary", sections[f"boundary {kind} paths"], run.figures.get("clocks"))
        worst[kind] = min(slacks) if slacks else None
    run.figures["boundary"] = (worst["setup"], worst["hold"])


# CLOCKS
def check_clocks(run, sections):
    lines = sections["register clock arrival"]
    if not lines or not lines[0].startswith("clock"):
        run.fail("clocks.rpt: no arrival table")
        return
    rows = {}
    ideal = set()
    for line in lines[1:]:
        parts = line.split()
        if len(parts) == 2 and parts[1] == "ideal":
            ideal.add(parts[0])
            continue
        if len(parts) != 9 or not parts[3].isdigit():
            run.fail(f"clocks.rpt: unparsed line '{line}'")
            continue
        clock, level, kind = parts[:3]
        for text in parts[4:8]:
            number(run, "clocks", text, f"arrival of {clock} at {level} {kind}")
        if parts[8] != "none":
            number(run, "clocks", parts[8], f"offset of {clock} at {level} {kind}")
        rows[(clock, level, kind)] = parts[8]
    if run.figures.get("clocks") == "ideal":
        if "clk" not in ideal:
            run.fail("clocks.rpt: ideal run without the ideal clock line")
        return
    if ideal:
        run.fail("clocks.rpt: ideal clocks in a run with propagated clocks")
    for level in LEVELS:
        if ("clk", level, "registers") not in rows:
            run.fail(f"clocks.rpt: no clk arrival at the registers of {level}")
    offsets = [abs(float(value)) for (clock, level, kind), value in rows.items()
               if clock == "clk" and kind == "registers" and level != "top" and value != "none"]
    run.figures["offset"] = max(offsets) if offsets else None
    for title in ("clock latency", "clock skew setup", "clock skew hold"):
        if not any(line.startswith("Clock clk") for line in sections[title]):
            run.fail(f"clocks.rpt: {title} has no clock clk")


# CONSTRAINT CHECKS
def check_setup(run, sections, options):
    warnings = 0
    current = None
    for line in sections["check_setup"]:
        if not line.strip():
            continue
        match = re.fullmatch(r"Warning: There (?:is|are) (\d+) (.+)\.", line)
        if match:
            current = match.group(2)
            warnings += 1
            if current != "input ports missing set_input_delay":
                run.fail(f"check_setup: {match.group(1)} {current}")
            continue
        if current is None or not line.startswith("  "):
            run.fail(f"check_setup.rpt: unparsed line '{line}'")
            continue
        if current == "input ports missing set_input_delay" and line.strip() not in options.async_inputs:
            run.fail(f"check_setup: input {line.strip()} has no input delay")
    run.figures["check_setup"] = warnings


# SUMMARY
def figure(value, digits=2):
    if value is None:
        return "-"
    if isinstance(value, float) and abs(value) > 1e9:
        return "none"
    return f"{value:.{digits}f}"


def summary_line(run):
    setup = run.figures.get("setup", (None, None, None))
    hold = run.figures.get("hold", (None, None, None))
    boundary = run.figures.get("boundary", (None, None))
    cells = [run.name, run.figures.get("clocks") or "-",
             figure(setup[0]), figure(setup[1]), figure(setup[2], 0),
             figure(hold[0]), figure(hold[1]), figure(hold[2], 0),
             figure(boundary[0]), figure(boundary[1]), figure(run.figures.get("offset")),
             str(run.figures.get("unannotated", "-")), str(run.figures.get("check_setup", "-")),
             figure(run.figures.get("seconds"), 1), "FAIL" if run.failures else "PASS"]
    return cells


HEADER = ["run", "clocks", "setup_wns", "setup_tns", "setup_viol", "hold_wns", "hold_tns", "hold_viol",
          "cross_setup", "cross_hold", "clk_offset", "unannotated", "check_setup", "seconds", "result"]


def main():
    parser = argparse.ArgumentParser(description="Checks the flat timing reports of each mode and corner.")
    parser.add_argument("runs", nargs="+", help="report folders build/flat/MODE_CORNER")
    parser.add_argument("--summary", help="file that gets the summary table")
    parser.add_argument("--ideal-clocks", action="store_true", help="accept runs with ideal clocks")
    parser.add_argument("--async-input", action="append", default=[], dest="async_inputs",
                        help="an input that carries a bound in place of an input delay (repeatable)")
    options = parser.parse_args()

    hashes = {}
    runs = []
    for folder in options.runs:
        run = Run(folder)
        runs.append(run)
        if not os.path.isdir(folder):
            run.fail(f"no report folder {folder}")
            continue
        sections = {report: read_sections(run, report) for report in REPORTS}
        if sections["inputs"]:
            check_inputs(run, sections["inputs"], options, hashes)
        if sections["parasitics"]:
            check_parasitics(run, sections["parasitics"])
        if sections["slack"]:
            check_slack(run, sections["slack"])
        check_paths(run, sections)
        if sections["boundary"]:
            check_boundary(run, sections["boundary"])
        if sections["clocks"]:
            check_clocks(run, sections["clocks"])
        if sections["check_setup"]:
            check_setup(run, sections["check_setup"], options)

    table = [HEADER] + [summary_line(run) for run in runs]
    widths = [max(len(row[column]) for row in table) for column in range(len(HEADER))]
    text = "\n".join("  ".join(cell.rjust(width) for cell, width in zip(row, widths)).rstrip()
                     for row in table) + "\n"
    if options.summary:
        with open(options.summary, "w") as handle:
            handle.write(text)
    print(text, end="")
    for run in runs:
        for failure in run.failures:
            print(f"FAIL {run.name}: {failure}")
    return 1 if any(run.failures for run in runs) else 0


if __name__ == "__main__":
    sys.exit(main())
