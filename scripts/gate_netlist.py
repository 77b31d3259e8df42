import os
import re
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SIMULATE = os.environ.get("SIMULATE_NETLIST", str(ROOT / "tools" / "netlist_sim.sh"))
MACRO_MODELS = [ROOT / "sim" / "fakeregfile_128x64.v", ROOT / "sim" / "fakeram7_64x256.v", ROOT / "sim" / "ICGx1_ASAP7_75t_L.v"]
LEVEL_MODULES = {"lane": "ewu_lane", "collector": "ewu_collector", "top": "ewu"}
PARTITION_LEVELS = ("lane", "collector")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")
BUFFER = re.compile(r"^(BUFx|HB\dx)")
INVERTER = re.compile(r"^(INVx|CKINVDCx)")
SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_")
CELL_SUFFIX = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL|SRAM)$")


class CheckError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}  # name -> (direction, msb, lsb)
        self.port_order = []
        self.ranges = {}  # declared bus name -> (msb, lsb)
        self.instances = []  # (cell, name, {pin: [bit nets, msb first]})
        self.assigns = []  # (lhs bits, rhs bits)

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


# NETLIST READER
def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def constant_bits(token):
    width, _, rest = token.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "")
    if base == "b":
        value = digits
    elif base == "h":
        value = "".join(format(int(c, 16), "04b") if c not in "xXzZ" else c * 4 for c in digits)
    elif base == "o":
        value = "".join(format(int(c, 8), "03b") if c not in "xXzZ" else c * 3 for c in digits)
    else:
        value = format(int(digits), "b")
    value = value.rjust(int(width), "0")[-int(width):]
    return [f"1'b{bit}" for bit in value]


def read_netlist(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read netlist {path}: {error}")
    words = tokens(text)
    modules = {}
    position = 0

    def expect(symbol):
        nonlocal position
        if words[position] != symbol:
            raise CheckError(f"{path}: expected '{symbol}' near token {position} '{' '.join(words[position:position + 8])}'")
        position += 1

    def number():
        nonlocal position
        word = words[position]
        if not word.isdigit():
            raise CheckError(f"{path}: expected a number near '{' '.join(words[position:position + 8])}'")
        position += 1
        return int(word)

    def expression(module):
        nonlocal position
        word = words[position]
        if word == "{":
            position += 1
            result = []
            while True:
                result += expression(module)
                if words[position] == ",":
                    position += 1
                    continue
                expect("}")
                return result
        if "'" in word:
            position += 1
            return constant_bits(word)
        if word == ")":
            return []
        position += 1
        if words[position] == "[":
            position += 1
            high = number()
            if words[position] == ":":
                position += 1
                low = number()
                expect("]")
                step = -1 if high >= low else 1
                return [f"{word}[{i}]" for i in range(high, low + step, step)]
            expect("]")
            return [f"{word}[{high}]"]
        return module.bits(word)

    def read_modules():
        nonlocal position
        while position < len(words):
            if words[position] != "module":
                raise CheckError(f"{path}: unexpected '{words[position]}' outside a module")
            position += 1
            module = Module(words[position])
            position += 1
            expect("(")
            while words[position] != ")":
                if words[position] != ",":
                    module.port_order.append(words[position])
                position += 1
            expect(")")
            expect(";")
            while words[position] != "endmodule":
                word = words[position]
                if word in ("input", "output", "inout", "wire"):
                    position += 1
                    msb = lsb = None
                    if words[position] == "[":
                        position += 1
                        msb = number()
                        expect(":")
                        lsb = number()
                        expect("]")
                    while True:
                        name = words[position]
                        position += 1
                        if msb is not None:
                            module.ranges[name] = (msb, lsb)
                        if word != "wire":
                            module.ports[name] = (word, msb, lsb)
                        if words[position] == ",":
                            position += 1
                            continue
                        expect(";")
                        break
                elif word == "assign":
                    position += 1
                    left = expression(module)
                    expect("=")
                    right = expression(module)
                    expect(";")
                    if len(left) != len(right):
                        raise CheckError(f"{path}: assignment of {len(right)} bits to {len(left)}")
                    module.assigns.append((left, right))
                else:
                    cell = word
                    name = words[position + 1]
                    position += 2
                    expect("(")
                    pins = {}
                    while words[position] != ")":
                        expect(".")
                        pin = words[position]
                        position += 1
                        expect("(")
                        pins[pin] = expression(module)
                        expect(")")
                        if words[position] == ",":
                            position += 1
                    expect(")")
                    expect(";")
                    module.instances.append((cell, name, pins))
            position += 1
            modules[module.name] = module

    try:
        read_modules()
    except IndexError:
        raise CheckError(f"{path}: the text ends inside a module")
    if not modules:
        raise CheckError(f"{path}: no module found")
    return modules


# CELL MODELS
def kit_folder():
    folder = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "verilog" / "stdcell"
    if not folder.is_dir():
        raise CheckError(f"cell models not found in {folder}")
    return folder


def write_cell_models(cells, output):
    """Write models of the given ASAP7 cells from the kit's RVT models, renamed to each threshold
    flavour used, and return the cells that the kit has no model for."""
    folder = kit_folder()
    bodies = {}
    primitives = {}
    for source in sorted(folder.glob("asap7sc7p5t_*.v")) + [folder / "empty.v"]:
        text = source.read_text()
        for match in re.finditer(r"\bprimitive\s+(\w+).*?\bendprimitive\b", text, flags=re.S):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"\bmodule\s+(\w+)_ASAP7_75t_R\b(.*?)\bendmodule\b", text, flags=re.S):
            bodies.setdefault(match.group(1), match.group(2))
    if not bodies:
        raise CheckError(f"no cell models read from {folder}")

    lines = ["`timescale 1ns/10ps", "`celldefine"]
    lines += primitives.values()
    missing = []
    for cell in sorted(cells):
        match = CELL_SUFFIX.match(cell)
        if not match or match.group(1) not in bodies:
            missing.append(cell)
            continue
        lines.append(f"module {cell}{bodies[match.group(1)]}endmodule")
    lines.append("`endcelldefine")
    Path(output).write_text("\n".join(lines) + "\n")
    return missing


def prepare_models(modules, work, portless):
    """Cell models for every cell that the netlists instantiate. portless is the set of cell
    names that appear only without connections (tap, filler and decoupling cells)."""
    defined = set(modules)
    for model in MACRO_MODELS:
        if not model.is_file():
            raise CheckError(f"model {model} not found")
        defined.update(re.findall(r"^\s*module\s+(\w+)", model.read_text(), flags=re.M))
    cells = set()
    for module in modules.values():
        for cell, _, _ in module.instances:
            if cell not in defined:
                cells.add(cell)
    library = Path(work) / "cells.v"
    missing = write_cell_models(cells, library)
    empty = [cell for cell in missing if cell in portless]
    unknown = [cell for cell in missing if cell not in portless]
    if unknown:
        raise CheckError("no model for cells: " + " ".join(sorted(unknown)))
    if empty:
        with open(library, "a") as handle:
            for cell in empty:
                handle.write(f"module {cell};\nendmodule\n")
    return [str(library)] + [str(model) for model in MACRO_MODELS]


def portless_cells(modules):
    with_pins = set()
    without = set()
    for module in modules.values():
        for cell, _, pins in module.instances:
            (with_pins if pins else without).add(cell)
    return without - with_pins


def read_level_netlists(level, netlists):
    """Read the netlist of a level and, for the top, those of its partitions."""
    modules = {}
    files = []
    for name in ([level] + (list(PARTITION_LEVELS) if level == "top" else [])):
        path = netlists[name]
        for module_name, module in read_netlist(path).items():
            if module_name in modules:
                raise CheckError(f"module {module_name} defined twice ({path})")
            modules[module_name] = module
        files.append(str(path))
    top = LEVEL_MODULES[level]
    if top not in modules:
        raise CheckError(f"module {top} not found in {netlists[level]}")
    if level == "top":
        for partition in PARTITION_LEVELS:
            if LEVEL_MODULES[partition] not in modules:
                raise CheckError(f"module {LEVEL_MODULES[partition]} not found in {netlists[partition]}")
    return modules, files


# SIMULATION
def simulate(work, top, sources, log_path, timeout, plusargs=()):
    work = Path(work).resolve()
    listing = work / "sources.f"
    listing.write_text("\n".join(str(Path(source).resolve()) for source in sources) + "\n")
    command = [SIMULATE, str(work), top, str(listing)] + list(plusargs)
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"simulation timed out after {timeout} s (log {log_path})")
        except OSError as error:
            raise CheckError(f"cannot start the simulation wrapper {SIMULATE}: {error}")
    return result.returncode, Path(log_path).read_text(errors="replace")
