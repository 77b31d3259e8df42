#!/usr/bin/env python3
import argparse
import bisect
import csv
import hashlib
import json
import os
import re
import sys
import tomllib

# The solver's vector products run on at most four threads.
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "4")

import numpy as np  # noqa: E402

# SPECIFICATION
RAIL_LIMIT_PCT = 2.5  # static drop per rail, the levels' drops added
NETS = ("VDD", "VSS")
PARTITION_MASTERS = ("ewu_lane", "ewu_collector")

# SOLVER
TOLERANCE = 1e-10  # residual over injected current
MAX_ITERATIONS = 200000
LINK_OHMS = 1e-3  # between shapes of one layer that touch
LONG_VIA_UM = 1.0  # a via array longer than this along its wire is spread over the wire's nodes


class InputError(Exception):
    pass


def read_text(path):
    if not os.path.exists(path):
        raise InputError(f"{path}: missing")
    with open(path) as handle:
        return handle.read()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def read_json(path):
    try:
        return json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: {error}")


# SIGN-OFF CONFIGURATION
def read_limit(path):
    value = None
    seen = set()
    pending = [path]
    while pending:
        name = pending.pop()
        if name in seen:
            continue
        seen.add(name)
        try:
            config = tomllib.loads(read_text(name))
        except tomllib.TOMLDecodeError as error:
            raise InputError(f"{name}: {error}")
        if "include" in config:
            pending.append(config["include"])
        limit = config.get("limits", {}).get("ir_drop_pct")
        if limit is not None:
            value = limit if value is None else min(value, limit)
    if value is None:
        raise InputError(f"{path}: no limits.ir_drop_pct in it or its includes")
    return float(value)


# Sheet and cut resistances, the supply and the feed are read from the sign-off analysis's own script
# (ir/NET.tcl of the top's run: ::so::ohms, ::so::volts, ::so::sources). Its resistances are the
# kit's setRC.tcl values per micron times each layer's least width, and it gives M8 and M9 the
# 0.401 ohm of M7, which setRC.tcl leaves out. The sources are the top's M9 supply pins, since the
# configuration has no power.sources.
def read_analysis_script(path):
    text = read_text(path)
    ohms = re.search(r'^set ::so::ohms \[list ((?:"[^"]*" ?)+)\]$', text, re.M)
    volts = re.search(r'^set ::so::volts "([0-9.eE+-]+)"$', text, re.M)
    sources = re.search(r"^set ::so::sources \[list (.*)\]$", text, re.M)
    if not (ohms and volts and sources):
        raise InputError(f"{path}: resistances, supply or sources not found")
    words = re.findall(r'"([^"]*)"', ohms.group(1))
    if len(words) % 2:
        raise InputError(f"{path}: resistance list has an odd length")
    resistance = {words[i]: float(words[i + 1]) for i in range(0, len(words), 2)}
    box_pattern = r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]'
    boxes = [(layer, int(a), int(b), int(c), int(d))
             for layer, a, b, c, d in re.findall(box_pattern, sources.group(1))]
    if not boxes or len(boxes) != len(re.findall(r'\[list "\w+" \[list', sources.group(1))):
        raise InputError(f"{path}: source list not parsed")
    return resistance, float(volts.group(1)), boxes


# LEF
def read_lef(path, masters, pins):
    defined = set()
    macro = None
    pin = None
    layer = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
            defined.add(macro)
        elif words[0] == "SIZE" and macro and len(words) >= 4:
            masters.setdefault(macro, (float(words[1]), float(words[3])))
        elif words[0] == "PIN" and macro:
            pin = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "LAYER" and pin:
            layer = words[1]
        elif words[0] == "RECT" and pin in NETS and macro in PARTITION_MASTERS:
            try:
                box = [float(word) for word in words[-4:]]
            except ValueError:
                raise InputError(f"{path}:{number}: RECT not parsed")
            pins.setdefault((macro, pin), []).append((layer, *box))
        elif words[0] == "END" and len(words) > 1 and words[1] == macro:
            macro = None
    return defined


# DEF
def parse_def(path, wanted):
    if not os.path.exists(path):
        raise InputError(f"{path}: missing")
    units = None
    vias = {}
    components = {}
    wires = {net: [] for net in NETS}
    via_uses = {net: [] for net in NETS}
    section = None
    net = None
    done = False
    wire_pattern = re.compile(
        r"^\s*(?:\+ ROUTED|NEW) (\w+) (\d+) \+ SHAPE \w+ \( (-?\d+) (-?\d+) \)"
        r"(?: \( (-?\d+|\*) (-?\d+|\*) \)| (\S+))\s*;?\s*$")
    place_pattern = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] in ("VIAS", "COMPONENTS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                if section == "SPECIALNETS":
                    done = True
                    break
                section = None
            elif section == "VIAS" and words[0] == "-":
                vias[words[1]] = parse_via(line, path, number)
            elif section == "COMPONENTS" and words[0] == "-":
                name = words[1].replace("\\", "")
                if name not in wanted:
                    continue
                match = place_pattern.match(line)
                if not match:
                    raise InputError(f"{path}:{number}: component {name} is not placed")
                components[name] = (match.group(2), int(match.group(3)), int(match.group(4)),
                                    match.group(5))
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1] if words[1] in NETS else None
                    continue
                if net is None or words[0] == ";" or line.strip().startswith("+ USE"):
                    continue
                match = wire_pattern.match(line)
                if not match:
                    raise InputError(f"{path}:{number}: special wire not parsed")
                layer, width, x1, y1, x2, y2, via = match.groups()
                x1, y1 = int(x1), int(y1)
                if via:
                    via_uses[net].append((via, x1, y1))
                else:
                    x2 = x1 if x2 == "*" else int(x2)
                    y2 = y1 if y2 == "*" else int(y2)
                    wires[net].append((layer, int(width), x1, y1, x2, y2))
    if not done or units is None:
        raise InputError(f"{path}: no UNITS or SPECIALNETS section")
    for net in NETS:
        for via, _, _ in via_uses[net]:
            if via not in vias:
                raise InputError(f"{path}: via {via} of {net} is not defined in VIAS")
    return units, vias, components, wires, via_uses


def layer_number(name):
    match = re.fullmatch(r"[MV](\d+)", name)
    return int(match.group(1)) if match else None


def parse_via(line, path, number):
    words = line.replace(";", " ").split()
    layers = re.search(r"\+ LAYERS (\w+) (\w+) (\w+)", line)
    if layers:
        bottom, cut, top = layers.groups()
        cut_size = re.search(r"\+ CUTSIZE (\d+) (\d+)", line)
        spacing = re.search(r"\+ CUTSPACING (\d+) (\d+)", line)
        rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", line)
        if not (cut_size and spacing):
            raise InputError(f"{path}:{number}: via rule {words[1]} not parsed")
        rows, cols = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
        width = cols * int(cut_size.group(1)) + (cols - 1) * int(spacing.group(1))
        height = rows * int(cut_size.group(2)) + (rows - 1) * int(spacing.group(2))
        return {"bottom": bottom, "cut": cut, "top": top, "cuts": rows * cols,
                "extent": (width, height)}
    rects = re.findall(r"\+ RECT (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
    if not rects:
        raise InputError(f"{path}:{number}: via {words[1]} not parsed")
    metals = sorted({layer for layer, *_ in rects if layer.startswith("M")}, key=layer_number)
    cut_rects = [rect for rect in rects if rect[0].startswith("V")]
    if len(metals) != 2 or not cut_rects:
        raise InputError(f"{path}:{number}: via {words[1]} has no cut between two metals")
    xs = [int(v) for rect in cut_rects for v in (rect[1], rect[3])]
    ys = [int(v) for rect in cut_rects for v in (rect[2], rect[4])]
    return {"bottom": metals[0], "cut": cut_rects[0][0], "top": metals[1], "cuts": len(cut_rects),
            "extent": (max(xs) - min(xs), max(ys) - min(ys))}


# SIGN-OFF RUN FILES
def read_partition_currents(path, boxes, units):
    """Current out of the run's source boxes, by the node inside the box (layer, x and y in um)."""
    layers = {box[0] for box in boxes}
    scaled = [(layer, a / units, b / units, c / units, d / units) for layer, a, b, c, d in boxes]
    tolerance = 0.5 / units

    def in_box(layer, x, y):
        return any(layer == box[0] and box[1] - tolerance <= x <= box[3] + tolerance
                   and box[2] - tolerance <= y <= box[4] + tolerance for box in scaled)

    currents = {}
    rows = 0
    if not os.path.exists(path):
        raise InputError(f"{path}: missing")
    with open(path) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if not header or header[0] != "Node0 Layer" or len(header) != 7:
            raise InputError(f"{path}: header not recognised")
        for row in reader:
            rows += 1
            if len(row) != 7:
                raise InputError(f"{path}:{rows + 1}: row not parsed")
            if row[0] not in layers and row[3] not in layers:
                continue
            try:
                x0, y0, x1, y1, amps = (float(row[i]) for i in (1, 2, 4, 5, 6))
            except ValueError:
                raise InputError(f"{path}:{rows + 1}: row not parsed")
            inside0 = in_box(row[0], x0, y0)
            inside1 = in_box(row[3], x1, y1)
            if inside0 != inside1:
                key = (row[0], x0, y0) if inside0 else (row[3], x1, y1)
                currents[key] = currents.get(key, 0.0) + abs(amps)
    if not rows:
        raise InputError(f"{path}: no rows")
    return currents


def read_worst_voltage_drop(path, net, volts):
    worst = None
    if not os.path.exists(path):
        raise InputError(f"{path}: missing")
    with open(path) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if not header or header[-1] != "Voltage":
            raise InputError(f"{path}: header not recognised")
        for number, row in enumerate(reader, 2):
            try:
                voltage = float(row[-1])
            except (ValueError, IndexError):
                raise InputError(f"{path}:{number}: row not parsed")
            drop = volts - voltage if net == "VDD" else voltage
            worst = drop if worst is None else max(worst, drop)
    if worst is None:
        raise InputError(f"{path}: no rows")
    return worst


def read_instance_power(path):
    power = {}
    text = read_text(path).splitlines()
    if not text or text[0].split("\t")[0] != "instance" or text[0].split("\t")[-1] != "total_w":
        raise InputError(f"{path}: header not recognised")
    for number, line in enumerate(text[1:], 2):
        fields = line.split("\t")
        try:
            power[fields[0]] = (fields[1], float(fields[-1]))
        except (ValueError, IndexError):
            raise InputError(f"{path}:{number}: row not parsed")
    return power


def figure(report, name, path):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        raise InputError(f"{path}: figure {name} missing")
    return float(value)


# GRID
class Grid:
    """One supply net: wires with nodes along their centre lines, vias and pads."""

    def __init__(self, net, units):
        self.net = net
        self.units = units
        self.wires = []  # layer, horizontal, fixed, low, high, width, label
        self.by_layer = {}
        self.positions = []
        self.pads = {}
        self.vias = []  # bottom end, top end, cut layer, cuts, long span
        self.links = []
        self.injections = []
        self.sources = []

    def add_wire(self, layer, width, x1, y1, x2, y2, label=None):
        horizontal = y1 == y2 and x1 != x2
        if horizontal:
            fixed, low, high = y1, min(x1, x2), max(x1, x2)
        else:
            fixed, low, high = x1, min(y1, y2), max(y1, y2)
        self.wires.append((layer, horizontal, fixed, low, high, width, label))
        self.positions.append({low, high})
        return len(self.wires) - 1

    def index(self):
        self.by_layer = {}
        for number, wire in enumerate(self.wires):
            self.by_layer.setdefault(wire[0], []).append(number)
        self.arrays = {}
        for layer, numbers in self.by_layer.items():
            rects = np.array([self.rect(n) for n in numbers], dtype=np.int64)
            self.arrays[layer] = (np.array(numbers), rects)

    def rect(self, number):
        layer, horizontal, fixed, low, high, width, _ = self.wires[number]
        half = width // 2
        if horizontal:
            return (low - half, fixed - half, high + half, fixed + half)
        return (fixed - half, low - half, fixed + half, high + half)

    def find_wire(self, layer, x, y):
        if layer not in self.arrays:
            return None
        numbers, rects = self.arrays[layer]
        hit = np.nonzero((rects[:, 0] <= x) & (rects[:, 2] >= x)
                         & (rects[:, 1] <= y) & (rects[:, 3] >= y))[0]
        return int(numbers[hit[0]]) if len(hit) else None

    def along(self, number, x, y):
        _, horizontal, _, low, high, _, _ = self.wires[number]
        return min(max(x if horizontal else y, low), high)

    def end(self, layer, x, y):
        number = self.find_wire(layer, x, y)
        if number is None:
            return ("pad", layer, x, y)
        position = self.along(number, x, y)
        self.positions[number].add(position)
        return ("wire", number, position)

    def add_via(self, definition, x, y):
        bottom = self.end(definition["bottom"], x, y)
        top = self.end(definition["top"], x, y)
        span = None
        if bottom[0] == "wire" and top[0] == "wire":
            horizontal = self.wires[bottom[1]][1]
            length = definition["extent"][0 if horizontal else 1]
            if length > LONG_VIA_UM * self.units and self.wires[top[1]][1] == horizontal:
                centre = x if horizontal else y
                span = (centre - length // 2, centre + length // 2)
                for end in (bottom, top):
                    self.positions[end[1]].update(span)
        self.vias.append((bottom, top, definition["cut"], definition["cuts"], span))

    def inject_on_wire(self, number, x, y, amps):
        self.injections.append((self.end_on(number, x, y), amps))

    def link_touching(self):
        for layer, (numbers, rects) in self.arrays.items():
            for i in range(len(numbers)):
                a = rects[i]
                hit = np.nonzero((rects[i + 1:, 0] <= a[2]) & (rects[i + 1:, 2] >= a[0])
                                 & (rects[i + 1:, 1] <= a[3]) & (rects[i + 1:, 3] >= a[1]))[0]
                for j in hit + i + 1:
                    b = rects[j]
                    x = (max(a[0], b[0]) + min(a[2], b[2])) // 2
                    y = (max(a[1], b[1]) + min(a[3], b[3])) // 2
                    self.links.append((self.end_on(int(numbers[i]), x, y),
                                       self.end_on(int(numbers[j]), x, y)))

    def end_on(self, number, x, y):
        position = self.along(number, x, y)
        self.positions[number].add(position)
        return ("wire", number, position)

    def add_source_box(self, layer, x1, y1, x2, y2):
        self.sources.append((layer, x1, y1, x2, y2))
        if layer not in self.arrays:
            return
        numbers, rects = self.arrays[layer]
        hit = np.nonzero((rects[:, 0] <= x2) & (rects[:, 2] >= x1)
                         & (rects[:, 1] <= y2) & (rects[:, 3] >= y1))[0]
        for number in numbers[hit]:
            number = int(number)
            for x, y in ((x1, y1), (x2, y2)):
                self.positions[number].add(self.along(number, x, y))

    # NETWORK
    def build(self, resistance):
        for bottom, top, _, _, span in self.vias:
            if span:
                shared = {p for end in (bottom, top) for p in self.positions[end[1]]
                          if span[0] <= p <= span[1]}
                self.positions[bottom[1]].update(shared)
                self.positions[top[1]].update(shared)
        self.node_base = []
        self.sorted_positions = []
        count = 0
        for positions in self.positions:
            ordered = sorted(positions)
            self.sorted_positions.append(ordered)
            self.node_base.append(count)
            count += len(ordered)
        pad_keys = set()
        for bottom, top, *_ in self.vias:
            for end in (bottom, top):
                if end[0] == "pad":
                    pad_keys.add(end)
        for key, _ in self.injections:
            if key[0] == "pad":
                pad_keys.add(key)
        self.pads = {key: count + n for n, key in enumerate(sorted(pad_keys))}
        count += len(self.pads)
        self.node_count = count

        first, second, conductance = [], [], []
        for number, (layer, horizontal, fixed, low, high, width, _) in enumerate(self.wires):
            if layer not in resistance:
                raise InputError(f"no sheet resistance for {layer}")
            ordered = self.sorted_positions[number]
            base = self.node_base[number]
            for k in range(len(ordered) - 1):
                length = ordered[k + 1] - ordered[k]
                first.append(base + k)
                second.append(base + k + 1)
                conductance.append(width / (resistance[layer] * length) if length else 1 / LINK_OHMS)
        for bottom, top, cut, cuts, span in self.vias:
            if cut not in resistance or resistance[cut] <= 0:
                raise InputError(f"no cut resistance for {cut}")
            if span is None:
                first.append(self.node(bottom))
                second.append(self.node(top))
                conductance.append(cuts / resistance[cut])
                continue
            # A long array is cut into the pieces between the midpoints of the wire's nodes.
            ordered = [p for p in self.sorted_positions[bottom[1]] if span[0] <= p <= span[1]]
            for k, position in enumerate(ordered):
                low = span[0] if k == 0 else (ordered[k - 1] + position) / 2
                high = span[1] if k == len(ordered) - 1 else (ordered[k + 1] + position) / 2
                share = cuts * (high - low) / (span[1] - span[0])
                if share <= 0:
                    continue
                first.append(self.node(("wire", bottom[1], position)))
                second.append(self.node(("wire", top[1], position)))
                conductance.append(share / resistance[cut])
        for a, b in self.links:
            first.append(self.node(a))
            second.append(self.node(b))
            conductance.append(1 / LINK_OHMS)
        self.first = np.array(first, dtype=np.int64)
        self.second = np.array(second, dtype=np.int64)
        self.conductance = np.array(conductance)

        self.current = np.zeros(count)
        for key, amps in self.injections:
            self.current[self.node(key)] += amps

        self.is_source = np.zeros(count, dtype=bool)
        for layer, x1, y1, x2, y2 in self.sources:
            for number in self.by_layer.get(layer, []):
                _, horizontal, fixed, low, high, width, _ = self.wires[number]
                a, b = (y1, y2) if horizontal else (x1, x2)
                if not (a <= fixed <= b):
                    continue
                a, b = (x1, x2) if horizontal else (y1, y2)
                ordered = self.sorted_positions[number]
                for k in range(bisect.bisect_left(ordered, a), bisect.bisect_right(ordered, b)):
                    self.is_source[self.node_base[number] + k] = True
        if not self.is_source.any():
            raise InputError(f"{self.net}: no node lies in a source box")

    def node(self, key):
        if key[0] == "pad":
            return self.pads[key]
        _, number, position = key
        ordered = self.sorted_positions[number]
        k = bisect.bisect_left(ordered, position)
        if k == len(ordered) or ordered[k] != position:
            raise RuntimeError("node position was not registered")
        return self.node_base[number] + k

    def location(self, node):
        for key, number in self.pads.items():
            if number == node:
                return key[1], key[2] / self.units, key[3] / self.units
        number = bisect.bisect_right(self.node_base, node) - 1
        layer, horizontal, fixed, *_ = self.wires[number]
        position = self.sorted_positions[number][node - self.node_base[number]]
        x, y = (position, fixed) if horizontal else (fixed, position)
        return layer, x / self.units, y / self.units

    def layer_worst(self):
        layers = np.empty(self.node_count, dtype=object)
        for number, wire in enumerate(self.wires):
            layers[self.wire_nodes(number)] = wire[0]
        for key, node in self.pads.items():
            layers[node] = key[1]
        order = sorted(set(layers), key=lambda layer: (layer_number(layer) or 0, layer))
        return {layer: float(self.drop[layers == layer].max()) for layer in order}

    def wire_nodes(self, number):
        base = self.node_base[number]
        return np.arange(base, base + len(self.sorted_positions[number]))

    # SOLVE
    def solve(self):
        count = self.node_count
        parent = components(count, self.first, self.second)
        fed = np.zeros(count, dtype=bool)
        fed[np.unique(parent[self.is_source])] = True
        reached = fed[parent]
        stranded = (~reached) & (self.current > 0)
        if stranded.any():
            layer, x, y = self.location(int(np.nonzero(stranded)[0][0]))
            raise InputError(f"{self.net}: {self.current[stranded].sum() * 1e3:.3f} mA is drawn from "
                             f"shapes with no path to a source (first on {layer} at {x:.3f}, {y:.3f})")
        free = reached & ~self.is_source
        number = np.full(count, -1, dtype=np.int64)
        number[free] = np.arange(free.sum())
        size = int(free.sum())
        a, b, g = number[self.first], number[self.second], self.conductance
        diagonal = np.bincount(a[a >= 0], g[a >= 0], minlength=size) \
            + np.bincount(b[b >= 0], g[b >= 0], minlength=size)
        both = (a >= 0) & (b >= 0)
        a, b, g = a[both], b[both], g[both]

        def multiply(x):
            return diagonal * x - np.bincount(a, g * x[b], minlength=size) \
                - np.bincount(b, g * x[a], minlength=size)

        rhs = self.current[free]
        inverse = 1 / diagonal
        x = np.zeros(size)
        residual = rhs.copy()
        z = inverse * residual
        direction = z.copy()
        rz = residual @ z
        scale = np.abs(rhs).sum()
        for iteration in range(1, MAX_ITERATIONS + 1):
            product = multiply(direction)
            alpha = rz / (direction @ product)
            x += alpha * direction
            residual -= alpha * product
            if np.abs(residual).max() <= TOLERANCE * scale:
                break
            z = inverse * residual
            rz_next = residual @ z
            direction = z + (rz_next / rz) * direction
            rz = rz_next
        else:
            raise InputError(f"{self.net}: solver did not converge in {MAX_ITERATIONS} iterations")
        self.drop = np.zeros(count)
        self.drop[free] = x
        self.iterations = iteration
        self.resistors = len(self.conductance)

        # Kirchhoff: what the sources deliver must be what the grid draws.
        feed = self.is_source[self.first] != self.is_source[self.second]
        self.delivered = float((self.conductance[feed]
                                * (self.drop[self.first[feed]] + self.drop[self.second[feed]])).sum())
        return self.drop


def components(count, first, second):
    parent = list(range(count))

    def root(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for a, b in zip(first.tolist(), second.tolist()):
        ra, rb = root(a), root(b)
        if ra != rb:
            parent[max(ra, rb)] = min(ra, rb)
    return np.array([root(node) for node in range(count)], dtype=np.int64)


# INPUTS
def check_inputs(report, report_path, files):
    inputs = report.get("inputs", {})
    for key, path in files:
        if key not in inputs:
            raise InputError(f"{report_path}: the run did not read {key}")
        if inputs[key] != sha256(path):
            raise InputError(f"{path} is not the {key} that {report_path} was made from")


def read_partition_run(folder, level_def, units):
    report_path = os.path.join(folder, "report.json")
    report = read_json(report_path)
    check_inputs(report, report_path, [(level_def, level_def)])
    power = figure(report, "power_mw", report_path) / 1e3
    run = {"nets": {}}
    for net in NETS:
        _, volts, boxes = read_analysis_script(os.path.join(folder, "ir", f"{net}.tcl"))
        currents = read_partition_currents(os.path.join(folder, "ir", f"{net}.current.csv"), boxes, units)
        drawn = sum(currents.values())
        if abs(drawn - power / volts) > 0.01 * power / volts:
            raise InputError(f"{folder}: {net} draws {drawn * 1e3:.2f} mA at its pins, "
                             f"not the {power / volts * 1e3:.2f} mA of its {power * 1e3:.2f} mW")
        worst = read_worst_voltage_drop(os.path.join(folder, "ir", f"{net}.voltage.csv"), net, volts)
        run["nets"][net] = {"boxes": boxes, "currents": currents, "worst": worst, "volts": volts}
    return run


def pin_wires(pins, master, net, origin, orient, units):
    if orient != "N":
        raise InputError(f"{master} placed {orient}: only unrotated partitions are handled")
    shapes = []
    for layer, x1, y1, x2, y2 in pins.get((master, net), []):
        box = [round(v * units) for v in (x1, y1, x2, y2)]
        shapes.append((layer, box[0] + origin[0], box[1] + origin[1], box[2] + origin[0], box[3] + origin[1]))
    if not shapes:
        raise InputError(f"{master} has no {net} pin shapes in its abstract")
    return shapes


def percent(volts, supply):
    return 100 * volts / supply


def arguments(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", default="build/top/final.def")
    parser.add_argument("--config", default="signoff/ewu.toml")
    parser.add_argument("--run", default="build/signoff/ewu")
    parser.add_argument("--partition", action="append", default=[], metavar="MASTER=RUN")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--partition-current", choices=("pins", "even"), default="pins")
    parser.add_argument("--scale-partition-current", type=float, default=1.0)
    parser.add_argument("--drop-strap", action="append", default=[], metavar="LAYER:UM")
    return parser.parse_args(argv)


def load(args):
    design = argparse.Namespace()

    # TOP RUN
    design.top_limit = read_limit(args.config)
    report_path = os.path.join(args.run, "report.json")
    report = read_json(report_path)
    try:
        top_def = tomllib.loads(read_text(args.config))["files"]["def"]
    except (tomllib.TOMLDecodeError, KeyError):
        raise InputError(f"{args.config}: no files.def")
    check_inputs(report, report_path, [(top_def, args.def_path)])
    power = read_instance_power(os.path.join(args.run, "power", "instances.tsv"))
    design.analysis = {net: read_analysis_script(os.path.join(args.run, "ir", f"{net}.tcl")) for net in NETS}
    design.resistance, design.volts, _ = design.analysis["VDD"]
    if any(design.analysis[net][:2] != (design.resistance, design.volts) for net in NETS):
        raise InputError("the nets' analyses differ in resistances or supply")
    design.own_cells = {name: watts for name, (cell, watts) in power.items()
                        if cell not in PARTITION_MASTERS and watts > 0}
    own_power = figure(report, "power_mw", report_path) - figure(report, "macro_power_mw", report_path)
    if abs(sum(design.own_cells.values()) * 1e3 - own_power) > 0.01 * own_power:
        raise InputError(f"{report_path}: the top's cells add up to "
                         f"{sum(design.own_cells.values()) * 1e3:.3f} mW, not the run's {own_power:.3f} mW")

    # ABSTRACTS
    # The partitions' abstracts must be those that the top's run read.
    design.masters, design.pins = {}, {}
    for path in args.lef:
        if read_lef(path, design.masters, design.pins) & set(PARTITION_MASTERS):
            check_inputs(report, report_path, [(os.path.relpath(path), path)])
    for master in PARTITION_MASTERS:
        if (master, "VDD") not in design.pins or (master, "VSS") not in design.pins:
            raise InputError(f"no abstract with the supply pins of {master} given")

    # TOP LAYOUT
    wanted = set(design.own_cells) | {name for name, (cell, _) in power.items() if cell in PARTITION_MASTERS}
    design.units, design.vias, design.components, design.wires, design.via_uses = \
        parse_def(args.def_path, wanted)
    missing = sorted(set(design.own_cells) - set(design.components))
    if missing:
        raise InputError(f"{args.def_path}: {len(missing)} powered cells not placed, first {missing[0]}")
    design.instances = {name: place for name, place in design.components.items()
                        if place[0] in PARTITION_MASTERS}
    if not design.instances:
        raise InputError(f"{args.def_path}: no partition instances")

    # PARTITION RUNS
    partitions = dict(item.partition("=")[::2] for item in args.partition)
    if set(partitions) != set(PARTITION_MASTERS):
        raise InputError(f"give --partition for each of {', '.join(PARTITION_MASTERS)}")
    design.runs = {}
    for master, folder in partitions.items():
        level_def = next((key for key in read_json(os.path.join(folder, "report.json")).get("inputs", {})
                          if key.endswith("final.def")), None)
        if level_def is None:
            raise InputError(f"{folder}: the run read no final.def")
        design.runs[master] = read_partition_run(folder, level_def, design.units)
        for net in NETS:
            abstract = sorted(pin_wires(design.pins, master, net, (0, 0), "N", design.units))
            if abstract != sorted(design.runs[master]["nets"][net]["boxes"]):
                raise InputError(f"{master}: the abstract's {net} pins differ from its run's sources")
            if design.runs[master]["nets"][net]["volts"] != design.volts:
                raise InputError(f"{folder}: {net} is analysed at another supply than the top's")

    design.dropped = []
    for item in args.drop_strap:
        layer, _, place = item.partition(":")
        try:
            design.dropped.append((layer, round(float(place) * design.units)))
        except ValueError:
            raise InputError(f"--drop-strap {item}: give LAYER:UM")
        if not any((wire[0], wire[3] if wire[3] == wire[5] else wire[2]) == design.dropped[-1]
                   for net in NETS for wire in design.wires[net]):
            raise InputError(f"--drop-strap {item} matches no supply wire")
    return design


def net_grid(net, design, args):
    units = design.units
    grid = Grid(net, units)
    for layer, width, x1, y1, x2, y2 in design.wires[net]:
        if (layer, y1 if y1 == y2 else x1) not in design.dropped:
            grid.add_wire(layer, width, x1, y1, x2, y2)
    grid.instance_wires = {}
    for name, (master, x, y, orient) in design.instances.items():
        grid.instance_wires[name] = []
        for layer, x1, y1, x2, y2 in pin_wires(design.pins, master, net, (x, y), orient, units):
            if x2 - x1 >= y2 - y1:
                number = grid.add_wire(layer, y2 - y1, x1, (y1 + y2) // 2, x2, (y1 + y2) // 2, name)
            else:
                number = grid.add_wire(layer, x2 - x1, (x1 + x2) // 2, y1, (x1 + x2) // 2, y2, name)
            grid.instance_wires[name].append(number)
    grid.index()
    for via, x, y in design.via_uses[net]:
        grid.add_via(design.vias[via], x, y)

    # Top cells draw at the M1 rail of their net along their lower or upper edge.
    rails = {}
    for number in grid.by_layer.get("M1", []):
        _, horizontal, fixed, *_ = grid.wires[number]
        if horizontal:
            rails.setdefault(fixed, []).append(number)
    for name, watts in design.own_cells.items():
        master, x, y, orient = design.components[name]
        if master not in design.masters:
            raise InputError(f"{master} of {name} is in no LEF given")
        width, height = (round(v * units) for v in design.masters[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        centre = x + width // 2
        found = [number for edge in (y, y + height) for number in rails.get(edge, [])
                 if grid.wires[number][3] <= centre <= grid.wires[number][4]]
        if not found:
            raise InputError(f"{name} at ({x / units:.3f}, {y / units:.3f}) is on no {net} rail")
        for number in found:
            grid.inject_on_wire(number, centre, grid.wires[number][2], watts / design.volts / len(found))

    # Partitions draw at their pin shapes.
    grid.crossings = {}
    for name, (master, x, y, orient) in design.instances.items():
        run = design.runs[master]["nets"][net]
        mine = set(grid.instance_wires[name])
        ends = [end for bottom, top, *_ in grid.vias for end in (bottom, top)
                if end[0] == "wire" and end[1] in mine]
        grid.crossings[name] = len(ends)
        if not ends:
            raise InputError(f"{name}: no via reaches its {net} pins")
        if args.partition_current == "even":
            total = sum(run["currents"].values()) * args.scale_partition_current
            for end in ends:
                grid.injections.append((end, total / len(ends)))
            continue
        for (layer, px, py), amps in run["currents"].items():
            tx, ty = x + round(px * units), y + round(py * units)
            number = next((n for n in grid.instance_wires[name] if grid.wires[n][0] == layer
                           and grid.rect(n)[0] <= tx <= grid.rect(n)[2]
                           and grid.rect(n)[1] <= ty <= grid.rect(n)[3]), None)
            if number is None:
                raise InputError(f"{name}: a {net} pin current at ({px}, {py}) is on no pin shape")
            grid.inject_on_wire(number, tx, ty, amps * args.scale_partition_current)

    for layer, x1, y1, x2, y2 in design.analysis[net][2]:
        grid.add_source_box(layer, x1, y1, x2, y2)
    grid.link_touching()
    grid.build(design.resistance)
    return grid


def analyse(net, design, args):
    grid = net_grid(net, design, args)
    drop = grid.solve()
    drawn = grid.current.sum()
    if abs(grid.delivered - drawn) > 1e-6 * drawn:
        raise InputError(f"{net}: sources deliver {grid.delivered * 1e3:.4f} mA, "
                         f"the grid draws {drawn * 1e3:.4f} mA")
    grid.at_pins = {name: float(drop[np.concatenate([grid.wire_nodes(n) for n in numbers])].max())
                    for name, numbers in grid.instance_wires.items()}
    return grid


def main():
    args = arguments()
    design = load(args)
    grids = {net: analyse(net, design, args) for net in NETS}
    volts = design.volts

    # REPORT
    failed = False
    method = "at the pins as each partition's run draws it" if args.partition_current == "pins" \
        else "spread evenly over the crossings of its pins"
    print(f"top grid of {args.def_path} at {volts} V, partition current {method}"
          + (f", scaled by {args.scale_partition_current:g}" if args.scale_partition_current != 1 else "")
          + (f", without {', '.join(args.drop_strap)}" if args.drop_strap else ""))
    for net, grid in grids.items():
        worst = int(np.argmax(grid.drop))
        layer, x, y = grid.location(worst)
        share = percent(grid.drop[worst], volts)
        verdict = "pass" if share <= design.top_limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{net}: {grid.node_count} nodes, {grid.resistors} resistors, {grid.iterations} iterations, "
              f"{grid.current.sum() * 1e3:.2f} mA drawn")
        print(f"{net}: worst by layer " + ", ".join(f"{layer} {value * 1e3:.2f} mV"
                                                    for layer, value in grid.layer_worst().items()))
        print(f"{net}: top worst {grid.drop[worst] * 1e3:.3f} mV ({share:.3f} %) on {layer} at "
              f"({x:.3f}, {y:.3f}), limit {design.top_limit} %: {verdict}")
    print(f"{'instance':<12} {'net':<4} {'crossings':>9} {'top mV':>8} {'own mV':>8} {'sum %':>7} limit")
    for name, (master, *_) in sorted(design.instances.items()):
        for net, grid in grids.items():
            top = grid.at_pins[name]
            own = design.runs[master]["nets"][net]["worst"]
            total = percent(top + own, volts)
            verdict = "pass" if total <= RAIL_LIMIT_PCT else "FAIL"
            failed |= verdict == "FAIL"
            print(f"{name:<12} {net:<4} {grid.crossings[name]:>9} {top * 1e3:>8.3f} {own * 1e3:>8.3f} "
                  f"{total:>7.3f} {RAIL_LIMIT_PCT} % {verdict}")
    print(f"top_ir: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        print(f"top_ir: cannot run: {error}", file=sys.stderr)
        print("top_ir: FAIL")
        sys.exit(2)
