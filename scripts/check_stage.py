#!/usr/bin/env python3
import re
import sys


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in ("slack", "overflow"):
        print("usage: check_stage.py slack|overflow STAGE.log")
        return 2
    kind, path = sys.argv[1:]
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        print(f"FAIL {path}: {error.strerror}")
        return 1
    if kind == "slack":
        slacks = re.findall(r"^worst slack max (\S+)", text, re.M)
        totals = re.findall(r"^tns max (\S+)", text, re.M)
        if not slacks or not totals:
            print(f"FAIL {path}: no slack report")
            return 1
        worst, total = float(slacks[-1]), float(totals[-1])
        verdict = "PASS" if worst >= 0 else "FAIL"
        print(f"{verdict} {path}: worst setup slack {worst:.1f} ps, total {total:.1f} ps")
    else:
        overflows = re.findall(r"Overflow: (\d+) tracks on (\d+) gcell edges", text)
        if not overflows:
            print(f"FAIL {path}: no overflow report")
            return 1
        tracks, edges = (int(value) for value in overflows[-1])
        verdict = "PASS" if tracks == 0 else "FAIL"
        print(f"{verdict} {path}: global route overflow {tracks} tracks on {edges} gcell edges")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
