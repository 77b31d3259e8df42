#!/usr/bin/env python3
import argparse
import re
import shutil
import sys
import time
from pathlib import Path

from gate_netlist import (BUFFER, INVERTER, LEVEL_MODULES, ROOT, SCAN_FLOP, CheckError, portless_cells,
                          prepare_models, read_level_netlists, simulate)

# CHAINS BY LEVEL
# Each chain bit of a level: its clock and, at the top, the partition instance and chain that it passes.
CHAINS = {
    "lane": {bit: ("clk", None) for bit in range(4)},
    "collector": {bit: ("clk", None) for bit in range(2)},
    "top": {
        **{bit: ("clk", (f"u_lane{bit // 4}", bit % 4)) for bit in range(16)},
        16: ("clk", ("u_collector", 0)),
        17: ("clk", ("u_collector", 1)),
        18: ("clk", None),
        19: ("clk", None),
        20: ("ring_clk", None),
    },
}
CLOCK_INDEX = {"clk": 0, "ring_clk": 1}


class Chain:
    def __init__(self, bit):
        self.bit = bit
        self.length = 0
        self.inversions = 0
        self.own_flops = []
        self.partition = None


# NETLIST TRACE
class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.fanout = {}
        self.cache = {}

    def index(self, module):
        if module.name in self.fanout:
            return self.fanout[module.name]
        loads = {}
        connections = {}
        for number, (cell, name, pins) in enumerate(module.instances):
            submodule = self.modules.get(cell)
            for pin, nets in pins.items():
                if submodule is not None:
                    if pin not in submodule.ports:
                        raise CheckError(f"{module.name}: {name} connects {pin}, which {cell} lacks")
                    port_bits = submodule.bits(pin)
                    if len(port_bits) != len(nets):
                        raise CheckError(f"{module.name}: {name}.{pin} has {len(nets)} bits, {cell} expects {len(port_bits)}")
                    pairs = zip(port_bits, nets)
                elif len(nets) == 1:
                    pairs = [(pin, nets[0])]
                else:
                    pairs = [(f"{pin}[{len(nets) - 1 - i}]", net) for i, net in enumerate(nets)]
                for port_bit, net in pairs:
                    loads.setdefault(net, []).append((number, port_bit))
                    connections.setdefault((number, port_bit), net)
        aliases = {}
        for left, right in module.assigns:
            for target, source in zip(left, right):
                aliases.setdefault(source, []).append(target)
        self.fanout[module.name] = (loads, connections, aliases)
        return self.fanout[module.name]

    def endpoints(self, module, start):
        """Chain elements reached from a net through buffers, inverters and assignments."""
        loads, _, aliases = self.index(module)
        found = []
        stack = [(start, 0)]
        seen = set()
        while stack:
            net, inversions = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if re.fullmatch(r"scan_out\[\d+\]", net) and "scan_out" in module.ports:
                found.append(("out", net, inversions))
            for target in aliases.get(net, []):
                stack.append((target, inversions))
            for number, pin in loads.get(net, []):
                cell, name, pins = module.instances[number]
                if cell in self.modules:
                    if re.fullmatch(r"scan_in\[\d+\]", pin):
                        found.append(("partition", (number, pin), inversions))
                elif pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)):
                    output = pins.get("Y", [])
                    if len(output) == 1:
                        stack.append((output[0], inversions + (1 if INVERTER.match(cell) else 0)))
                elif pin == "SI" and SCAN_FLOP.match(cell):
                    found.append(("flop", number, inversions))
        return found

    def chain(self, module, bit):
        key = (module.name, bit)
        if key in self.cache:
            return self.cache[key]
        _, connections, _ = self.index(module)
        chain = Chain(bit)
        visited = set()
        net = f"scan_in[{bit}]"
        where = f"scan_in[{bit}]"
        while True:
            found = self.endpoints(module, net)
            if len(found) != 1:
                listed = ", ".join(self.describe(module, item) for item in found) or "nothing"
                raise CheckError(f"{module.name} chain {bit}: after {where} the chain reaches {listed}")
            kind, item, inversions = found[0]
            chain.inversions += inversions
            if kind == "out":
                if item != f"scan_out[{bit}]":
                    raise CheckError(f"{module.name} chain {bit}: ends at {item}")
                break
            if kind == "flop":
                if item in visited:
                    raise CheckError(f"{module.name} chain {bit}: loops at {module.instances[item][1]}")
                visited.add(item)
                cell, name, pins = module.instances[item]
                output = pins.get("QN", [])
                if len(output) != 1:
                    raise CheckError(f"{module.name} chain {bit}: {name} has no QN net")
                chain.own_flops.append(item)
                chain.length += 1
                chain.inversions += 1
                net = output[0]
                where = name
                continue
            number, pin = item
            cell, name, pins = module.instances[number]
            inner_bit = int(re.search(r"\d+", pin).group())
            if chain.partition is not None:
                raise CheckError(f"{module.name} chain {bit}: passes {chain.partition[0]} and {name}")
            inner = self.chain(self.modules[cell], inner_bit)
            chain.partition = (name, inner_bit)
            chain.length += inner.length
            chain.inversions += inner.inversions
            net = connections.get((number, f"scan_out[{inner_bit}]"))
            if net is None:
                raise CheckError(f"{module.name} chain {bit}: {name}.scan_out[{inner_bit}] is not connected")
            where = f"{name}.scan_out[{inner_bit}]"
        if chain.length == 0:
            raise CheckError(f"{module.name} chain {bit}: holds no scan flop")
        self.cache[key] = chain
        return chain

    def describe(self, module, item):
        kind, what, _ = item
        if kind == "out":
            return what
        if kind == "flop":
            return module.instances[what][1]
        return f"{module.instances[what[0]][1]}.{what[1]}"


def trace_level(level, modules):
    tracer = Tracer(modules)
    top = modules[LEVEL_MODULES[level]]
    width = len(top.bits("scan_in")) if "scan_in" in top.ranges else 0
    expected = CHAINS[level]
    if width != len(expected) or len(top.bits("scan_out")) != len(expected):
        raise CheckError(f"{top.name} has {width} scan inputs, the level has {len(expected)} chains")
    chains = []
    for bit, (clock, partition) in sorted(expected.items()):
        chain = tracer.chain(top, bit)
        if chain.partition != partition:
            raise CheckError(f"{top.name} chain {bit} passes {chain.partition}, not {partition}")
        chains.append(chain)

    # Every scan flop on a chain
    problems = []
    for name, module in modules.items():
        if not any(key[0] == name for key in tracer.cache):
            continue
        on_chains = set()
        for (owner, _), chain in tracer.cache.items():
            if owner == name:
                on_chains.update(chain.own_flops)
        flops = {number for number, (cell, _, _) in enumerate(module.instances) if SCAN_FLOP.match(cell)}
        off = sorted(flops - on_chains)
        if off:
            names = ", ".join(module.instances[number][1] for number in off[:5])
            problems.append(f"{name}: {len(off)} of {len(flops)} scan flops on no chain ({names} ...)")
    return chains, problems


# BENCH
def write_bench(work, level, modules, chains):
    top = modules[LEVEL_MODULES[level]]
    lengths = ", ".join(str(chain.length) for chain in chains)
    inverts = ", ".join(str(chain.inversions % 2) for chain in chains)
    domains = ", ".join(str(CLOCK_INDEX[CHAINS[level][chain.bit][0]]) for chain in chains)
    cycles = 2 * max(chain.length for chain in chains) + 20
    (work / "scan_chains.svh").write_text(
        f"  localparam int CHAINS = {len(chains)};\n"
        f"  localparam int CYCLES = {cycles};\n"
        f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};\n"
        f"  localparam bit INVERT [CHAINS] = '{{{inverts}}};\n"
        f"  localparam int DOMAIN [CHAINS] = '{{{domains}}};\n")

    connections = []
    for port in top.port_order:
        direction = top.ports[port][0]
        if port in CLOCK_INDEX:
            connections.append(f"    .{port}(clocks[{CLOCK_INDEX[port]}])")
        elif port in ("scan_en", "test_mode", "scan_in", "scan_out"):
            connections.append(f"    .{port}({port})")
        elif direction == "input":
            connections.append(f"    .{port}('0)")
        else:
            connections.append(f"    .{port}()")
    (work / "scan_instance.svh").write_text(f"  {top.name} dut (\n" + ",\n".join(connections) + "\n  );\n")
    shutil.copy(ROOT / "tb" / "netlist" / "scan_shift_tb.sv", work / "scan_shift_tb.sv")


def judge(log, chains, status):
    problems = []
    rows = {int(m.group(1)): m for m in re.finditer(
        r"^CHAIN (\d+) length (\d+) compared (\d+) mismatches (\d+) unknown (\d+)$", log, flags=re.M)}
    for chain in chains:
        row = rows.get(chain.bit)
        if row is None:
            problems.append(f"chain {chain.bit}: no result in the log")
            continue
        compared = int(row.group(3))
        if int(row.group(2)) != chain.length or compared < chain.length + 20:
            problems.append(f"chain {chain.bit}: {compared} bits compared for {chain.length} flops")
        if int(row.group(4)) or int(row.group(5)):
            problems.append(f"chain {chain.bit}: {row.group(4)} mismatches, {row.group(5)} unknown")
    if "SCAN SHIFT DONE" not in log:
        problems.append("the bench did not finish")
    if status != 0:
        problems.append(f"the simulation exited with {status}")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(CHAINS))
    parser.add_argument("--netlist", help="netlist of the level (default build/LEVEL/final.v)")
    parser.add_argument("--lane-netlist", default="build/lane/final.v")
    parser.add_argument("--collector-netlist", default="build/collector/final.v")
    parser.add_argument("--work", default="build/sim")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()
    level = arguments.level
    name = f"scan-{level}"
    started = time.time()
    netlists = {
        "lane": arguments.lane_netlist,
        "collector": arguments.collector_netlist,
        level: arguments.netlist or f"build/{level}/final.v",
    }

    try:
        modules, files = read_level_netlists(level, netlists)
        chains, problems = trace_level(level, modules)
        for chain in chains:
            through = f" through {chain.partition[0]} chain {chain.partition[1]}" if chain.partition else ""
            print(f"{name}: chain {chain.bit} on {CHAINS[level][chain.bit][0]}: {chain.length} flops{through}, "
                  f"{chain.inversions} inversions")

        work = Path(arguments.work) / name
        work.mkdir(parents=True, exist_ok=True)
        write_bench(work, level, modules, chains)
        sources = prepare_models(modules, work, portless_cells(modules)) + files + [str(work / "scan_shift_tb.sv")]
        status, log = simulate(work, "scan_shift_tb", sources, work / "simulation.log", arguments.timeout,
                               [f"+seed={arguments.seed}"])
        for line in log.splitlines():
            if line.startswith(("CHAIN", "MISMATCH")):
                print(f"{name}: {line}")
        if status != 0 and not re.search(r"^CHAIN ", log, flags=re.M):
            print("\n".join(log.splitlines()[-20:]))
        problems += judge(log, chains, status)
    except CheckError as error:
        problems = [str(error)]

    seconds = time.time() - started
    if problems:
        for problem in problems:
            print(f"{name}: FAIL: {problem}")
        print(f"{name}: FAIL ({seconds:.0f} s)")
        sys.exit(1)
    print(f"{name}: PASS, {len(chains)} chains ({seconds:.0f} s)")


if __name__ == "__main__":
    main()
