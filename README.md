# Brant-EWU

Brant-EWU is the masked sparse element-wise multiply unit of the graph processor's compute tile. It
merges two sorted sparse fibers of 32-bit indices and values under a sorted mask, applies one of ten
operators to the surviving pairs, and writes them densely packed. It is built in ASAP7 at 1.05 GHz in
three levels: four lane partitions, a collector partition and the top.

![Top placement: the west strip, the four lanes stacked north to south and the collector at the east](runs/top_place.png)

The top as placed on the partitions' views (commit `b13c10c`), with the top's power straps over the partitions.

**Status: not signed off.** No level has a clock tree or a detailed route yet, so every figure below
is from placement or global routing at the slow corner on estimated wires with ideal clocks. Top
figures rest on the partitions' placed abstracts and timing views and are estimates. Open items stand
in `signoff/pending`.

## Targets and results

The measured figures come from the CI run of commit `b13c10c` in a fresh clone, unless the run
column names another record in `runs/`.

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 952 ps | met at global route: lane +2.4 ps, collector +31.7 ps, top +31.7 ps (estimate) | CI `b13c10c`; `runs/lane_overflow.rst`, `runs/top_scan_pins.rst` |
| ring clock | 5 ns | met at global route, within the top's figure | CI `b13c10c` |
| latency, west to east | at most 24 cycles | 17 cycles (bench workload run, RTL) | sign-off bench at `eee238f` |
| operand rate at a window of 4 | at least 3.0 entries per cycle | 3.312 (bench workload run, RTL) | sign-off bench at `eee238f` |
| bench, coverage and mutants | every run passes; 90% of lines and branches; 85% and 70% of mutants | 11 of 11 runs pass at every level; lines 100%, branches 99.2 to 99.8%; mutants 90 to 93% overall and 75 to 95% in control logic | sign-off `--only lock,design,bench,coverage,mutants` at `eee238f` |
| SLVT share | at most 28% of cells | lane 1.0%, collector 0.1%, top 1.8% (placed) | CI `b13c10c` |
| lane utilization | 63% | 60.7% placed | CI `b13c10c` |
| collector utilization | 62% | 60.8% placed | CI `b13c10c`; `runs/collector_bands.rst` |
| channels between partitions | at most 12 um | 7.02 um between lanes, 5.18 um from lanes to collector | CI `b13c10c` |
| global route overflow | none | lane 1,135, collector 3,662, top 133 tracks over at global route | CI `b13c10c` |
| static IR drop | 1.0% in a partition, 1.5% at the top | not analysed | |
| cells | about 300,000 with 48 macros | lane 44,191 (four copies), collector 34,511, top 8,815: 220,090 | CI `b13c10c` |

Met so far, at placement and global routing: setup at every level, the SLVT share, utilization,
channels, scan chains on every flop, early sign-off (constraints, exceptions and taps) on every
placed level, and equivalence of every level's placed netlist to its RTL. Open: routing overflow at every level (every
overflowing edge still has free tracks within the quarter held back for the detailed router), the
clock tree, hold, detailed routing, static IR drop and the hand-off views. The bench, its coverage
and its mutants pass at every level in the sign-off command's own runs.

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
make phys-lane phys-collector   # each partition from synthesis to global routing
make phys-views                 # the partitions' abstracts and timing views
make phys-top                   # the top on those views, to global routing
make ci                         # the test run of CI
```

The project needs the machine's sign-off command, `signoff`, configured in `signoff/` for each
level; only its SIGNOFF PASS counts as signed off. Outputs go to `build/LEVEL/`.
`make ci` ends with a line `N passed, N failed`. At commit `3901c57` it took 10 minutes in a fresh
clone, with 23 steps passed and the three overflow misses listed in `signoff/pending`. The flow and its constraints are described in `doc/flow.rst`, the floor plans in
`doc/floorplan.rst`, and the tools that run each step and their versions in `tools/README.rst`.
