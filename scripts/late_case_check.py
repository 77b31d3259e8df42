#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys

CASE_LINE = re.compile(r'^cases: (\S+), (\d+) rows$')
FAILURE = re.compile(r'^BENCH FAIL: cycle ')
CASE_MISMATCH = re.compile(r'^BENCH FAIL: cycle \d+ \([0-9.]+ ns\): row \d+ survivor \d+: case file gives ')
PLUSARGS = ['+test=cases', '+seed=8']


def simulate(hook, design, work, name):
    log = os.path.join(work, name + '.log')
    environment = dict(os.environ, BENCH_DESIGN=design)
    result = subprocess.run([hook, os.path.join(work, 'cache_' + name), log] + PLUSARGS, env=environment,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        sys.exit(f'late_case_check: the {name} run could not run (exit {result.returncode}):\n{result.stdout}')
    with open(log) as handle:
        return [line.rstrip('\n') for line in handle]


def case_lines(lines):
    return [(index, CASE_LINE.match(line)) for index, line in enumerate(lines) if CASE_LINE.match(line)]


def frozen_copy(frozen_design, eco_tests, case, work):
    """Writes the frozen bench with the ECO bench's lines that read the case file, and its description."""
    with open(frozen_design) as handle:
        design = json.load(handle)
    bench = design['bench']
    if bench['inc'] != ['tb'] or bench['files'] != ['tb/ewu_tb.sv']:
        sys.exit(f'late_case_check: unexpected bench in {frozen_design}: {bench}')
    with open(eco_tests) as handle:
        eco_lines = handle.read().splitlines(keepends=True)
    wanted = [n for n, line in enumerate(eco_lines) if case in line and 'run_case_file' in line]
    if len(wanted) != 1:
        sys.exit(f'late_case_check: {eco_tests} reads {case} on {len(wanted)} lines, not 1')
    first = wanted[0]
    while first > 0 and eco_lines[first - 1].lstrip().startswith('//'):
        first -= 1
    added = eco_lines[first:wanted[0] + 1]

    folder = os.path.join(work, 'tb')
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree('tb', folder)
    tests = os.path.join(folder, 'ewu_tb_tests.svh')
    with open(tests) as handle:
        lines = handle.read().splitlines(keepends=True)
    if any(case in line for line in lines):
        sys.exit(f'late_case_check: the frozen bench already reads {case}')
    start = [n for n, line in enumerate(lines) if line.startswith('task automatic test_cases()')]
    if len(start) != 1:
        sys.exit('late_case_check: no single task test_cases in the frozen bench')
    end = next(n for n in range(start[0], len(lines)) if 'run_case_file(' not in lines[n] and n > start[0] + 1)
    lines[end:end] = added
    with open(tests, 'w') as handle:
        handle.writelines(lines)

    design['bench'] = dict(bench, inc=[folder], files=[os.path.join(folder, 'ewu_tb.sv')])
    path = os.path.join(work, 'frozen_design.json')
    with open(path, 'w') as handle:
        json.dump(design, handle, indent=2)
    return path


def main():
    parser = argparse.ArgumentParser(description="Shows that the late change's case file passes on the ECO RTL and fails on the frozen RTL")
    parser.add_argument('--simulate', required=True, help='the bench run hook: HOOK CACHE LOG PLUSARGS...')
    parser.add_argument('--eco-design', required=True)
    parser.add_argument('--frozen-design', default='design.json')
    parser.add_argument('--case', default='tests/cases/late_minmax_specials.mem')
    parser.add_argument('--work', required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    problems = []

    # ECO RTL, ECO BENCH
    eco_folder = os.path.dirname(arguments.eco_design)
    eco = simulate(arguments.simulate, arguments.eco_design, arguments.work, 'eco')
    read = [m for _, m in case_lines(eco) if m.group(1) == arguments.case]
    failures = [line for line in eco if line.startswith('BENCH FAIL')]
    if len(read) != 1 or int(read[0].group(2)) == 0:
        problems.append(f'ECO run: {len(read)} lines "cases: {arguments.case}, N rows" with N above 0, not 1')
    if failures or 'BENCH PASS' not in eco:
        problems.append(f'ECO run: {len(failures)} failure lines, BENCH PASS {"seen" if "BENCH PASS" in eco else "missing"}')
    eco_rows = int(read[0].group(2)) if read else 0
    print(f'ECO RTL, ECO bench: {arguments.case} read, {eco_rows} rows; '
          f'{len(failures)} failure lines; BENCH PASS {"seen" if "BENCH PASS" in eco else "missing"}')

    # FROZEN RTL, FROZEN BENCH WITH THE CASE FILE
    design = frozen_copy(arguments.frozen_design, os.path.join(eco_folder, 'tb', 'ewu_tb_tests.svh'),
                         arguments.case, arguments.work)
    frozen = simulate(arguments.simulate, design, arguments.work, 'frozen')
    cases = case_lines(frozen)
    late = [index for index, m in cases if m.group(1) == arguments.case]
    before = [index for index, m in cases if m.group(1) != arguments.case]
    failure_lines = [(index, line) for index, line in enumerate(frozen) if FAILURE.match(line)]
    if len(late) != 1:
        problems.append(f'frozen run: the case file ends {len(late)} times, not once')
    if not failure_lines:
        problems.append('frozen run: no failure, so the case file does not tell the frozen rule from the new one')
    start = max(before) if before else -1
    stray = [line for index, line in failure_lines
             if not CASE_MISMATCH.match(line) or index < start or (late and index > late[0])]
    if stray:
        problems.append(f'frozen run: {len(stray)} failures other than the case file\'s survivors in its rows, '
                        f'first: {stray[0]}')
    if any(line.startswith('BENCH PASS') for line in frozen):
        problems.append('frozen run: BENCH PASS')
    print(f'frozen RTL, frozen bench with the case file: {len(failure_lines)} failure lines, '
          f'{len(failure_lines) - len(stray)} of them survivors that differ from {arguments.case} in its rows')
    for _, line in failure_lines[:4]:
        print('  ' + line)

    for problem in problems:
        print('FAIL ' + problem)
    print('late case check: ' + ('FAIL' if problems else 'PASS'))
    return 1 if problems else 0


if __name__ == '__main__':
    sys.exit(main())
