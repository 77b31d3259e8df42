# Brant-EWU

Brant-EWU is the masked sparse element-wise multiply unit of the graph processor's compute tile. It
merges two sorted sparse fibers of 32-bit indices and values under a sorted mask, applies one of ten
operators to the surviving pairs, and writes them densely packed. It is built in ASAP7 at 1.05 GHz in
three levels: four lane partitions, a collector partition and the top.

The layout picture is added once the top is routed.

**Status: not signed off.** Open items stand in `signoff/pending`.

## Targets and results

| target | specification | measured |
|---|---|---|
| core clock, SS 0.63 V 100 C | 952 ps | not yet routed |
| ring clock | 5 ns | not yet routed |
| latency, west to east | at most 24 cycles | |
| operand rate at a window of 4 | at least 3.0 entries per cycle | |
| SLVT share | at most 28% of cells | 0% (synthesis, LVT only) |
| lane utilization | 63% | 63.5% after placement |
| collector utilization | 62% | 63.4% after placement |
| channels between partitions | at most 12 um | |
| static IR drop | 1.0% in a partition, 1.5% at the top | |
| cells, first synthesis | about 300,000 with 48 macros | lane 44,406, collector 28,575, top 8,506 |

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | the RTL, one module per file, and the package `ewu_pkg` |
| `tb/`, `tests/` | the top-level testbench and its test inputs |
| `model/` | the reference model |
| `constraints/` | SDC by mode and level |
| `flow/` | the layout stages in OpenROAD Tcl |
| `tools/` | the tool-specific scripts and which tool runs each step (`tools/README.rst`) |
| `signoff/` | the sign-off configurations, the locked limits and the pending list |
| `scripts/` | the project's own checks |
| `doc/` | the specification, interface, integration notes, design review and flow notes |

## Building and testing

```
make synth-lane synth-collector synth-top   # synthesis of each level
make flow-lane flow-collector               # partitions as far as the flow goes
make ci                                     # the test run of CI
```

Outputs go to `build/LEVEL/`. `make ci` ends with a line `N passed, N failed`. The flow and its
constraints are described in `doc/flow.rst`.
