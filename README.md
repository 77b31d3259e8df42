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

**Status: release 1.0 is commit `d717df6`. Signed off at the lane, the collector and the ECO lane; the top and the ECO
top are open only on `tool:` rows, with the project's own checks standing in and passing.** A
`make signoff` from a clean checkout of commit `828c75f`, the release candidate, with an empty
build folder, rebuilt every level of both builds to GDS, byte for byte the same as the build
folder's layouts, and gave (`runs/release.rst`):

- SIGNOFF PASS at `ewu_lane` (28 checks passed), `ewu_collector` (28) and `ewu_lane_eco` (29).
- SIGNOFF OPEN at `ewu` (28 passed), open only on `ewu:ir`, static drop. The command's top-level
  analysis draws each partition's current through one point above its centre and reads 7.07%. The
  own check `make check-top-ir`, with each partition's current at its pins, stands in and passes:
  top 0.955% (VDD) and 0.788% (VSS) against 1.5%, worst sum with a partition 1.709% against 2.5%.
- SIGNOFF OPEN at `ewu_eco` (27 passed), open only on `ewu_eco:ir` (as at the top),
  `ewu_eco:frozen`, `ewu_eco:goals:cells_*` and `ewu_eco:goals:nets_rerouted`. The command refuses a
  frozen table whose start is the final layout, and the ECO top's DEF is the frozen top's byte for
  byte, because the late change moves no top cell; so it measures none of the ECO top's cell and net
  goals. The own check `make check-eco-top-frozen` stands in and passes (the two DEFs are equal).
- PASS on every project step: `check-top-ir`, `check-eco-top-frozen`, `check-late-case`,
  `check-abstract`, flat timing of both builds (func SS +16.86 ps, FF hold +3.27 ps; shift SS
  +375.49 ps), scan shift, reset, latency, floor plan and SLVT share.

The release runs (`signoff run signoff/NAME.toml --release`, which allow nothing open) pass at the
lane, the collector and the ECO lane, and fail at the top and the ECO top on the same `tool:` rows
alone. On a replaced machine, the build files of the candidate (at commit `02d8ef3`) rebuilt the
same five GDS byte for byte in about 6 minutes, the ECO top's release run was made there, and the
command's top static drop, tried again there, read the same 7.07%. The ECO bench reads the late change's case file (`tests/cases/late_minmax_specials.mem`);
`make check-late-case` shows that it passes on the ECO RTL and fails on the frozen RTL
(`runs/late_case.rst`).

Open items besides those `tool:` rows:

- Global-route overflow at every level: lane 111 tracks on 109 gcell edges, collector 1, top 6 on
  6 edges. The detailed router closes each with no violation, and each stands in
  `signoff/pending` with its cause and attempts; CI lists the three as misses.
- Five port-budget groups cannot be split between the top and the partitions: the lanes' write bus
  (32 ps over), test inputs (30 ps) and test outputs (24 ps), and the collector's east beats
  (61 ps) and test outputs (4 ps). Flat timing meets all five at SS, by 25.7, 47.0, 60.8, 16.9 and
  26.6 ps (hand-off run at commit `dec8881`, same layouts), and `make check-budgets` fails on them
  (`doc/integration.rst`, Port budgets).
- The abstracts obstruct every layer that their level uses over the whole die: at the top M1 to
  M9, so M8 and M9 too. A tile grid that runs over the block on M8 and M9, as the block's drop
  budget assumes, needs an abstract that obstructs only the block's own straps there.
- The banks and SRAMs have a typical view alone, used at every corner with a 10% derate. Every
  path into or out of a macro, at every level and corner, the banks' clock lead and the static
  drop (through the macros' power estimates) rest on it.
- The timing views leave out the path exceptions with `-through` or `-to` (the reset and crossing
  bounds), so they can be tighter than the constraints, and the hand-off figures come from the
  flow's SPEF, a few ps from the command's own extraction (`doc/integration.rst`, Open items).
- LVS in the command traces the GDS's metal and vias to the cells' pins and extracts no device,
  since the kit has no LVS deck.

## Targets and results

Every figure comes from the clean checkout's `make signoff` of commit `828c75f` (release 1.0),
whose whole runs (`signoff run signoff/NAME.toml --record`) wrote `runs/signoff.csv`, unless its
row names another run and commit.

| target | specification | frozen build | ECO build | run (commit `828c75f` unless named) |
|---|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 952 ps, hold also at FF | setup / hold: lane +7.1 / +2.5 ps, collector +75.1 / +3.3 ps, top +37.2 / +8.0 ps | lane +5.9 / +2.5 ps; top +37.2 / +8.0 ps | whole sign-off run of each level |
| flat timing across the levels | met at SS and FF in both modes | func SS +16.9 ps, FF hold +3.3 ps; shift SS +375.5 ps; constraint check clean | the same, the ECO lane in all four places | `make flat-timing`, `make flat-timing-eco` in `make signoff` |
| ring clock | 5 ns | met within the top's figure | as frozen | whole sign-off run of the top |
| latency, west to east | at most 24 cycles | 17 cycles worst (bench) | 17 cycles | sign-off bench; `make check-latency` |
| operand rate at a window of 4 | at least 3.0 entries per cycle | 3.312 | 3.312 | sign-off bench |
| bench, coverage, mutants | every run passes; 90% of lines and branches | 15 of 15 (partitions), lines and branches 100%; mutants lane 100/95%, collector 100/95%, top 96.7/95% (survivors argued equivalent, `runs/mutants.rst`) | ECO lane 15 of 15 with the late change's case file, mutants 100/95% (survivor 98, proved equivalent in the frozen run) | sign-off bench, coverage and mutants |
| late change's cases | the new rule on special values | the frozen bench does not read them; the frozen RTL fails them (2 rows) | pass | `make check-late-case` |
| static IR drop | 1.0% in a partition, 1.5% at the top, 2.5% in all | lane 0.754%, collector 0.460%; top by own check 0.955% (VDD), 0.788% (VSS), sum 1.709% | ECO lane 0.754%; ECO top as frozen | sign-off ir; `make check-top-ir` |
| DRC, LVS | no class beyond a stock block's | 0 violations at every level; two further draws at every level, 0 each | ECO lane and ECO top 0; two further draws each, 0 | sign-off drc and lvs; further draws at `dec8881` and `828c75f` on the same GDS (`runs/drc_seeds.rst`) |
| SLVT share | at most 28% of cells | lane 10.9%, collector 0.3%, top 7.9% | as frozen | `make check-slvt` |
| outline | 3:2, fixed at RTL freeze | die 463.32 x 308.88 um; lane 294.624 x 62.1; collector 127.44 x 269.46 | unchanged (`make check-abstract` PASS) | sign-off goals; `make check-abstract` |
| utilization | lanes 63%, collector 62% | lane 63.39%, collector 61.85%, top 79.68% | ECO lane 63.40% | sign-off placement |
| channels | at most 12 um | 7.02 um between lanes, 4.32 um to the collector | as frozen | `make check-outline`, in the clean checkout after its `make signoff` |
| power (workload) | — | lane 96.04 mW, collector 71.20 mW, whole block 467.1 mW | ECO lane 96.04 mW | sign-off power |
| cells | about 300,000 with 48 macros | placed without fill or tap: lane 53,840 (x4), collector 46,357, top 31,417, 293,134 in all; synthesized 44,057 / 34,503 / 8,809 | ECO lane 53,860 placed, 43,971 synthesized; 25 added, 5 removed, 60 nets rerouted | sign-off placement and size; ECO lane frozen check |
| late change slack | room for the NaN select | | at least 48.7 ps through the select (79.3 ps frozen) | the ECO stage's select report (`runs/lane_eco.rst`) |

The layouts of every level are those of commit `521b2e4`, and the clean checkout rebuilt them byte
for byte.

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
make check-late-case              # the late change's case file on the ECO RTL (passes) and the frozen RTL (fails)
make signoff                      # both builds to GDS, the sign-off command on each level, the project's checks
make ci                           # the test run of CI
```

The project needs the machine's sign-off command, `signoff`, configured in `signoff/` for each
level of both builds; only its SIGNOFF PASS counts as signed off. Outputs go to `build/LEVEL/` and
`build/eco/`. `make ci` runs the flow at full size through detailed routing at every level, proves
each level's final netlist equal to its RTL and runs the project's checks; it ends with a line
`N passed, N failed`, and fails on any miss that `signoff/pending` does not list. At commit `19ea5c6`, which names release 1.0, it took about 6 minutes in a fresh clone with an empty HOME, alone on the machine, with 40 steps passed (the ECO bench in sign-off and the late change's case check among them) and the three overflows listed in `signoff/pending` (the top's at 6 tracks). The flow
and its constraints are described in `doc/flow.rst`, the floor plans in `doc/floorplan.rst`, the
hand-off in `doc/integration.rst`, and the tools that run each step and their versions in
`tools/README.rst`.
