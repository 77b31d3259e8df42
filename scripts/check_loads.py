#!/usr/bin/env python3
"""Cells that drive nothing, in the final netlists.

Each netlist is a flat structural Verilog module as the layout flow writes it. A net is loaded when
an input pin of an instance, an output port, or an assign whose left side is loaded reads it. An
instance drives nothing when its master has output pins and none of them is on a loaded net.
Masters without output pins (taps, fillers, decaps) are not judged. Pin directions come from the
LEF files given. A master that no LEF names, or a statement that the parser can't read, fails the
check, and so does a netlist in which no instance is judged.
"""
import argparse
import re
import sys

IDENT = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
INSTANCE = re.compile(rf"^\s*({IDENT})\s+({IDENT})\s*\((.*)\)\s*$", re.S)
PIN = re.compile(rf"\.\s*({IDENT})\s*\(\s*([^()]*?)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\b\s*(\[[^\]]*\])?\s*(.*)$", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(.*?)\s*=\s*(.*?)\s*$", re.S)
CONSTANT = re.compile(r"^\d*'[bBhHdD][0-9a-fA-FxXzZ_]+$|^\d+$")
SKIPPED_KEYWORDS = ("module", "endmodule")


def base_name(net):
    return re.sub(r"\[\d+\]$", "", net)


def read_lefs(paths):
    """Output pin names of each macro, from the LEFs' PIN ... DIRECTION statements."""
    outputs = {}
    inputs = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                    outputs.setdefault(macro, set())
                    inputs.setdefault(macro, set())
                elif words[0] == "PIN" and macro and len(words) > 1:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and len(words) > 1:
                    direction = words[1].rstrip(";")
                    # A bus pin (rd_out[0]) is connected in the netlist by its name alone
                    for key in {pin, base_name(pin)}:
                        (outputs if direction == "OUTPUT" else inputs)[macro].add(key)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return outputs, inputs


def name(text):
    """A net or instance name as one key: escaped identifiers lose their backslash."""
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def nets_of(expression):
    """The nets of a connection: one net, a concatenation, or a constant (no net)."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{") and expression.endswith("}"):
        parts = []
        for part in expression[1:-1].split(","):
            parts.extend(nets_of(part))
        return parts
    if CONSTANT.match(expression):
        return []
    return [name(expression)]


def statements(text):
    """Statements of the netlist, split at semicolons outside escaped names."""
    text = re.sub(r"//[^\n]*", "", text)
    current = []
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[index:end])
            index = end
            continue
        if char == ";":
            yield "".join(current)
            current = []
        else:
            current.append(char)
        index += 1
    if "".join(current).strip() not in ("", "endmodule"):
        yield "".join(current)


def check(path, outputs, inputs):
    """Messages and whether the netlist passes."""
    with open(path) as handle:
        text = handle.read()
    output_ports = set()
    instances = []
    assigns = []
    problems = []
    for statement in statements(text):
        body = statement.strip()
        if not body:
            continue
        first = body.split(None, 1)[0]
        if first in SKIPPED_KEYWORDS:
            if first == "endmodule":
                rest = body[len("endmodule"):].strip()
                if rest:
                    body = rest
                    first = body.split(None, 1)[0]
                else:
                    continue
            if first == "module":
                continue
        declaration = DECLARATION.match(body)
        if declaration:
            if declaration.group(1) in ("output", "inout"):
                for port in declaration.group(3).split(","):
                    if port.strip():
                        output_ports.add(name(port))
            continue
        assign = ASSIGN.match(body)
        if assign:
            assigns.append((nets_of(assign.group(1)), nets_of(assign.group(2))))
            continue
        instance = INSTANCE.match(body)
        if not instance:
            problems.append(f"unparsed statement: {body[:80]}")
            continue
        master, inst, pins_text = instance.group(1), name(instance.group(2)), instance.group(3)
        pins = [(name(pin), nets_of(net)) for pin, net in PIN.findall(pins_text)]
        if pins_text.strip() and not pins:
            problems.append(f"unparsed pins of {inst}: {pins_text[:80]}")
            continue
        instances.append((master, inst, pins))

    loaded = set()
    for master, inst, pins in instances:
        if master not in outputs:
            problems.append(f"no LEF names master {master} of {inst}")
            continue
        for pin, nets in pins:
            if pin not in outputs[master]:
                loaded.update(nets)
    changed = True
    while changed:
        changed = False
        for left, right in assigns:
            if any(net in loaded or net in output_ports or base_name(net) in output_ports for net in left):
                for net in right:
                    if net not in loaded:
                        loaded.add(net)
                        changed = True

    def is_loaded(net):
        return net in loaded or net in output_ports or base_name(net) in output_ports

    judged = 0
    dead = []
    for master, inst, pins in instances:
        if master not in outputs or not outputs[master]:
            continue
        judged += 1
        driven = [net for pin, nets in pins if pin in outputs[master] for net in nets]
        if not any(is_loaded(net) for net in driven):
            dead.append(f"{inst} ({master})")
    messages = [f"{path}: {len(instances)} instances, {judged} with outputs judged, {len(dead)} drive nothing"]
    messages += [f"  drives nothing: {entry}" for entry in dead[:20]]
    if len(dead) > 20:
        messages.append(f"  and {len(dead) - 20} more")
    messages += [f"  {problem}" for problem in problems[:20]]
    if judged == 0:
        problems.append("no instance judged")
        messages.append("  no instance judged")
    return messages, not dead and not problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", action="append", default=[], help="LEF with the masters' pins")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()
    if not args.lef:
        print("FAIL loads: no LEF given")
        return 1
    try:
        outputs, inputs = read_lefs(args.lef)
    except OSError as error:
        print(f"FAIL loads: {error.filename}: {error.strerror}")
        return 1
    passed = True
    for path in args.netlists:
        try:
            messages, ok = check(path, outputs, inputs)
        except OSError as error:
            print(f"FAIL loads: {path}: {error.strerror}")
            passed = False
            continue
        print("\n".join(messages))
        if not ok:
            print(f"FAIL loads: {path}")
            passed = False
    print(f"load checks: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
