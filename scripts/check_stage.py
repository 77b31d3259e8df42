#!/usr/bin/env python3
import re
import sys

KINDS = ("slack", "hold", "overflow", "route", "constraints")
RESET_PORTS = {"rst_n", "ring_rst_n"}


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        print(f"FAIL {path}: {error.strerror}")
        return None


def last_figure(pattern, text):
    found = re.findall(pattern, text, re.M)
    return found[-1] if found else None


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in KINDS:
        print("usage: check_stage.py " + "|".join(KINDS) + " FILE")
        return 2
    kind, path = sys.argv[1:]
    text = read(path)
    if text is None:
        return 1

    if kind in ("slack", "hold"):
        side = "max" if kind == "slack" else "min"
        worst = last_figure(rf"^worst slack {side} (\S+)", text)
        total = last_figure(rf"^tns {side} (\S+)", text)
        if worst is None or total is None:
            print(f"FAIL {path}: no {kind} report")
            return 1
        worst, total = float(worst), float(total)
        verdict = "PASS" if worst >= 0 else "FAIL"
        name = "setup" if kind == "slack" else "hold"
        print(f"{verdict} {path}: worst {name} slack {worst:.1f} ps, total {total:.1f} ps")

    elif kind == "overflow":
        overflow = last_figure(r"Overflow: (\d+) tracks on (\d+) gcell edges", text)
        if overflow is None:
            print(f"FAIL {path}: no overflow report")
            return 1
        tracks, edges = (int(value) for value in overflow)
        verdict = "PASS" if tracks == 0 else "FAIL"
        print(f"{verdict} {path}: global route overflow {tracks} tracks on {edges} gcell edges")

    elif kind == "route":
        violations = last_figure(r"Number of violations = (\d+)", text)
        unrouted = last_figure(r"^unrouted nets: (\d+)", text)
        if violations is None or unrouted is None:
            print(f"FAIL {path}: no violation count or unrouted net count")
            return 1
        violations, unrouted = int(violations), int(unrouted)
        verdict = "PASS" if violations == 0 and unrouted == 0 else "FAIL"
        print(f"{verdict} {path}: {violations} router DRC violations, {unrouted} unrouted nets")

    else:
        # check_setup -verbose lists each kind of fault under a heading; a clean run prints nothing.
        # The reset pins carry a set_max_delay bound in place of an input delay, so their entry under
        # the missing input delays is expected; any other port there is a fault.
        faults = []
        lines = text.splitlines()
        for index, line in enumerate(lines):
            if not line.strip():
                continue
            if re.match(r"Warning: There (?:are|is) \d+ input ports? missing set_input_delay", line):
                continue
            if line.strip() in RESET_PORTS and index > 0 and "missing set_input_delay" in "".join(lines[:index]):
                continue
            faults.append(line)
        verdict = "PASS" if not faults else "FAIL"
        print(f"{verdict} {path}: {len(faults)} lines of constraint faults")
        for line in faults[:10]:
            print("    " + line)

    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
