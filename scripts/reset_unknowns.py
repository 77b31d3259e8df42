#!/usr/bin/env python3
import argparse
import re
import shutil
import sys
import time
from pathlib import Path

from gate_netlist import (LEVEL_MODULES, MACRO_MODELS, ROOT, CheckError, Module, portless_cells, prepare_models,
                          read_level_netlists, simulate)

DATA_OUTPUTS = {"out_data", "east_data"}  # data buses, not reset by design
# With scan_en low a chain's output shows its last flop, a data register that no reset clears, so
# the scan outputs are test outputs here, not control outputs; the scan shift check covers them.
IDLE_HIGH = {"east_ready"}
RESET_PINS = {"clk", "ring_clk", "rst_n", "ring_rst_n"}
RING_OUTPUTS = {"ring_out"}
SCAN_OUTPUTS = {"scan_out"}


def read_rtl_ports(files, name):
    """Ports of the RTL module from its ANSI header."""
    for path in files:
        if Path(path).name == f"{name}.sv":
            text = Path(path).read_text()
            break
    else:
        raise CheckError(f"no file {name}.sv among the RTL sources")
    header = re.search(rf"\bmodule\s+{name}\s*(#\s*\(.*?\)\s*)?\((.*?)\);", text, flags=re.S)
    if not header:
        raise CheckError(f"cannot read the header of {name}")
    module = Module(name)
    body = re.sub(r"//[^\n]*", "", header.group(2))
    for declaration in body.split(","):
        match = re.fullmatch(r"\s*(input|output)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*", declaration)
        if not match:
            raise CheckError(f"cannot read the port declaration '{declaration.strip()}' of {name}")
        direction, msb, lsb, port = match.groups()
        module.port_order.append(port)
        module.ports[port] = (direction, None if msb is None else int(msb), None if lsb is None else int(lsb))
        if msb is not None:
            module.ranges[port] = (int(msb), int(lsb))
    return module


# BENCH
def write_bench(work, module):
    declarations = []
    connections = []
    watched = []
    for port in module.port_order:
        direction, msb, lsb = module.ports[port]
        width = "" if msb is None else f"[{msb}:{lsb}] "
        connections.append(f"    .{port}({port})")
        if port in RESET_PINS:
            continue
        if direction == "input":
            idle = "1" if port in IDLE_HIGH else "'0"
            declarations.append(f"  logic {width}{port} = {idle};")
        elif direction == "output":
            declarations.append(f"  wire {width}{port};")
            if port not in DATA_OUTPUTS | SCAN_OUTPUTS:
                watched.append(port)
        else:
            raise CheckError(f"{module.name}: port {port} is {direction}")
    if not watched:
        raise CheckError(f"{module.name}: no control output found")
    for pin in ("clk", "rst_n"):
        if pin not in module.ports:
            raise CheckError(f"{module.name} has no port {pin}")

    domains = [1 if port in RING_OUTPUTS else 2 if port in SCAN_OUTPUTS else 0 for port in watched]
    lines = declarations
    lines.append(f"  localparam int OUTPUTS = {len(watched)};")
    lines.append("  localparam string OUTPUT_NAME [OUTPUTS] = '{" + ", ".join(f'"{port}"' for port in watched) + "};")
    lines.append("  localparam int DOMAIN [OUTPUTS] = '{" + ", ".join(str(domain) for domain in domains) + "};")
    lines.append("")
    lines.append(f"  {module.name} dut (\n" + ",\n".join(connections) + "\n  );")
    lines.append("")
    lines.append("  function automatic bit output_unknown(input int index);")
    lines.append("    case (index)")
    lines += [f"      {k}: return $isunknown({port});" for k, port in enumerate(watched)]
    lines.append("      default: return 1'b1;")
    lines.append("    endcase")
    lines.append("  endfunction")
    lines.append("")
    lines.append("  function automatic string output_value(input int index);")
    lines.append("    case (index)")
    lines += [f"      {k}: return $sformatf(\"%b\", {port});" for k, port in enumerate(watched)]
    lines.append("      default: return \"\";")
    lines.append("    endcase")
    lines.append("  endfunction")
    (work / "reset_ports.svh").write_text("\n".join(lines) + "\n")
    shutil.copy(ROOT / "tb" / "netlist" / "reset_unknowns_tb.sv", work / "reset_unknowns_tb.sv")
    return watched


def judge(log, watched, status):
    problems = []
    rows = {m.group(1): m for m in re.finditer(r"^OUTPUT (\w+) samples (\d+) unknown (\d+)$", log, flags=re.M)}
    for port in watched:
        row = rows.get(port)
        if row is None:
            problems.append(f"{port}: no result in the log")
        elif int(row.group(2)) == 0:
            problems.append(f"{port}: never sampled")
        elif int(row.group(3)):
            problems.append(f"{port}: unknown in {row.group(3)} of {row.group(2)} samples after reset")
    if "RESET RUN DONE" not in log:
        problems.append("the bench did not finish")
    if status != 0:
        problems.append(f"the simulation exited with {status}")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["rtl", "lane", "collector", "top"])
    parser.add_argument("--netlist", help="netlist of the level (default build/LEVEL/final.v)")
    parser.add_argument("--lane-netlist", default="build/lane/final.v")
    parser.add_argument("--collector-netlist", default="build/collector/final.v")
    parser.add_argument("--rtl", nargs="+", help="RTL sources of the top, package first")
    parser.add_argument("--work", default="build/sim")
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    level = arguments.level
    name = f"reset-{level}"
    started = time.time()
    work = Path(arguments.work) / name

    try:
        work.mkdir(parents=True, exist_ok=True)
        if level == "rtl":
            if not arguments.rtl:
                raise CheckError("no RTL sources given")
            for path in arguments.rtl:
                if not Path(path).is_file():
                    raise CheckError(f"RTL source {path} not found")
            module = read_rtl_ports(arguments.rtl, LEVEL_MODULES["top"])
            sources = list(arguments.rtl) + [str(model) for model in MACRO_MODELS]
        else:
            netlists = {
                "lane": arguments.lane_netlist,
                "collector": arguments.collector_netlist,
                level: arguments.netlist or f"build/{level}/final.v",
            }
            modules, files = read_level_netlists(level, netlists)
            module = modules[LEVEL_MODULES[level]]
            sources = prepare_models(modules, work, portless_cells(modules)) + files
        watched = write_bench(work, module)
        print(f"{name}: watching {', '.join(watched)}")
        status, log = simulate(work, "reset_unknowns_tb", sources + [str(work / "reset_unknowns_tb.sv")],
                               work / "simulation.log", arguments.timeout)
        for line in log.splitlines():
            if line.startswith(("OUTPUT", "UNKNOWN")):
                print(f"{name}: {line}")
        problems = judge(log, watched, status)
        if status != 0 and not re.search(r"^OUTPUT ", log, flags=re.M):
            print("\n".join(log.splitlines()[-20:]))
    except CheckError as error:
        problems = [str(error)]

    seconds = time.time() - started
    if problems:
        for problem in problems:
            print(f"{name}: FAIL: {problem}")
        print(f"{name}: FAIL ({seconds:.0f} s)")
        sys.exit(1)
    print(f"{name}: PASS, {len(watched)} outputs known after reset ({seconds:.0f} s)")


if __name__ == "__main__":
    main()
