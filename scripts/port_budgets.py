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


def choose(top_max, own_max, own_min, top_min, template_max, template_min):
    """The maximum and minimum delay of one window each: the partition's own constraint where the
    window holds it, so the partition keeps the delays that it was built to, and else the grid step
    nearest the middle."""
    if top_max <= template_max <= own_max:
        budget_max, kind_max = template_max, "split"
    else:
        budget_max, kind_max = on_grid(top_max, own_max, (top_max + own_max) / 2, True)
    if own_min <= template_min <= top_min:
        budget_min, kind_min = template_min, "split"
    else:
        budget_min, kind_min = on_grid(own_min, top_min, (own_min + top_min) / 2, False)
    return budget_max, kind_max, budget_min, kind_min


def ports_text(ports):
    return " ".join(sorted(ports, key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]))


def main():
    parser = argparse.ArgumentParser(description="Derives a partition's port budgets from flat timing and the partition's own slack.")
    parser.add_argument("--level", required=True, choices=["lane", "collector"])
    parser.add_argument("--template", required=True, help="the partition's functional constraints")
    parser.add_argument("--flat", action="append", required=True, help="a flat budget report, one for each corner")
    parser.add_argument("--own", action="append", required=True, help="CORNER=PATH of the partition's own port slacks")
    parser.add_argument("--output", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--source", default="", help="the build that the reports come from, for the output's first line")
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
        # plus its own slack at the port. A budget lies in both windows at every corner. Where the
        # group's window is empty, each port gets its own.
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
            windows = {}
            for corner, groups in flat.items():
                for port, entries in groups.get(line, {}).items():
                    window = windows.setdefault(port, {"top_max": -math.inf, "top_min": math.inf, "own_max": math.inf,
                                                       "own_min": -math.inf, "flat_setup": math.inf, "flat_hold": math.inf,
                                                       "worst": {}})
                    for late, early, _, setup, hold in entries:
                        if setup is not None:
                            window["flat_setup"] = min(window["flat_setup"], setup)
                        if hold is not None:
                            window["flat_hold"] = min(window["flat_hold"], hold)
                        if late > window["top_max"]:
                            window["top_max"], window["worst"]["top late"] = late, f"{port} at {corner}"
                        if early < window["top_min"]:
                            window["top_min"], window["worst"]["top early"] = early, f"{port} at {corner}"
                    if port not in own[corner]:
                        raise InputError(f"no own slack of {port} at {corner}")
                    setup, hold = own[corner][port]
                    if setup is not None and template_max + setup < window["own_max"]:
                        window["own_max"], window["worst"]["own late"] = template_max + setup, f"{port} at {corner}"
                    if hold is not None and template_min - hold > window["own_min"]:
                        window["own_min"], window["worst"]["own early"] = template_min - hold, f"{port} at {corner}"
            untimed = [port for port, window in windows.items() if window["own_max"] == math.inf or window["own_min"] == -math.inf]
            if untimed:
                raise InputError(f"{arguments.template}:{line}: the partition times none of {ports_text(untimed)}")

            group = {"top_max": -math.inf, "top_min": math.inf, "own_max": math.inf, "own_min": -math.inf,
                     "flat_setup": math.inf, "flat_hold": math.inf, "worst": {}}
            for port, window in windows.items():
                for key, better in (("top_max", max), ("own_min", max), ("top_min", min), ("own_max", min)):
                    value = better(group[key], window[key])
                    if value != group[key]:
                        group[key] = value
                        label = {"top_max": "top late", "own_min": "own early", "top_min": "top early", "own_max": "own late"}[key]
                        group["worst"][label] = window["worst"][label]
                group["flat_setup"] = min(group["flat_setup"], window["flat_setup"])
                group["flat_hold"] = min(group["flat_hold"], window["flat_hold"])

            # Each side stays one budget for the group where the group's window allows it.
            budget_max, kind_max, budget_min, kind_min = choose(group["top_max"], group["own_max"], group["own_min"],
                                                                group["top_min"], template_max, template_min)
            per_port = {}
            if "conflict" in (kind_max, kind_min):
                for port, window in windows.items():
                    port_max, port_kind_max, port_min, port_kind_min = choose(window["top_max"], window["own_max"], window["own_min"],
                                                                              window["top_min"], template_max, template_min)
                    per_port[port] = (port_max if kind_max == "conflict" else budget_max, port_kind_max if kind_max == "conflict" else kind_max,
                                      port_min if kind_min == "conflict" else budget_min, port_kind_min if kind_min == "conflict" else kind_min)
            for budget_line, kind, budget, index in ((line, kind_max, budget_max, 0), (min_line, kind_min, budget_min, 2)):
                if kind == "conflict":
                    by_value = {}
                    for port, values in per_port.items():
                        by_value.setdefault(values[index], []).append(port)
                    budgets[budget_line] = sorted(by_value.items())
                else:
                    budgets[budget_line] = [(budget, None)]
            table.append((line, command, windows, group, budget_max, kind_max, budget_min, kind_min, per_port))
    except (OSError, InputError, ValueError) as error:
        print(f"port budgets: cannot derive: {error}")
        return 1

    # BUDGET CONSTRAINTS
    # Per-port budgets follow their group's line, one line for each value, and take its place at
    # those ports. The ports that the flat timing does not time (the test enables) keep the group's.
    with open(arguments.template) as handle:
        text = handle.read().split("\n")
    for line, values in budgets.items():
        old = text[line - 1]
        if len(values) == 1 and values[0][1] is None:
            text[line - 1] = re.sub(r"(-(?:max|min)\s+)-?\d+(?:\.\d+)?(\s)", lambda match: f"{match.group(1)}{values[0][0]:g}{match.group(2)}", old, count=1)
            continue
        match = re.match(r"(\s*\S+\s.*-(?:max|min)\s+)-?\d+(?:\.\d+)?\s+(.*)$", old)
        if not match:
            raise SystemExit(f"port budgets: cannot rewrite {arguments.template}:{line}")
        template_value = delays[line][2]
        text[line - 1] = "\n".join([old] + [f"{match.group(1)}{value:g} [get_ports {{{ports_text(ports)}}}]"
                                             for value, ports in values if value != template_value])
    with open(arguments.output, "w") as handle:
        handle.write(f"# Port budgets of the {arguments.level}, written by scripts/port_budgets.py (make budgets) from the flat\n")
        handle.write(f"# timing and the partition's own slack{(' of ' + arguments.source) if arguments.source else ''}, on {arguments.template}.\n")
        handle.write("\n".join(text))

    conflicts = 0
    with open(arguments.table, "w") as handle:
        handle.write(f"{'line':>4} {'delay':16} {'ports':>5}  {'top late':>9} {'own late':>9} {'max':>6}  {'own early':>9} {'top early':>9} {'min':>6}"
                     f"  {'flat setup':>10} {'flat hold':>9}  note\n")
        for line, command, windows, group, budget_max, kind_max, budget_min, kind_min, per_port in table:
            if per_port:
                port_conflicts = [port for port, (_, port_kind_max, _, port_kind_min) in per_port.items() if "conflict" in (port_kind_max, port_kind_min)]
                conflicts += len(port_conflicts)
                maxima = sorted({values[0] for values in per_port.values()})
                minima = sorted({values[2] for values in per_port.values()})
                maxima_text = f"{maxima[0]:g}-{maxima[-1]:g}" if len(maxima) > 1 else f"{maxima[0]:g}"
                minima_text = f"{minima[0]:g}-{minima[-1]:g}" if len(minima) > 1 else f"{minima[0]:g}"
                narrowest_max = min(windows.items(), key=lambda item: item[1]["own_max"] - item[1]["top_max"])
                narrowest_min = min(windows.items(), key=lambda item: item[1]["top_min"] - item[1]["own_min"])
                note = f"per port, {len(port_conflicts)} conflicts"
                handle.write(f"{line:>4} {command:16} {len(windows):>5}  {group['top_max']:9.2f} {group['own_max']:9.2f} {maxima_text:>6}  "
                             f"{group['own_min']:9.2f} {group['top_min']:9.2f} {minima_text:>6}  {group['flat_setup']:10.2f} {group['flat_hold']:9.2f}  {note}\n")
                handle.write(f"     narrowest: max {narrowest_max[0]} {narrowest_max[1]['top_max']:.2f} to {narrowest_max[1]['own_max']:.2f}; "
                             f"min {narrowest_min[0]} {narrowest_min[1]['own_min']:.2f} to {narrowest_min[1]['top_min']:.2f}\n")
                for port in sorted(port_conflicts):
                    window = windows[port]
                    handle.write(f"     conflict {port}: max {window['top_max']:.2f} to {window['own_max']:.2f}, min {window['own_min']:.2f} to {window['top_min']:.2f}\n")
            else:
                handle.write(f"{line:>4} {command:16} {len(windows):>5}  {group['top_max']:9.2f} {group['own_max']:9.2f} {budget_max:6g}  "
                             f"{group['own_min']:9.2f} {group['top_min']:9.2f} {budget_min:6g}  {group['flat_setup']:10.2f} {group['flat_hold']:9.2f}  -\n")
            handle.write(f"     worst: " + "; ".join(f"{key} {value}" for key, value in sorted(group["worst"].items())) + "\n")
        handle.write(f"conflicts {conflicts}\n")
    print(open(arguments.table).read(), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
