#!/usr/bin/env python3
import argparse
import math
import re
import sys

GRID = 5.0


class InputError(Exception):
    pass


def number(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return value if math.isfinite(value) else None


# INPUTS
def read_flat(path, level):
    """Delays outside the partition, from a flat budget report:
    {max line: {port: [(late, early, min line, flat setup slack, flat hold slack)]}}."""
    prefix = {"lane": "u_lane", "collector": "u_collector"}[level]
    groups = {}
    corner = None
    ended = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "corner":
                corner = words[1]
            elif words[0] == "result":
                ended = True
            elif words[0] == "pin":
                instance, port = words[1].split("/", 1)
                if not instance.startswith(prefix) or words[3] in ("untimed", "unread"):
                    continue
                if len(words) != 11:
                    raise InputError(f"{path}: cannot read '{line.strip()}'")
                late, early = float(words[3]), float(words[4])
                groups.setdefault(int(words[7]), {}).setdefault(port, []).append(
                    (late, early, int(words[8]), number(words[9]), number(words[10])))
    if not ended or corner is None:
        raise InputError(f"{path}: cut short")
    if not groups:
        raise InputError(f"{path}: no pin of the {level}")
    return corner, groups


def read_own(path):
    """The partition's own port slacks under its sign-off constraints: {port: (setup, hold)}."""
    slacks = {}
    corner = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "port":
                if len(words) != 6:
                    raise InputError(f"{path}: cannot read '{line.strip()}'")
                slacks[words[1]] = (number(words[3]), number(words[4]))
    if not slacks:
        raise InputError(f"{path}: no port")
    return slacks


def template_delays(path):
    """The port delays of the partition's constraints by line: {line: (command, side, value)}."""
    delays = {}
    with open(path) as handle:
        for number_, text in enumerate(handle, 1):
            match = re.match(r"\s*(set_input_delay|set_output_delay)\s.*-(max|min)\s+(-?\d+(?:\.\d+)?)\s", text)
            if match:
                delays[number_] = (match.group(1), match.group(2), float(match.group(3)))
    return delays


# WINDOWS
def on_grid(low, high, aim, safe_high):
    """A budget in [low, high] on the grid nearest the aim; with no grid point inside, the bound that
    the partition can meet."""
    if low > high:
        return (math.floor(high) if safe_high else math.ceil(low)), "conflict"
    points = [GRID * step for step in range(math.ceil(low / GRID), math.floor(high / GRID) + 1)]
    if points:
        return min(points, key=lambda point: (abs(point - aim), point)), "split"
    return round(aim, 1), "split"


def main():
    parser = argparse.ArgumentParser(description="Derives a partition's port budgets from flat timing and the partition's own slack.")
    parser.add_argument("--level", required=True, choices=["lane", "collector"])
    parser.add_argument("--template", required=True, help="the partition's functional constraints")
    parser.add_argument("--flat", action="append", required=True, help="a flat budget report, one for each corner")
    parser.add_argument("--own", action="append", required=True, help="CORNER=PATH of the partition's own port slacks")
    parser.add_argument("--output", required=True)
    parser.add_argument("--table", required=True)
    arguments = parser.parse_args()

    try:
        delays = template_delays(arguments.template)
        flat = dict(read_flat(path, arguments.level) for path in arguments.flat)
        own = {}
        for entry in arguments.own:
            corner, _, path = entry.partition("=")
            own[corner] = read_own(path)
        if sorted(flat) != sorted(own):
            raise InputError(f"flat corners {sorted(flat)} and own corners {sorted(own)} differ")
        lines = sorted({line for groups in flat.values() for line in groups})
        for line in lines:
            if line not in delays:
                raise InputError(f"{arguments.template}:{line} holds no -max port delay")

        # Each group is one -max line of the template with its -min line. The top asks at least the
        # latest delay outside and at most the earliest one; the partition gives its template budget
        # plus its own slack at the port. A budget lies in both windows at every corner.
        budgets = {}
        table = []
        for line in lines:
            command, side, template_max = delays[line]
            if side != "max":
                raise InputError(f"{arguments.template}:{line} is not a -max delay")
            min_lines = {entry[2] for groups in flat.values() for entries in groups.get(line, {}).values() for entry in entries}
            if len(min_lines) != 1 or next(iter(min_lines)) not in delays:
                raise InputError(f"{arguments.template}:{line} has no single -min line")
            min_line = next(iter(min_lines))
            template_min = delays[min_line][2]
            top_max, top_min = -math.inf, math.inf
            own_max, own_min = math.inf, -math.inf
            worst = {}
            ports = set()
            flat_setup, flat_hold = math.inf, math.inf
            for corner, groups in flat.items():
                for port, entries in groups.get(line, {}).items():
                    ports.add(port)
                    for late, early, _, setup, hold in entries:
                        if setup is not None:
                            flat_setup = min(flat_setup, setup)
                        if hold is not None:
                            flat_hold = min(flat_hold, hold)
                        if late > top_max:
                            top_max, worst["top late"] = late, f"{port} at {corner}"
                        if early < top_min:
                            top_min, worst["top early"] = early, f"{port} at {corner}"
                    if port not in own[corner]:
                        raise InputError(f"no own slack of {port} at {corner}")
                    setup, hold = own[corner][port]
                    if setup is not None and template_max + setup < own_max:
                        own_max, worst["own late"] = template_max + setup, f"{port} at {corner}"
                    if hold is not None and template_min - hold > own_min:
                        own_min, worst["own early"] = template_min - hold, f"{port} at {corner}"
            if own_max == math.inf or own_min == -math.inf:
                raise InputError(f"{arguments.template}:{line}: the partition times none of {len(ports)} ports")
            budget_max, kind_max = on_grid(top_max, own_max, (top_max + own_max) / 2, True)
            budget_min, kind_min = on_grid(own_min, top_min, (own_min + top_min) / 2, False)
            budgets[line] = budget_max
            budgets[min_line] = budget_min
            table.append((line, command, len(ports), top_max, own_max, budget_max, kind_max, worst,
                          own_min, top_min, budget_min, kind_min, flat_setup, flat_hold))
    except (OSError, InputError, ValueError) as error:
        print(f"port budgets: cannot derive: {error}")
        return 1

    # BUDGET CONSTRAINTS
    with open(arguments.template) as handle:
        text = handle.read().split("\n")
    for line, value in budgets.items():
        old = text[line - 1]
        text[line - 1] = re.sub(r"(-(?:max|min)\s+)-?\d+(?:\.\d+)?(\s)", lambda match: f"{match.group(1)}{value:g}{match.group(2)}", old, count=1)
    with open(arguments.output, "w") as handle:
        handle.write(f"# Port budgets of the {arguments.level}, written by scripts/port_budgets.py from the flat timing and the\n")
        handle.write(f"# partition's own slack (table {arguments.table}), on {arguments.template}.\n")
        handle.write("\n".join(text))

    conflicts = 0
    with open(arguments.table, "w") as handle:
        handle.write(f"{'line':>4} {'delay':16} {'ports':>5}  {'top late':>9} {'own late':>9} {'max':>6}  {'own early':>9} {'top early':>9} {'min':>6}"
                     f"  {'flat setup':>10} {'flat hold':>9}  note\n")
        for line, command, ports, top_max, own_max, budget_max, kind_max, worst, own_min, top_min, budget_min, kind_min, flat_setup, flat_hold in table:
            notes = [kind for kind in (kind_max, kind_min) if kind == "conflict"]
            conflicts += len(notes)
            handle.write(f"{line:>4} {command:16} {ports:>5}  {top_max:9.2f} {own_max:9.2f} {budget_max:6g}  "
                         f"{own_min:9.2f} {top_min:9.2f} {budget_min:6g}  {flat_setup:10.2f} {flat_hold:9.2f}  {' '.join(notes) or '-'}\n")
            handle.write(f"     worst: " + "; ".join(f"{key} {value}" for key, value in sorted(worst.items())) + "\n")
        handle.write(f"conflicts {conflicts}\n")
    print(open(arguments.table).read(), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
