import glob
import json
import os
import sys

BENCH_RUNS = [
    "+test=workload +seed=1",
    "+test=latency +seed=2",
    "+test=drop +seed=3",
    "+test=backpressure +seed=4",
    "+test=operators +seed=5",
    "+test=ring +seed=6",
    "+test=reset +seed=7",
    "+test=cases +seed=8",
    "+test=random +seed=9",
    "+test=reset +seed=10 +verilator+rand+reset+2",
    "+test=ring +seed=11 +verilator+rand+reset+2",
    "+test=test_mode +seed=12",
]


def existing(path):
    return path if os.path.exists(path) else None


def sources(folder):
    return sorted(glob.glob(f"rtl/{folder}/*.sv"))


def common():
    return ["rtl/ewu_pkg.sv"] + sources("common")


def bench(instance=None, rtl=()):
    entry = {
        "top": "ewu_tb",
        "files": list(rtl) + ["tb/ewu_tb.sv"],
        "inc": ["tb"],
        "data": [],
        "seconds": 40,
        "plusargs": BENCH_RUNS,
        "timescale": "1ns/1ps",
    }
    if instance:
        entry["instance"] = instance
    return entry


def design(top, files, clocks, more_resets, bench_entry, macros, sdc):
    entry = {
        "top": top,
        "files": files,
        "inc": [],
        "clocks": [{"port": port, "period_ns": period, "target_ns": period} for port, period in clocks],
        "reset": {"port": "rst_n", "active": "low", "sync": top != "ewu"},
        "bench": bench_entry,
        "spec": existing("doc/specification.rst"),
        "model": existing("model/ewu_model.py"),
        "macros": macros,
        "platform": "asap7",
        "flow": {"config": "Makefile", "sdc": sdc},
        "goal": {"figure": "operand_rate_at_window_4", "claimed": None},
        "lineage": {"kind": "own", "documents": []},
    }
    if more_resets:
        entry["more_resets"] = more_resets
    return entry


def build():
    lane = sources("lane")
    collector = sources("collector")
    top = sources("top")
    everything = common() + lane + collector + top
    files = {}
    files["design.json"] = design(
        "ewu", everything, [("clk", 0.952), ("ring_clk", 5.0)],
        [{"port": "ring_rst_n", "active": "low", "sync": False}],
        bench(), ["fakeregfile_128x64", "fakeram7_64x256", "ewu_lane", "ewu_collector"],
        ["constraints/ewu_func.sdc", "constraints/ewu_flow.sdc"])
    files["designs/ewu_lane.json"] = design(
        "ewu_lane", common() + lane, [("clk", 0.952)], None,
        bench("dut.u_lane0", common() + collector + top), ["fakeregfile_128x64", "fakeram7_64x256"],
        ["constraints/ewu_lane_func.sdc"])
    files["designs/ewu_collector.json"] = design(
        "ewu_collector", common() + collector, [("clk", 0.952)], None,
        bench("dut.u_collector", common() + lane + top), ["fakeram7_64x256", "fakeregfile_128x64"],
        ["constraints/ewu_collector_func.sdc"])
    return {name: json.dumps(entry, indent=2) + "\n" for name, entry in files.items()}


def main():
    check = "--check" in sys.argv[1:]
    stale = []
    for name, text in build().items():
        try:
            with open(name) as handle:
                current = handle.read()
        except FileNotFoundError:
            current = None
        if current == text:
            continue
        if check:
            stale.append(name)
        else:
            with open(name, "w") as handle:
                handle.write(text)
    if stale:
        print("out of date with rtl/: " + ", ".join(stale) + " (run python3 scripts/design_json.py)")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
