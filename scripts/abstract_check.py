#!/usr/bin/env python3
import argparse
import collections
import decimal
import sys


class ParseError(Exception):
    pass


# LEF
def statements(path):
    """Yields the statements of a LEF or DEF file as token lists, with their line numbers. Block heads
    and ends (MACRO name, PIN name, PORT, OBS, UNITS, END name) stand on their own lines without a
    semicolon."""
    heads = {"MACRO", "PIN", "PORT", "OBS", "UNITS", "END"}
    tokens = []
    start = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if not tokens and words[0] in heads and not words[-1].endswith(";"):
                yield number, words
                continue
            for word in words:
                if start is None:
                    start = number
                if word != ";":
                    tokens.append(word[:-1] if word.endswith(";") else word)
                if word.endswith(";"):
                    if tokens:
                        yield start, tokens
                    tokens = []
                    start = None
    if tokens:
        raise ParseError(f"{path}: statement from line {start} has no end")


def read_lef(path, geometry=True):
    units = None
    macros = {}
    macro = None
    pin = None
    block = None
    layer = None
    scale = None

    def point_list(values, line):
        if not geometry:
            return tuple(values)
        if scale is None:
            raise ParseError(f"{path}:{line}: geometry before UNITS")
        try:
            return tuple(int(decimal.Decimal(value) * scale) for value in values)
        except decimal.InvalidOperation:
            raise ParseError(f"{path}:{line}: not a number in {' '.join(values)}")

    def shape(tokens, line):
        kind = tokens[0]
        values = tokens[1:]
        if values[:1] == ["MASK"]:
            values = values[2:]
        if kind == "RECT" and len(values) == 4:
            x1, y1, x2, y2 = point_list(values, line)
            return ("RECT", min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
        if kind == "POLYGON" and len(values) >= 6 and len(values) % 2 == 0:
            return ("POLYGON",) + point_list(values, line)
        if kind == "VIA" and len(values) == 3:
            return ("VIA", values[2]) + point_list(values[:2], line)
        raise ParseError(f"{path}:{line}: cannot read {' '.join(tokens)}")

    for line, tokens in statements(path):
        head = tokens[0]
        if block == "UNITS":
            if head == "END":
                block = None
            elif head == "DATABASE" and len(tokens) == 3 and tokens[1] == "MICRONS":
                units = tokens[2]
                scale = decimal.Decimal(units)
            else:
                raise ParseError(f"{path}:{line}: cannot read {' '.join(tokens)} in UNITS")
        elif macro is None:
            if head in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                continue
            if head == "UNITS":
                block = "UNITS"
            elif head == "MACRO" and len(tokens) == 2:
                macro = {"name": tokens[1], "attributes": [], "pins": collections.OrderedDict(), "obstructions": []}
                if tokens[1] in macros:
                    raise ParseError(f"{path}:{line}: macro {tokens[1]} twice")
            elif tokens == ["END", "LIBRARY"]:
                break
            else:
                raise ParseError(f"{path}:{line}: cannot read {' '.join(tokens)}")
        elif pin is not None:
            if block == "PORT":
                if head == "END":
                    block = None
                elif head == "LAYER":
                    layer = tokens[1]
                elif head in ("RECT", "POLYGON", "VIA"):
                    if layer is None and head != "VIA":
                        raise ParseError(f"{path}:{line}: shape of pin {pin['name']} before its layer")
                    pin["shapes"].append((layer,) + shape(tokens, line))
                else:
                    raise ParseError(f"{path}:{line}: cannot read {' '.join(tokens)} in a port")
            elif head == "PORT":
                block = "PORT"
                layer = None
                pin["ports"] += 1
            elif tokens == ["END", pin["name"]]:
                pin = None
            elif head == "END":
                raise ParseError(f"{path}:{line}: {' '.join(tokens)} inside pin {pin['name']}")
            else:
                pin["attributes"].append(tuple(tokens))
        elif block == "OBS":
            if head == "END":
                block = None
            elif head == "LAYER":
                layer = tokens[1]
            elif head in ("RECT", "POLYGON", "VIA"):
                if layer is None and head != "VIA":
                    raise ParseError(f"{path}:{line}: obstruction before its layer")
                macro["obstructions"].append((layer,) + shape(tokens, line))
            else:
                raise ParseError(f"{path}:{line}: cannot read {' '.join(tokens)} in OBS")
        elif head == "PIN" and len(tokens) == 2:
            if tokens[1] in macro["pins"]:
                raise ParseError(f"{path}:{line}: pin {tokens[1]} twice")
            pin = {"name": tokens[1], "attributes": [], "shapes": [], "ports": 0}
            macro["pins"][tokens[1]] = pin
        elif head == "OBS":
            block = "OBS"
            layer = None
        elif tokens == ["END", macro["name"]]:
            macros[macro["name"]] = macro
            macro = None
        elif head == "END":
            raise ParseError(f"{path}:{line}: {' '.join(tokens)} inside macro {macro['name']}")
        else:
            macro["attributes"].append(tuple(tokens))
    else:
        if macro is not None or pin is not None or block is not None:
            raise ParseError(f"{path}: ends inside a block")
        raise ParseError(f"{path}: no END LIBRARY")
    if units is None and geometry:
        raise ParseError(f"{path}: no UNITS")
    if not macros:
        raise ParseError(f"{path}: no macro")
    return units, macros


# DEF
def read_def(path, masters):
    """Returns the units, the die area and {instance: (master, status, x, y, orientation)} of the
    components whose master is one of masters."""
    units = None
    die = None
    placed = {}
    in_components = False
    count = None
    seen = 0
    for line, tokens in statements(path):
        head = tokens[0]
        if in_components:
            if tokens == ["END", "COMPONENTS"]:
                in_components = False
                continue
            if head != "-" or len(tokens) < 3:
                raise ParseError(f"{path}:{line}: cannot read component {' '.join(tokens[:4])}")
            seen += 1
            if tokens[2] not in masters:
                continue
            for status in ("FIXED", "PLACED", "COVER", "UNPLACED"):
                if status in tokens:
                    at = tokens.index(status)
                    break
            else:
                raise ParseError(f"{path}:{line}: component {tokens[1]} has no placement")
            if status == "UNPLACED":
                placed[tokens[1]] = (tokens[2], status, None, None, None)
                continue
            words = tokens[at + 1:at + 6]
            if len(words) != 5 or words[0] != "(" or words[3] != ")":
                raise ParseError(f"{path}:{line}: cannot read the place of {tokens[1]}")
            placed[tokens[1]] = (tokens[2], status, int(words[1]), int(words[2]), words[4])
        elif head == "UNITS" and tokens[1:3] == ["DISTANCE", "MICRONS"]:
            units = tokens[3]
        elif head == "DIEAREA":
            die = " ".join(tokens[1:])
        elif head == "COMPONENTS":
            in_components = True
            count = int(tokens[1])
        elif tokens == ["END", "DESIGN"]:
            break
    else:
        raise ParseError(f"{path}: no END DESIGN")
    if units is None or die is None or count is None:
        raise ParseError(f"{path}: no UNITS, DIEAREA or COMPONENTS")
    if in_components or seen != count:
        raise ParseError(f"{path}: COMPONENTS announces {count} and holds {seen}")
    return units, die, placed


# COMPARISON
class Report:
    def __init__(self):
        self.lines = []
        self.differences = 0

    def item(self, name, frozen, eco, summary):
        if frozen == eco:
            self.lines.append(f"same       {name}: {summary}")
        else:
            self.differences += 1
            self.lines.append(f"DIFFERENT  {name}: {summary}")

    def detail(self, text):
        self.lines.append(f"           {text}")


def multiset_difference(report, frozen, eco, describe, limit=5):
    missing = collections.Counter(frozen) - collections.Counter(eco)
    added = collections.Counter(eco) - collections.Counter(frozen)
    for label, items in (("frozen only", missing), ("ECO only", added)):
        for entry in list(items.elements())[:limit]:
            report.detail(f"{label}: {describe(entry)}")
        if sum(items.values()) > limit:
            report.detail(f"{label}: {sum(items.values()) - limit} more")


def shape_text(entry):
    return " ".join(str(value) for value in entry if value is not None)


def compare_lef(report, frozen_path, eco_path, cell):
    frozen_units, frozen_macros = read_lef(frozen_path)
    eco_units, eco_macros = read_lef(eco_path)
    report.item("LEF units", frozen_units, eco_units, f"{frozen_units} database units a micron")
    for path, macros in ((frozen_path, frozen_macros), (eco_path, eco_macros)):
        if cell not in macros:
            raise ParseError(f"{path}: no macro {cell}")
    report.item("LEF macros", sorted(frozen_macros), sorted(eco_macros), ", ".join(sorted(frozen_macros)))
    frozen = frozen_macros[cell]
    eco = eco_macros[cell]

    def attribute(macro, key):
        return [entry for entry in macro["attributes"] if entry[0] == key]

    for key in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"):
        values = attribute(frozen, key)
        report.item(f"{cell} {key.lower()}", values, attribute(eco, key),
                    "; ".join(" ".join(value[1:]) for value in values) or "none")
    others = [entry for entry in frozen["attributes"] if entry[0] not in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE")]
    eco_others = [entry for entry in eco["attributes"] if entry[0] not in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE")]
    report.item(f"{cell} other statements", sorted(others), sorted(eco_others), f"{len(others)}")

    names = list(frozen["pins"])
    eco_names = list(eco["pins"])
    report.item(f"{cell} pin names", sorted(names), sorted(eco_names), f"{len(names)} pins")
    multiset_difference(report, names, eco_names, str)
    report.item(f"{cell} pin order", names, eco_names, "as written")
    common = [name for name in names if name in eco["pins"]]
    changed = [name for name in common if sorted(frozen["pins"][name]["attributes"]) != sorted(eco["pins"][name]["attributes"])]
    report.item(f"{cell} pin direction and use", changed, [], f"{len(common)} pins compared, {len(changed)} differ")
    for name in changed[:5]:
        report.detail(f"{name}: {frozen['pins'][name]['attributes']} against {eco['pins'][name]['attributes']}")

    frozen_shapes = [(name,) + entry for name in names for entry in frozen["pins"][name]["shapes"]]
    eco_shapes = [(name,) + entry for name in eco_names for entry in eco["pins"][name]["shapes"]]
    layers = sorted({entry[1] for entry in frozen_shapes if entry[1]})
    report.item(f"{cell} pin shapes and layers", collections.Counter(frozen_shapes), collections.Counter(eco_shapes),
                f"{len(frozen_shapes)} shapes on {', '.join(layers)}")
    multiset_difference(report, frozen_shapes, eco_shapes, shape_text)
    ports = [(name, frozen["pins"][name]["ports"]) for name in names]
    eco_ports = [(name, eco["pins"][name]["ports"]) for name in eco_names]
    report.item(f"{cell} pin ports", sorted(ports), sorted(eco_ports), f"{sum(count for _, count in ports)} ports")

    obstruction_layers = sorted({entry[0] for entry in frozen["obstructions"] if entry[0]})
    report.item(f"{cell} obstructions", collections.Counter(frozen["obstructions"]), collections.Counter(eco["obstructions"]),
                f"{len(frozen['obstructions'])} shapes on {', '.join(obstruction_layers) or 'no layer'}")
    multiset_difference(report, frozen["obstructions"], eco["obstructions"], shape_text)


def compare_def(report, frozen_path, eco_path, masters):
    frozen_units, frozen_die, frozen = read_def(frozen_path, masters)
    eco_units, eco_die, eco = read_def(eco_path, masters)
    report.item("DEF units", frozen_units, eco_units, f"{frozen_units} a micron")
    report.item("DEF die area", frozen_die, eco_die, frozen_die)
    if not frozen:
        raise ParseError(f"{frozen_path}: no instance of {', '.join(sorted(masters))}")
    report.item("macro instances", sorted(frozen), sorted(eco), f"{len(frozen)} of {', '.join(sorted(masters))}")
    multiset_difference(report, sorted(frozen), sorted(eco), str)
    moved = [name for name in sorted(frozen) if name in eco and frozen[name] != eco[name]]
    report.item("macro place and orientation", moved, [], f"{len(frozen)} compared, {len(moved)} differ")
    for name in moved:
        report.detail(f"{name}: {' '.join(map(str, frozen[name]))} against {' '.join(map(str, eco[name]))}")


def main():
    parser = argparse.ArgumentParser(description="Compares an ECO partition's abstract and macro placement with the frozen one's.")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--frozen-lef", required=True)
    parser.add_argument("--eco-lef", required=True)
    parser.add_argument("--frozen-def", required=True)
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--macro-lef", action="append", required=True, help="LEF of the macros whose place is compared")
    arguments = parser.parse_args()

    report = Report()
    try:
        masters = set()
        for path in arguments.macro_lef:
            _, macros = read_lef(path, geometry=False)
            masters.update(name for name, macro in macros.items() if ("CLASS", "BLOCK") in macro["attributes"])
        if not masters:
            raise ParseError("no macro of class BLOCK in " + ", ".join(arguments.macro_lef))
        compare_lef(report, arguments.frozen_lef, arguments.eco_lef, arguments.cell)
        compare_def(report, arguments.frozen_def, arguments.eco_def, masters)
    except (OSError, ParseError, ValueError, IndexError) as error:
        print("\n".join(report.lines))
        print(f"abstract check: FAIL, cannot compare: {error}")
        return 1
    print(f"frozen: {arguments.frozen_lef}, {arguments.frozen_def}")
    print(f"ECO:    {arguments.eco_lef}, {arguments.eco_def}")
    print("\n".join(report.lines))
    if report.differences:
        print(f"abstract check: FAIL, {report.differences} items differ")
        return 1
    print(f"abstract check: PASS, {len([line for line in report.lines if line.startswith('same')])} items equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
