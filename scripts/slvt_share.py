#!/usr/bin/env python3
import re
import sys

LIMIT = 0.28
CELL = re.compile(r"^\s*\\?([A-Za-z0-9_]+_ASAP7_75t_(L|SL|R|SRAM))\s+\S+\s*\(", re.M)
SKIPPED = ("TAPCELL", "FILLER", "DECAP")


def share(path):
    with open(path) as handle:
        text = handle.read()
    counts = {}
    for match in CELL.finditer(text):
        if match.group(1).startswith(SKIPPED):
            continue
        counts[match.group(2)] = counts.get(match.group(2), 0) + 1
    return counts


def main():
    if len(sys.argv) < 2:
        print("usage: slvt_share.py NETLIST...")
        return 2
    failed = False
    for path in sys.argv[1:]:
        try:
            counts = share(path)
        except OSError as error:
            print(f"FAIL {path}: {error.strerror}")
            failed = True
            continue
        total = sum(counts.values())
        if total == 0:
            print(f"FAIL {path}: no standard cells found")
            failed = True
            continue
        slvt = counts.get("SL", 0) / total
        verdict = "PASS" if slvt <= LIMIT else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} {path}: SLVT {100 * slvt:.1f}% of {total} cells (at most {100 * LIMIT:.0f}%)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
