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
commit `e9e2074`.

**Status: release 1.2 is commit `ee68253`. Signed off at the lane, the collector and the ECO lane; the top
and the ECO top are open only on `tool:` rows, with the project's own checks standing in and
passing.** A `make signoff` from a clean checkout of commit `e9e2074`, the release candidate, with
the locked limits beside it and an empty build folder, rebuilt every level of both builds to GDS in
2 h 12 min and gave (`runs/release_1_2.rst`):

- SIGNOFF PASS at `ewu_lane` (28 checks passed), `ewu_collector` (28) and `ewu_lane_eco` (29),
  each signed off against its port budgets as its constraints.
- SIGNOFF OPEN at `ewu` (28 passed), open only on `ewu:ir`, static drop. The command's top-level
  analysis draws each partition's current through one point above its centre and reads 7.07%. The
  own check `make check-top-ir`, with each partition's current at its pins, stands in and passes:
  top 0.955% (VDD) and 0.738% (VSS) against 1.5%, worst sum with a partition 1.709% against 2.5%.
- SIGNOFF OPEN at `ewu_eco` (27 passed), open only on `ewu_eco:ir` (as at the top),
  `ewu_eco:frozen`, `ewu_eco:goals:cells_*` and `ewu_eco:goals:nets_rerouted`. The command refuses a
  frozen table whose start is the final layout, and the ECO top's DEF is the frozen top's byte for
  byte, because the late change moves no top cell; so it measures none of the ECO top's cell and net
  goals. The own check `make check-eco-top-frozen` stands in and passes (the two DEFs are equal).
- PASS on every project step: `check-budgets` and `check-budgets-eco-frozen`, `check-abstract-trial`,
  `check-top-ir`, `check-eco-top-frozen`, `check-late-case`, `check-abstract`, flat timing of both
  builds (func SS +27.13 ps, FF hold +3.12 ps; shift SS +350.73 ps), scan shift, reset, latency,
  floor plan and SLVT share.

Release 1.2 places hold cells for a measured need (`runs/hold_recovery.rst`). Hold is repaired once,
on the extracted routed database, only at the ends that miss a 6 ps margin, and the partitions
stitch their scan chains after the clock tree, by clock leaf, so that most links keep the tree's
reconvergence credit. The hold cells fall to 24% of release 1.1's in the lane and 24% in the
collector; the top keeps 80%, since its west ingress needs about 40 ps a chain on its long tree.
The lane spent freed area on a 10 ps setup margin (+32.2 ps at sign-off against +7.1 ps). Release 1.1
(commit `3ad5b79`) stays in the history; the release runs with `--release` were not repeated.

Open items besides those `tool:` rows:

- The top's hold cells are 80% of release 1.1's, above the half that release 1.2 aimed at. The
  west ingress class keeps 5,197 cells; four attempts on it missed (`runs/hold_recovery.rst`,
  What stays open), and its count follows the top's tree from one layout to the next.
- Global-route overflow at every level: lane 85 tracks on 83 gcell edges, collector 1, top 1.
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
- The flow's extraction reads hold up to 5.7 ps higher than the sign-off's; the cause was not found,
  and the routed repair's 6 ps margin covers it.

## Targets and results

Every figure comes from the clean checkout's `make signoff` of commit `e9e2074` (release 1.2),
whose whole runs (`signoff run signoff/NAME.toml --record`) wrote `runs/signoff.csv`, unless its
row names another run and commit. Release 1.1's figures are in `runs/release_1_1.rst`.

| target | specification | frozen build | ECO build | run (commit `e9e2074` unless named) |
|---|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 952 ps, hold also at FF | setup / hold: lane +32.2 / +1.6 ps, collector +37.5 / +2.4 ps, top +80.3 / +5.0 ps (release 1.1: +7.1 / +2.5, +27.2 / +3.3, +59.2 / +7.7) | lane +32.2 / +1.6 ps; top +80.4 / +5.0 ps | whole sign-off run of each level |
| flat timing across the levels | met at SS and FF in both modes | func SS +27.1 ps, FF hold +3.1 ps; shift SS +350.7 ps; constraint check clean | the same figures, the ECO lane in all four places (func SS +27.1 ps, FF hold +3.1 ps) | `make flat-timing`, `make flat-timing-eco` in `make signoff` |
| port budgets | per partition, besides flat timing | met at both levels, each alone, in both modes: the top's side on the flat design, each partition's own timing under its budgets; narrowest window of a group 49.1 ps (the lane's test inputs) | the ECO build held to the frozen build's budgets, met | `make check-budgets`, `make check-budgets-eco-frozen` |
| ring clock | 5 ns | met within the top's figure | as frozen | whole sign-off run of the top |
| latency, west to east | at most 24 cycles | 17 cycles worst (bench) | 17 cycles | sign-off bench; `make check-latency` |
| operand rate at a window of 4 | at least 3.0 entries per cycle | 3.312 | 3.312 | sign-off bench |
| bench, coverage, mutants | every run passes; 90% of lines and branches | 15 of 15 (partitions), lines and branches 100%; mutants lane 100/95%, collector 100/95%, top 96.7/95% (survivors argued equivalent, `runs/mutants.rst`) | ECO lane 15 of 15 with the late change's case file, mutants 100/95% (survivor 98, proved equivalent in the frozen run) | sign-off bench, coverage and mutants |
| late change's cases | the new rule on special values | the frozen bench does not read them; the frozen RTL fails them (2 rows) | pass | `make check-late-case` |
| static IR drop | 1.0% in a partition, 1.5% at the top, 2.5% in all | lane 0.754%, collector 0.456%; top by own check 0.955% (VDD), 0.738% (VSS), sum 1.709% | ECO lane 0.754%; ECO top as frozen | sign-off ir; `make check-top-ir` |
| DRC, LVS | no class beyond a stock block's | 0 violations at every level; no further draw of the new layouts | ECO lane and ECO top 0 | sign-off drc and lvs |
| SLVT share | at most 28% of cells | lane 14.3%, collector 0.2%, top 2.4% | as frozen | `make check-slvt` |
| outline | 3:2, fixed at RTL freeze | die 463.32 x 308.88 um; lane 294.624 x 62.1; collector 127.44 x 269.46 | unchanged (`make check-abstract` PASS) | sign-off goals; `make check-abstract` |
| utilization | lanes 63%, collector 62% | lane 61.58%, collector 60.64%, top 78.94% | ECO lane 61.59% | sign-off placement |
| channels | at most 12 um | 7.02 um between lanes, 4.32 um to the collector | as frozen | floor plan, unchanged since release 1.1 |
| power (workload) | — | lane 96.08 mW, collector 71.24 mW, whole block 465.2 mW (release 1.1: 96.04, 71.20, 466.9) | ECO lane 96.08 mW; ECO block 465.2 mW | sign-off power |
| hold cells | — | lane 1,627, collector 2,098, top 6,629 (release 1.1: 6,672, 8,691, 8,237) | as frozen, the ECO lane's change adds none | `make hold-census` on the sign-off's extraction (`runs/hold_census_1_2.txt`) |
| cells | about 300,000 with 48 macros | placed without fill or tap: lane 49,562 (x4), collector 39,818, top 18,706, 256,772 in all (release 1.1: 289,637, the difference hold and repair buffers); synthesized 44,057 / 34,503 / 8,805 | ECO lane 49,582 placed, 43,971 synthesized; 26 added, 6 removed, 62 nets rerouted | sign-off placement and size; ECO lane frozen check |
| late change slack | room for the NaN select | | at least 76.4 ps through the select (81.9 ps frozen) | the ECO stage's select report |

The clean checkout rebuilt every level's layout byte for byte as the build folder's trial S15
(record `hold_recovery`).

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
`N passed, N failed`, and fails on any miss that `signoff/pending` does not list. At commit `e9e2074`, the release 1.2 candidate, it took 15 minutes in a fresh clone with an empty HOME, beside the release run's layouts (about 10 alone), with 42 steps passed (the ECO bench in sign-off, the late change's case check, `check-budgets` and the abstract trial among them) and the three overflows listed in `signoff/pending`. The flow
and its constraints are described in `doc/flow.rst`, the floor plans in `doc/floorplan.rst`, the
hand-off in `doc/integration.rst`, and the tools that run each step and their versions in
`tools/README.rst`.
