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
commit `b240f54`.

**Status: release 1.3 is commit `68eac33`. Signed off at the lane, the collector and the ECO lane;
the top and the ECO top are open only on `tool:` rows, with the project's own checks standing in
and passing.** A `make signoff` from a clean checkout of commit `b240f54`, the release candidate,
with the locked limits beside it and an empty build folder, rebuilt every level of both builds to
GDS and ran every level's sign-off and every project step in 2 h 40 min (`runs/release_1_3.rst`).
Its ECO top run was ended after 199 s by the out-of-memory killer, since release runs and DRC draws
ran beside it, and was run again in the same checkout once `make signoff` had ended, on the same
GDS. The results:

- SIGNOFF PASS at `ewu_lane` (28 checks passed), `ewu_collector` (28) and `ewu_lane_eco` (29),
  each signed off against its port budgets as its constraints.
- SIGNOFF OPEN at `ewu` (28 passed), open only on `ewu:ir`, static drop. The command's top-level
  analysis draws each partition's current through one point above its centre and reads 7.06%. The
  own check `make check-top-ir`, with each partition's current at its pins, stands in and passes:
  top 0.955% (VDD) and 0.799% (VSS) against 1.5%, worst sum with a partition 1.709% against 2.5%.
- SIGNOFF OPEN at `ewu_eco` (27 passed), open only on `ewu_eco:ir` (as at the top),
  `ewu_eco:frozen`, `ewu_eco:goals:cells_*` and `ewu_eco:goals:nets_rerouted`. The command refuses a
  frozen table whose start is the final layout, and the ECO top's DEF is the frozen top's byte for
  byte, because the late change moves no top cell; so it measures none of the ECO top's cell and net
  goals. The own check `make check-eco-top-frozen` stands in and passes (the two DEFs are equal).
- PASS on every other project step: `check-budgets` and `check-budgets-eco-frozen`,
  `check-abstract-trial`, `check-top-ir`, `check-eco-top-frozen`, `check-late-case`,
  `check-abstract`, flat timing of both builds (func SS +45.35 ps, FF hold +2.43 ps; shift SS
  +358.53 ps), scan shift, reset, latency and SLVT share. `check-floorplan` and `check-outline` are
  listed misses: both fail on the lane's and the collector's utilization alone (below).
- `signoff run --release` passes at `ewu_lane` (29), `ewu_collector` (29) and `ewu_lane_eco`
  (30). The top's release run fails on `ewu:ir` alone (29 passed, record 21 of 21), since a
  release allows no open row. The ECO top's release run failed on its `tool:` rows (`frozen`, `ir`,
  `goals`) and also on `power`, `levels` and `record`, because its checkout lacked the ECO lane's
  whole-run report at the path that the ECO top's configuration names. Those three groups were run
  again with the report in place and passed (`--only power,levels,record`). A whole release run of
  the ECO top with the report in place did not fit in the session.
- Two further DRC draws at every level of both builds, seeds 37 and 41, found no violation
  (`runs/drc_seeds.rst`).

Release 1.3 extracts the final layout as the sign-off does and holds the utilization target to one
rule. The router's own extraction had read the lane's hold at FF up to 7.5 ps above the sign-off's,
because the sign-off's extractor puts a long wire's coupling on its far node and so delays the M6
clock trunks (`runs/extraction_gap.rst`). The final stage now extracts with OpenROAD's extractor,
and its figures equal the sign-off's (lane hold +2.7 ps in both). The lane's chains are stitched at
placement again, which gives back release 1.1's placement and clock tree. On one extraction the
lane's latest sink at SS came about 20 ps earlier (307.1 against 326.6 ps), although trials show
that the tree builder's result swings by 20 to 30 ps with small placement changes
(`runs/lane_clock_spread.rst`). Release 1.2 (commit `ee68253`)
stays in the history.

Open items besides those `tool:` rows:

- Utilization: the lane (61.53%) and the collector (60.64%) lie below the band of one point around
  their targets of 63% and 62%. The outline fixed at RTL freeze was sized from routed areas that
  held release 1.1's hold cells, most of which release 1.2's routed repair showed unneeded. The die
  goals in the locked limits fix the outline, and no cell with a measured need is left to add, so
  the layouts are not padded. Both misses stand in `signoff/pending` (`utilization-lane`,
  `utilization-collector`), and CI and `make signoff` list them.
- Global-route overflow at every level: lane 112 tracks on 110 gcell edges (release 1.2: 85),
  collector 1, top 1. The lane's placement is release 1.1's, with its 111 tracks. The detailed router
  closes each with no violation, and each stands in `signoff/pending` with its cause and attempts;
  CI lists the three as misses.
- The top's hold cells: 5,372 (65% of release 1.1's 8,237), of them 3,684 on the west ingress
  (`runs/hold_census_1_3.txt`); four attempts on that class are in `runs/hold_recovery.rst`.
- The lane's sign-off setup slack is +30.6 ps, against +32.2 ps in release 1.2. Its worst path runs
  from `scan_in[0]` to a scan input of `u_input`, whose register the new tree clocks 44.3 ps before
  the reference register, through five hold cells (262 ps) that the port's hold budget of -45 ps
  asks for. The lane's worst path between registers has +52.7 ps.
- The banks and SRAMs have a typical view alone, used at every corner with a 10% derate. Every
  path into or out of a macro, at every level and corner, the banks' clock lead and the static
  drop (through the macros' power estimates) rest on it.
- The timing views leave out the path exceptions with `-through` or `-to` (the reset and crossing
  bounds), so they can be tighter than the constraints.
- LVS in the command traces the GDS's metal and vias to the cells' pins and extracts no device,
  since the kit has no LVS deck.
- Weaknesses found and left:
  - The routed repair still times hold on the router's extraction with its 6 ps margin. The final
    stage shows any end that the gap leaves short.
  - The lane keeps two inverters that drive nothing, left when its chains are stitched again after
    the tree.
  - The hold census's cell rule also counts the lane's register `hold_q`.
  - At the collector's east output `east_data[131]` the hand-off session reads +0.75 ps of hold
    under the budgets, where the sign-off reads +17.0 ps. The difference was not traced.

## Targets and results

Every figure comes from the clean checkout's `make signoff` of commit `b240f54` (release 1.3),
whose whole runs (`signoff run signoff/NAME.toml --record`) wrote `runs/signoff.csv`, unless its
row names another run and commit. Release 1.2's figures are in `runs/release_1_2.rst`.

| target | specification | frozen build | ECO build | run (commit `b240f54` unless named) |
|---|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 952 ps, hold also at FF | setup / hold: lane +30.6 / +2.7 ps, collector +45.3 / +2.4 ps, top +83.4 / +5.2 ps (release 1.2: +32.2 / +1.6, +37.5 / +2.4, +80.3 / +5.0) | lane +30.6 / +2.7 ps; top +83.4 / +5.2 ps | whole sign-off run of each level |
| flat timing across the levels | met at SS and FF in both modes | func SS +45.4 ps, FF hold +2.4 ps; shift SS +358.5 ps; constraint check clean | the same figures, the ECO lane in all four places | `make flat-timing`, `make flat-timing-eco` in `make signoff` |
| port budgets | per partition, besides flat timing | met at both levels, each alone, in both modes: the top's side on the flat design, each partition's own timing under its budgets; narrowest window of a group 54.0 ps (the lane's test inputs) | the ECO build held to the frozen build's budgets, met | `make check-budgets`, `make check-budgets-eco-frozen` |
| ring clock | 5 ns | met within the top's figure | as frozen | whole sign-off run of the top |
| latency, west to east | at most 24 cycles | 17 cycles worst (bench) | 17 cycles | sign-off bench; `make check-latency` |
| operand rate at a window of 4 | at least 3.0 entries per cycle | 3.312 | 3.312 | sign-off bench |
| bench, coverage, mutants | every run passes; 90% of lines and branches | 15 of 15 (partitions), lines and branches 100%; mutants lane 100/95%, collector 100/95%, top 96.7/95% (survivors argued equivalent, `runs/mutants.rst`) | ECO lane 15 of 15 with the late change's case file, mutants 100/95% | sign-off bench, coverage and mutants |
| late change's cases | the new rule on special values | the frozen bench does not read them; the frozen RTL fails them (2 rows) | pass | `make check-late-case` |
| static IR drop | 1.0% in a partition, 1.5% at the top, 2.5% in all | lane 0.754%, collector 0.456%; top by own check 0.955% (VDD), 0.799% (VSS), sum 1.709% | ECO lane 0.754%; ECO top as frozen | sign-off ir; `make check-top-ir` |
| DRC, LVS | no class beyond a stock block's | 0 violations at every level, in the whole runs and in two further draws of each level (`runs/drc_seeds.rst`) | ECO lane and ECO top 0, two further draws each | sign-off drc and lvs |
| SLVT share | at most 28% of cells | lane 7.3%, collector 0.2%, top 3.7% | as frozen | `make check-slvt` |
| outline | 3:2, fixed at RTL freeze | die 463.32 x 308.88 um; lane 294.624 x 62.1; collector 127.44 x 269.46 | unchanged (`make check-abstract` PASS) | sign-off goals; `make check-abstract`; `make check-outline` |
| utilization | lanes 63%, collector 62%, each within one point | **missed**: lane 61.53%, collector 60.64% (listed in `signoff/pending`; limited by the outline fixed at RTL freeze, no cell with a measured need left to add); top 78.88% | ECO lane 61.54% | sign-off placement; `make check-outline`, `make check-floorplan` (globally routed: lane 60.79%, collector 60.51%) |
| channels | at most 12 um | 7.02 um between lanes, 4.32 um to the collector | as frozen | `make check-outline` |
| power (workload) | — | lane 95.90 mW, collector 71.24 mW, whole block 464.5 mW (release 1.2: 96.08, 71.24, 465.2) | ECO lane 95.90 mW; ECO block 464.5 mW | sign-off power |
| hold cells | — | lane 1,608, collector 2,098, top 5,372 (release 1.2: 1,627, 2,098, 6,629; release 1.1: 6,672, 8,691, 8,237) | as frozen | `make hold-census` on the sign-off's extraction (`runs/hold_census_1_3.txt`) |
| cells | about 300,000 with 48 macros | placed without fill or tap: lane 49,353 (x4), collector 39,818, top 17,341, 254,571 in all (release 1.1: 289,637, the difference hold and repair buffers); synthesized 44,057 / 34,503 / 8,824 | ECO lane 49,373 placed, 43,971 synthesized | sign-off placement and size |
| late change slack | room for the NaN select | | at least 63.8 ps through the select at SS (88.0 ps frozen, release 1.2: 76.4 and 81.9 ps on the router's extraction); 25 cells added, 5 removed | the ECO stage's select and change reports (`build/eco/lane/select_slack.txt`, `eco_report.txt`) |

The top's synthesis reads the partitions' slow views, so the lane's new view changed its netlist
(8,824 cells against 8,805).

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
make check-outline                # outline, channels and utilization of the final layouts
make outline-table OUTLINE_TABLE=doc/outline_table.rst   # the outline table of the notes
make results-table RESULTS_TABLE=doc/floorplan_results.rst   # the floor plan notes' results
make signoff                      # both builds to GDS, the sign-off command on each level, the project's checks
make ci                           # the test run of CI
```

The project needs the machine's sign-off command, `signoff`, configured in `signoff/` for each
level of both builds; only its SIGNOFF PASS counts as signed off. Outputs go to `build/LEVEL/` and
`build/eco/`. `make ci` runs the flow at full size through detailed routing at every level, proves
each level's final netlist equal to its RTL and runs the project's checks; it ends with a line
`N passed, N failed`, and fails on any miss that `signoff/pending` does not list. At commit `3a20572` of release 1.3 it took 20 min 25 s in a fresh clone with an empty HOME, beside release runs and DRC draws (about 10 minutes alone), with 41 steps passed and 5 listed misses: the three overflows, and `check-floorplan` and `check-outline` on the utilization rows of `signoff/pending`. The flow
and its constraints are described in `doc/flow.rst`, the floor plans in `doc/floorplan.rst`, the
hand-off in `doc/integration.rst`, and the tools that run each step and their versions in
`tools/README.rst`.
