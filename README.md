# Brant-EWU

Brant-EWU is the masked sparse element-wise multiply unit of the graph processor's compute tile. It
merges two sorted sparse fibers of 32-bit indices and values under a sorted mask, applies one of ten
operators to the surviving pairs, and writes them densely packed. It is built in ASAP7 at 1.05 GHz in
three levels: four lane partitions, a collector partition and the top.

![Routed top: the west strip, the four lanes stacked north to south and the collector at the east](runs/top_routed.png)

The routed top (463.32 x 308.88 um) with the partitions' abstracts and the top's supply straps, at
commit `6a25818`.

**Status: not signed off.** Every level is routed to GDS and has been through a whole sign-off run
in both modes at the slow, typical and fast corners. The lane gives SIGNOFF PASS and the collector
SIGNOFF OPEN on static drop (1.022% against 1.0%). The top gives SIGNOFF FAIL on the levels check,
because the lane's GDS was merged again after the lane's own run, with static drop open. Every miss
stands in `signoff/pending`. The top's static drop is a `tool:` row: the command draws each
partition's current through one point above its centre, and no own check stands in for it yet. The
RTL is frozen at commit `eee238f`; an RTL change now needs a reason from a report, a review or a
failing test.

## Targets and results

Figures come from the routed layouts of commit `6a25818` (the partitions' are the same as at
`7c85ee1`) and the sign-off runs on them (record `runs/signoff_runs.rst`), unless the run column
names another record.

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 952 ps, hold also at FF | setup / hold slack: lane +7.1 / +2.5 ps, collector +24.9 / +5.0 ps, top +31.8 / +7.8 ps | sign-off, all levels |
| ring clock | 5 ns | met within the top's figure | sign-off top |
| modes | functional and scan shift (100 MHz) | both modes timed at SS and FF at every level | sign-off, all levels |
| latency, west to east | at most 24 cycles | 17 cycles worst over 98 survivors and 25 row ends (bench); 47 cycles for a backlogged long row, outside the bound | `make check-latency`; `runs/bench_signoff.rst` |
| operand rate at a window of 4 | at least 3.0 entries per cycle | 3.312 (bench workload run) | sign-off bench |
| bench, coverage, mutants | every run passes; 90% of lines and branches | 12 of 12 runs; lines and branches 100% at every level; mutants 93 to 97% | sign-off, all levels |
| SLVT share | at most 28% of cells | lane 10.9%, collector 0.9%, top 5.1% | `make check-slvt` |
| outline | 3:2, long side west to east | die 463.32 x 308.88 um (143,110 um2), exactly 3:2 | `make check-outline` |
| utilization | lanes 63%, collector 62% | lane 63.39%, collector 61.88% | `make check-outline` |
| channels | at most 12 um | 7.02 um between lanes, 4.32 um from lanes to collector | `make check-outline` |
| layers | partitions M1 to M6, top to M7, M8 and M9 power | as specified | sign-off routing |
| static IR drop | 1.0% in a partition, 1.5% at the top | lane 0.754%, collector 1.022% (miss, listed); top 18.6% by the command's model of the partitions, a `tool:` row with no own check yet | sign-off ir |
| flat timing across the levels | met at SS and FF in both modes | setup and hold met in both modes at SS and FF (func SS +12.8 ps, hold +3.3 ps at FF); the shift runs fail the timer's constraint check on one endpoint, listed | `make flat-timing`; `runs/flat_timing.rst` |
| scan | full scan, every chain shifts | 21 chains at the top (lane 4 x 1,970, collector 6,244 and 6,245, top 1,765, 1,766 and 25) shift through | `make check-scan` |
| reset | no control output unknown after reset | none, on the RTL and every netlist | `make check-reset` |
| cells | about 300,000 with 48 macros | 291,480: lane 53,840 (four copies), collector 46,842, top 29,282 | routed netlists |

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | the RTL, one module per file, and the package `ewu_pkg` |
| `tb/`, `tests/` | the top-level testbench, its netlist benches and its test inputs |
| `model/` | the reference model |
| `constraints/` | SDC by mode and level |
| `flow/` | the layout stages in OpenROAD Tcl, pictures and flat timing |
| `tools/` | the tool-specific scripts and which tool runs each step (`tools/README.rst`) |
| `signoff/` | the sign-off configurations, the locked limits and the pending list |
| `scripts/` | the project's own checks |
| `doc/` | the specification, interface, integration notes, design review, floor plan and flow notes |
| `runs/` | the run table and a record of each run that decided something |

## Building and testing

```
make route-lane route-collector   # each partition from synthesis to the routed, extracted layout
make phys-views                   # the partitions' abstracts and timing views, one corner a session
make route-top gds-top            # the top on those views, and the GDS of every level
make signoff                      # every level to GDS, the sign-off command on each level, the project's checks
make ci                           # the test run of CI
```

The project needs the machine's sign-off command, `signoff`, configured in `signoff/` for each
level; only its SIGNOFF PASS counts as signed off. Outputs go to `build/LEVEL/`. `make ci` runs the
flow at full size through detailed routing at every level, proves each level's final netlist equal
to its RTL and runs the project's checks; it ends with a line `N passed, N failed`, and fails on any
miss that `signoff/pending` does not list. At commit `78a7933` it took 9 minutes 5 seconds in a fresh clone, with 35 steps passed and the four misses listed in `signoff/pending` (the overflows at every level and flat timing in shift mode). The flow and its constraints are described in
`doc/flow.rst`, the floor plans in `doc/floorplan.rst`, and the tools that run each step and their
versions in `tools/README.rst`.
