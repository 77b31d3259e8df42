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
commit `2a1bf15`.

**Status: release 1.1 is commit `3ad5b79`. Signed off at the lane, the collector and the ECO lane; the top and the ECO top are
open only on `tool:` rows, with the project's own checks standing in and passing.** A `make
signoff` from a clean checkout of commit `efaaa56`, the release candidate, with the locked limits
beside it and an empty build folder, rebuilt every level of both builds to GDS, byte for byte the
same as the build folder's layouts, in 1 h 48 min, and gave (`runs/release_1_1.rst`):

- SIGNOFF PASS at `ewu_lane` (28 checks passed), `ewu_collector` (28) and `ewu_lane_eco` (29),
  each signed off against its port budgets as its constraints.
- SIGNOFF OPEN at `ewu` (28 passed), open only on `ewu:ir`, static drop. The command's top-level
  analysis draws each partition's current through one point above its centre and reads 7.07%. The
  own check `make check-top-ir`, with each partition's current at its pins, stands in and passes:
  top 0.955% (VDD) and 0.755% (VSS) against 1.5%, worst sum with a partition 1.709% against 2.5%.
- SIGNOFF OPEN at `ewu_eco` (27 passed), open only on `ewu_eco:ir` (as at the top),
  `ewu_eco:frozen`, `ewu_eco:goals:cells_*` and `ewu_eco:goals:nets_rerouted`. The command refuses a
  frozen table whose start is the final layout, and the ECO top's DEF is the frozen top's byte for
  byte, because the late change moves no top cell; so it measures none of the ECO top's cell and net
  goals. The own check `make check-eco-top-frozen` stands in and passes (the two DEFs are equal).
- PASS on every project step: `check-budgets` and `check-budgets-eco-frozen` (both levels held to
  the port budgets, each alone), `check-abstract-trial` (a tile grid on M8 and M9 crosses the top's
  abstract with no router violation), `check-top-ir`, `check-eco-top-frozen`, `check-late-case`,
  `check-abstract`, flat timing of both builds (func SS +33.07 ps, FF hold +3.27 ps; shift SS
  +375.50 ps), scan shift, reset, latency, floor plan and SLVT share.

Release 1.1 changes two things over release 1.0 (commit `d717df6`, `runs/release.rst`):

- The port budgets close at both levels. The top had padded every path out of a partition with
  hold cells, because its hold repair after global route read the top's registers 63 ps (FF) later
  behind the partitions' clock pins than extraction does. It now repairs hold there on the
  placement estimate and keeps 50 ps of setup in hand. Budgets are per port where a group's window
  is empty, and they are the partitions' sign-off constraints, committed with their generator
  (`make budgets`). The narrowest window of one pin is now +31.8 ps (`runs/port_budgets.rst`,
  `doc/integration.rst`, Port budgets).
- The top's hand-off abstract publishes its M8 and M9 straps as supply pins and obstructs neither
  layer outside them, so that a tile grid can cross it (`runs/top_abstract.rst`; the tile's grid
  rule is in `doc/integration.rst`, Tile grid over the block).

The partitions' and the ECO lane's layouts are those of release 1.0, and no RTL, test or bench
changed. The release runs with `--release` were not repeated for 1.1.

Open items besides those `tool:` rows:

- Global-route overflow at every level: lane 111 tracks on 109 gcell edges, collector 1, top 1.
  The detailed router closes each with no violation, and each stands in `signoff/pending` with its
  cause and attempts; CI lists the three as misses.
- The banks and SRAMs have a typical view alone, used at every corner with a 10% derate. Every
  path into or out of a macro, at every level and corner, the banks' clock lead and the static
  drop (through the macros' power estimates) rest on it.
- The timing views leave out the path exceptions with `-through` or `-to` (the reset and crossing
  bounds), so they can be tighter than the constraints, and the hand-off figures come from the
  flow's SPEF, a few ps from the command's own extraction (`doc/integration.rst`, Open items).
- LVS in the command traces the GDS's metal and vias to the cells' pins and extracts no device,
  since the kit has no LVS deck.
- Release 1.2 (hold cells placed for a measured need) is not built. `make hold-census` gives
  release 1.1's hold cells by class (`runs/hold_census_1_1.txt`: lane 6,672, collector 8,691, top
  8,237), and `runs/hold_recovery.rst` gives the causes and the trials. The new hold repair, once on
  the extracted routed database and only at the ends that miss its margin, is on the branch
  `hold-1.2`; its trials reach 52%, 55% and 62% of those counts with hold met in the flow, but the
  collector's east outputs have no shift-mode budget window there yet, and the collector's and the
  top's global-route overflow grew (2 and 6 tracks against 1).
- The lanes' write-bus inputs keep up to 232 ps (SS) of hold cells where their own timing leaves
  71.6 ps of hold slack at FF; the per-port budgets close without removing them, and the lane was
  left as signed off.

## Targets and results

Every figure comes from the clean checkout's `make signoff` of commit `efaaa56` (release 1.1),
whose whole runs (`signoff run signoff/NAME.toml --record`) wrote `runs/signoff.csv`, unless its
row names another run and commit.

| target | specification | frozen build | ECO build | run (commit `efaaa56` unless named) |
|---|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 952 ps, hold also at FF | setup / hold: lane +7.1 / +2.5 ps, collector +27.2 / +3.3 ps, top +59.2 / +7.7 ps | lane +5.9 / +2.5 ps; top +59.2 / +7.7 ps | whole sign-off run of each level |
| flat timing across the levels | met at SS and FF in both modes | func SS +33.1 ps, FF hold +3.3 ps; shift SS +375.5 ps; constraint check clean | the same, the ECO lane in all four places | `make flat-timing`, `make flat-timing-eco` in `make signoff` |
| port budgets | per partition, besides flat timing | met at both levels, each alone, in both modes: the top's side on the flat design, each partition's own timing under its budgets; narrowest window of one pin +31.8 ps | the ECO build held to the frozen build's budgets, met | `make check-budgets`, `make check-budgets-eco-frozen` |
| ring clock | 5 ns | met within the top's figure | as frozen | whole sign-off run of the top |
| latency, west to east | at most 24 cycles | 17 cycles worst (bench) | 17 cycles | sign-off bench; `make check-latency` |
| operand rate at a window of 4 | at least 3.0 entries per cycle | 3.312 | 3.312 | sign-off bench |
| bench, coverage, mutants | every run passes; 90% of lines and branches | 15 of 15 (partitions), lines and branches 100%; mutants lane 100/95%, collector 100/95%, top 96.7/95% (survivors argued equivalent, `runs/mutants.rst`) | ECO lane 15 of 15 with the late change's case file, mutants 100/95% (survivor 98, proved equivalent in the frozen run) | sign-off bench, coverage and mutants |
| late change's cases | the new rule on special values | the frozen bench does not read them; the frozen RTL fails them (2 rows) | pass | `make check-late-case` |
| static IR drop | 1.0% in a partition, 1.5% at the top, 2.5% in all | lane 0.754%, collector 0.460%; top by own check 0.955% (VDD), 0.755% (VSS), sum 1.709% | ECO lane 0.754%; ECO top as frozen | sign-off ir; `make check-top-ir` |
| DRC, LVS | no class beyond a stock block's | 0 violations at every level; two further draws of the lane's and collector's GDS (unchanged since release 1.0), 0 each; none of the new top's | ECO lane and ECO top 0; two further draws of the ECO lane's GDS, 0 | sign-off drc and lvs; further draws at `dec8881` and `828c75f` (`runs/drc_seeds.rst`) |
| SLVT share | at most 28% of cells | lane 10.9%, collector 0.3%, top 11.0% | as frozen | `make check-slvt` |
| outline | 3:2, fixed at RTL freeze | die 463.32 x 308.88 um; lane 294.624 x 62.1; collector 127.44 x 269.46 | unchanged (`make check-abstract` PASS) | sign-off goals; `make check-abstract` |
| utilization | lanes 63%, collector 62% | lane 63.39%, collector 61.85%, top 79.51% | ECO lane 63.40% | sign-off placement |
| channels | at most 12 um | 7.02 um between lanes, 4.32 um to the collector | as frozen | `make check-outline`, in the clean checkout after its `make signoff` |
| power (workload) | — | lane 96.04 mW, collector 71.20 mW, whole block 466.9 mW | ECO lane 96.04 mW | sign-off power |
| cells | about 300,000 with 48 macros | placed without fill or tap: lane 53,840 (x4), collector 46,357, top 27,920, 289,637 in all; synthesized 44,057 / 34,503 / 8,809 | ECO lane 53,860 placed, 43,971 synthesized; 25 added, 5 removed, 60 nets rerouted | sign-off placement and size; ECO lane frozen check |
| late change slack | room for the NaN select | | at least 48.7 ps through the select (79.3 ps frozen) | the ECO stage's select report (`runs/lane_eco.rst`) |

The partitions' and the ECO lane's layouts are those of commit `521b2e4`, the top's that of commit
`2a1bf15`, and the clean checkout rebuilt them byte for byte.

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
make check-budgets                # both levels held to the committed port budgets, each alone
make budgets                      # the port budgets derived from the frozen build, into constraints/
make check-abstract-trial         # a tile grid on M8 and M9 over the top's hand-off abstract
make check-late-case              # the late change's case file on the ECO RTL (passes) and the frozen RTL (fails)
make hold-census                  # hold cells of every level by class, after make signoff (runs/hold_census.txt)
make signoff                      # both builds to GDS, the sign-off command on each level, the project's checks
make ci                           # the test run of CI
```

The project needs the machine's sign-off command, `signoff`, configured in `signoff/` for each
level of both builds; only its SIGNOFF PASS counts as signed off. Outputs go to `build/LEVEL/` and
`build/eco/`. `make ci` runs the flow at full size through detailed routing at every level, proves
each level's final netlist equal to its RTL and runs the project's checks; it ends with a line
`N passed, N failed`, and fails on any miss that `signoff/pending` does not list. At commit `efaaa56`, the release 1.1 candidate, it took about 8.5 minutes in a fresh clone with an empty HOME, beside the release run's layouts, with 42 steps passed (the ECO bench in sign-off, the late change's case check, `check-budgets` and the abstract trial among them) and the three overflows listed in `signoff/pending`. The flow
and its constraints are described in `doc/flow.rst`, the floor plans in `doc/floorplan.rst`, the
hand-off in `doc/integration.rst`, and the tools that run each step and their versions in
`tools/README.rst`.
