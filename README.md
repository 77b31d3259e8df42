# Brant-EWU

Brant-EWU is the masked sparse element-wise multiply unit of the graph processor's compute tile. It
merges two sorted sparse fibers of 32-bit indices and values under a sorted mask, applies one of ten
operators to the surviving pairs, and writes them densely packed. It is built in ASAP7 at 1.05 GHz in
three levels: four lane partitions, a collector partition and the top. Two builds stand side by
side: the frozen build, and the ECO build, which takes the specification's late change (FP32 min and
max return the numeric operand when the other operand is a NaN) as an ECO on the frozen lane's
routed database, with the frozen top and collector.

![Routed top: the west strip, the four lanes stacked north to south and the collector at the east](runs/top_routed.png)

The routed top (463.32 x 308.88 um) with the partitions' abstracts and the top's supply straps (M7
over the partitions every 2.16 um, M8 along the partitions' supply pins, M9 every 10.8 um), at
commit `521b2e4`.

**Status: not signed off at the top; release 1.0 not declared.** A `make signoff` from a clean
checkout of commit `dec8881`, the release candidate, rebuilt every level of both builds to GDS,
byte for byte the same as the layouts recorded before, and gave SIGNOFF PASS at the lane, the
collector and the ECO lane, and SIGNOFF OPEN at the top, open only on static drop, a `tool:` row:
the command's top-level analysis draws each partition's current through one point, and the
project's own check `make check-top-ir` stands in and passes (top 0.955% VDD, 0.788% VSS against
1.5%; worst partition sum 1.709% against 2.5%). Every project check passed in that run, flat timing
of both builds in both modes at SS and FF among them. The ECO top gave SIGNOFF FAIL: the command
refuses its frozen table because the ECO top's DEF equals the frozen top's byte for byte, as the
late change asks, and so measures none of the ECO's cell and net goals. Those are now `tool:` rows
too, with `make check-eco-top-frozen` standing in (commit `fb33bfe`), but no clean `make signoff`
has run with them, so release 1.0 is not declared. The release runs (`--release`) pass at the lane,
the collector and the ECO lane, and fail at the top and the ECO top on those rows. Global-route
overflow remains at every level (lane 111 tracks, collector 1, top 6), each closed by the detailed
router and listed with its attempts in `signoff/pending`. The runs are recorded in
`runs/release.rst`.

## Targets and results

Figures come from the `make signoff` from a clean checkout of commit `dec8881`
(`runs/release.rst`), whose whole runs (`signoff run signoff/NAME.toml --record`) gave the same
figures as the runs recorded before on the same layouts (`runs/signoff_runs.rst`,
`runs/signoff.csv`), unless the run column names another record.

| target | specification | frozen build | ECO build | run |
|---|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 952 ps, hold also at FF | setup / hold: lane +7.1 / +2.5 ps, collector +75.1 / +3.3 ps, top +37.2 / +8.0 ps | lane +5.9 / +2.5 ps; top +37.2 / +8.0 ps | sign-off, every level |
| flat timing across the levels | met at SS and FF in both modes | func SS +16.9 ps, FF hold +3.3 ps; shift met, constraint check clean | the same, ECO lane in all four places | `make flat-timing`, `make flat-timing-eco` |
| ring clock | 5 ns | met within the top's figure | as frozen | sign-off top |
| latency, west to east | at most 24 cycles | 17 cycles worst (bench) | 17 cycles | sign-off bench, `make check-latency` |
| operand rate at a window of 4 | at least 3.0 entries per cycle | 3.312 | 3.312 | sign-off bench |
| bench, coverage, mutants | every run passes; 90% of lines and branches | 15 of 15 (partitions), lines and branches 100%; mutants lane 100/100%, collector 100/95%, top 96.7/95% (survivors argued equivalent) | ECO lane 100/95% (survivor 98, proved equivalent in the frozen run, listed) | sign-off; `runs/mutants.rst` |
| static IR drop | 1.0% in a partition, 1.5% at the top, 2.5% in all | lane 0.754%, collector 0.460%; top by own check 0.955% (VDD), sum 1.709% | ECO lane 0.754% | sign-off ir; `make check-top-ir` |
| DRC, LVS | no class beyond a stock block's | 0 violations at every level (further draws: two at lane and collector, one at the top) | ECO lane 0 (two further draws); ECO top 0 (one further draw) | sign-off; `runs/drc_seeds.rst` |
| SLVT share | at most 28% of cells | lane 10.9%, collector 0.3%, top 7.9% | as frozen | `make check-slvt` |
| outline | 3:2, fixed at RTL freeze | die 463.32 x 308.88 um; lane 294.624 x 62.1; collector 127.44 x 269.46 | unchanged (abstract check PASS) | sign-off goals, `make check-abstract` |
| utilization | lanes 63%, collector 62% | lane 63.39%, collector 61.85%, top 79.68% | ECO lane 63.40% | sign-off placement |
| channels | at most 12 um | 7.02 um between lanes, 4.32 um to the collector | as frozen | `make check-outline` |
| power (workload) | — | lane 96.04 mW, collector 71.20 mW, whole block 467.1 mW | ECO lane 96.04 mW | sign-off power |
| cells | about 300,000 with 48 macros | placed without fill or tap: lane 53,840 (x4), collector 46,357, top 31,417, 293,134 in all; synthesized 44,057 / 34,503 / 8,809 | ECO lane 53,860 placed, 43,971 synthesized; 25 added, 5 removed, 60 nets rerouted | sign-off placement and size |
| late change slack | room for the NaN select | | at least 48.7 ps through the select (79.3 ps frozen) | `runs/lane_eco.rst` |

All rows are at commit `dec8881`, whose layouts are those of commit `521b2e4`.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | the RTL, one module per file, and the package `ewu_pkg` |
| `tb/`, `tests/` | the top-level testbench, its netlist benches and its test inputs |
| `model/` | the reference model |
| `constraints/` | SDC by mode and level |
| `flow/` | the layout stages in OpenROAD Tcl, the ECO and hand-off scripts, pictures and flat timing |
| `eco/` | the late change's patches and the make rules of the ECO build |
| `tools/` | the tool-specific scripts and which tool runs each step (`tools/README.rst`) |
| `signoff/` | the sign-off configurations of both builds, the locked limits and the pending list |
| `scripts/` | the project's own checks |
| `doc/` | the specification, interface, integration notes, design review, floor plan and flow notes |
| `runs/` | the run table and a record of each run that decided something |

## Building and testing

```
make route-lane route-collector   # each partition from synthesis to the routed, extracted layout
make phys-views                   # the partitions' abstracts and timing views, one corner a session
make route-top gds-top            # the top on those views, and the GDS of every level
make route-lane-eco gds-top-eco   # the late change on the frozen lane's database, and the ECO top
make handoff                      # the hand-off views of every level of both builds
make signoff                      # both builds to GDS, the sign-off command on each level, the project's checks
make ci                           # the test run of CI
```

The project needs the machine's sign-off command, `signoff`, configured in `signoff/` for each
level of both builds; only its SIGNOFF PASS counts as signed off. Outputs go to `build/LEVEL/` and
`build/eco/`. `make ci` runs the flow at full size through detailed routing at every level, proves
each level's final netlist equal to its RTL and runs the project's checks; it ends with a line
`N passed, N failed`, and fails on any miss that `signoff/pending` does not list. At commit `ce2ee10` it took about 9 minutes 30 seconds in a fresh clone with an empty HOME, with 37 steps passed and the three overflows listed in `signoff/pending` (the top's at 6 tracks). The flow
and its constraints are described in `doc/flow.rst`, the floor plans in `doc/floorplan.rst`, the
hand-off in `doc/integration.rst`, and the tools that run each step and their versions in
`tools/README.rst`.
