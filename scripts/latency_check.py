import argparse
import re
import sys

# The specification's latency bound, in core cycles, for a survivor under the idle condition.
BOUND = 24

SURVIVOR = re.compile(r"LATENCY row (\d+) survivor ([0-9a-f]{8}) cycles (-?\d+)")
ROW_END = re.compile(r"LATENCY row (\d+) end cycles (-?\d+)")
SUMMARY = re.compile(r"LATENCY summary survivors (\d+) row_ends (\d+) worst (-?\d+)")
WORST = re.compile(r"FIGURE latency_cycles (-?\d+)")
BACKLOG = re.compile(r"FIGURE backlog_latency_cycles (-?\d+)")


def read_log(path, problems):
    survivors = []
    row_ends = []
    summaries = []
    worst_figures = []
    backlog = []
    passed = False
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        problems.append(f"{path}: cannot read ({error.strerror})")
        return survivors, row_ends, backlog

    for number, line in enumerate(lines, 1):
        text = line.strip()
        if text.startswith("BENCH FAIL"):
            problems.append(f"{path}:{number}: the run failed: {text}")
        if text == "BENCH PASS":
            passed = True
        if text.startswith("LATENCY"):
            match = SURVIVOR.fullmatch(text)
            if match:
                survivors.append((int(match.group(1)), match.group(2), int(match.group(3))))
                continue
            match = ROW_END.fullmatch(text)
            if match:
                row_ends.append((int(match.group(1)), int(match.group(2))))
                continue
            match = SUMMARY.fullmatch(text)
            if match:
                summaries.append(tuple(int(group) for group in match.groups()))
                continue
            problems.append(f"{path}:{number}: unparsable latency line: {text}")
        elif text.startswith("FIGURE latency_cycles"):
            match = WORST.fullmatch(text)
            if match:
                worst_figures.append(int(match.group(1)))
            else:
                problems.append(f"{path}:{number}: unparsable figure line: {text}")
        elif text.startswith("FIGURE backlog_latency_cycles"):
            match = BACKLOG.fullmatch(text)
            if match:
                backlog.append(int(match.group(1)))
            else:
                problems.append(f"{path}:{number}: unparsable figure line: {text}")

    if not passed:
        problems.append(f"{path}: no BENCH PASS line, so the run did not finish")

    # bound
    for row, index, cycles in survivors:
        if cycles > BOUND:
            problems.append(f"{path}: row {row} survivor {index} left {cycles} cycles after its deciding entries"
                            f" (bound {BOUND})")
    for row, cycles in row_ends:
        if cycles > BOUND:
            problems.append(f"{path}: row {row} end left {cycles} cycles after the beat that ended the row"
                            f" (bound {BOUND})")

    # agreement with the run's own summary
    if not survivors:
        problems.append(f"{path}: no survivor latency line")
    if len(summaries) != 1:
        problems.append(f"{path}: {len(summaries)} latency summary lines, expected 1")
    else:
        count, end_count, worst = summaries[0]
        seen_worst = max([cycles for _, _, cycles in survivors] + [cycles for _, cycles in row_ends], default=0)
        if count != len(survivors) or end_count != len(row_ends) or worst != seen_worst:
            problems.append(f"{path}: summary gives {count} survivors, {end_count} row ends, worst {worst}; the lines"
                            f" give {len(survivors)}, {len(row_ends)}, worst {seen_worst}")
        for figure in worst_figures:
            if figure != worst:
                problems.append(f"{path}: FIGURE latency_cycles {figure} differs from the summary's worst {worst}")
    return survivors, row_ends, backlog


def describe(values):
    if not values:
        return "none"
    return f"{len(values)}, worst {max(values)}, mean {sum(values) / len(values):.2f} cycles"


def main():
    parser = argparse.ArgumentParser(description="Hold the bench's survivor latencies to the bound.")
    parser.add_argument("logs", nargs="+", help="logs of the bench's latency runs")
    arguments = parser.parse_args()

    problems = []
    all_survivors = []
    all_row_ends = []
    all_backlog = []
    for path in arguments.logs:
        survivors, row_ends, backlog = read_log(path, problems)
        survivor_cycles = [cycles for _, _, cycles in survivors]
        end_cycles = [cycles for _, cycles in row_ends]
        print(f"{path}: survivors {describe(survivor_cycles)}; row ends {describe(end_cycles)}")
        all_survivors += survivor_cycles
        all_row_ends += end_cycles
        all_backlog += backlog

    print(f"survivors under the idle condition: {describe(all_survivors)} (bound {BOUND})")
    print(f"row ends under the idle condition: {describe(all_row_ends)} (bound {BOUND})")
    for cycles in all_backlog:
        print(f"backlog latency of the long row's last survivor: {cycles} cycles (outside the bound)")

    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        print(f"latency check FAIL: {len(problems)} problems")
        return 1
    print("latency check PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
