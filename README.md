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
commit `b4dfac3`: the west strip of 39.744 um, the four lanes of 287.712 um and the collector of
124.848 um.

**Status: release 1.4 is commit `cdcc930`. Signed off at the lane, the collector and the ECO lane;
the top and the ECO top are open only on `tool:` rows, with the project's own checks standing in
and passing.** A `make signoff` from a clean checkout of commit `b4dfac3`, the release candidate,
with the locked limits beside it and an empty build folder, rebuilt every level of both builds to
GDS and ran every level's sign-off and every project step in 3 h 11 min (`runs/release_1_4.rst`).
Release runs and DRC draws ran beside it in another folder, each with a raised out-of-memory score;
the killer ended four top-level DRC draws and no step of the clean run. The results:

- SIGNOFF PASS at `ewu_lane` (28 checks passed), `ewu_collector` (28) and `ewu_lane_eco` (29),
  each signed off against its port budgets as its constraints.
- SIGNOFF OPEN at `ewu` (28 passed), open only on `ewu:ir`, static drop. The command's top-level
  analysis draws each partition's current through one point above its centre and reads 6.00%. The
  own check `make check-top-ir`, with each partition's current at its pins, stands in and passes:
  top 0.978% (VDD) and 0.638% (VSS) against 1.5%, worst sum with a partition 1.732% against 2.5%.
- SIGNOFF OPEN at `ewu_eco` (27 passed), open only on `ewu_eco:ir` (as at the top),
  `ewu_eco:frozen`, `ewu_eco:goals:cells_*` and `ewu_eco:goals:nets_rerouted`. The command refuses a
  frozen table whose start is the final layout, and the ECO top's DEF is the frozen top's byte for
  byte, because the late change moves no top cell; so it measures none of the ECO top's cell and net
  goals. The own check `make check-eco-top-frozen` stands in and passes (the two DEFs are equal).
- PASS on every other project step: `check-floorplan` and `check-outline` (no longer misses),
  `check-loads` and `check-loads-eco`, `check-budgets` and `check-budgets-eco-frozen`, `check-abstract-trial`,
  `check-top-ir`, `check-eco-top-frozen`, `check-late-case`, `check-abstract`, flat timing of both
  builds (func SS +37.92 ps, FF hold +2.89 ps; shift SS +374.55 ps, FF hold +2.89 ps), scan shift,
  reset, latency and SLVT share.
- `make release-runs` (`signoff run --release` at every level, partitions first, seed 53) passes at
  `ewu_lane` (29), `ewu_collector` (29) and `ewu_lane_eco` (30). The top's release run fails on
  `ewu:ir` alone (29 passed, record 21 of 21) and the ECO top's on its `tool:` rows alone
  (`frozen`, `ir`, `goals`; 28 passed, record 21 of 21), each in one whole run, since a release allows
  no open row. The ECO top's run found the ECO lane's release report where its configuration names
  it, so its `power`, `levels` and `record` pass.
- Two further DRC draws at every level of both builds, seeds 53 (the release runs) and 59, found no
  violation (`runs/drc_seeds.rst`).

Release 1.4 takes the partitions' widths from their utilization targets inside the die fixed at
RTL freeze (`runs/floorplan_1_4.rst`). The lane is 287.712 um wide and the collector 124.848 um,
each derived from release 1.3's measured areas on the globally routed and the final layout; the top
keeps the 463.32 x 308.88 um die and gives the freed 8.64 um to the west strip. The lane reads
62.45% globally routed and 63.28% final, the collector 61.65% and 61.82%, and the lane's overflow
halved (112 to 55 tracks). On the narrower collector two east banks took late clock taps; the taps
now widen their reach until a tree net comes within 30 ps of the target. The routed repair keeps
8 ps of hold margin, and the top's core output pads were measured again on the new layouts. The
chain stitch now removes the cells that it leaves driving nothing, and `make check-loads` fails on
any such cell. The hand-off's hold difference at `east_data[131]` is explained in the integration
notes: the sign-off's timer counts a `-reference_pin` register from its early arrival, the layout
tool from its late arrival less the reconvergence credit. Release 1.3 (commit `68eac33`) stays in
the history.

Since release 1.4, the crossing entry of the `rst_n` port gates in both tops' sign-off
configurations names its 32 endpoints instead of every path from `rst_n`. Its reason says which of
them the core reset clears within 6 `clk` edges and why the fields and data registers without a
reset are safe. Both tops' crossing checks pass with it on layouts
rebuilt byte for byte as release 1.4's (`runs/crossing_waiver.rst`). A latency search at the top
ports (`make latency-search`) finds 20 cycles worst against the bound of 24, where the bench's
latency runs read 17, and the specification's budget now derives those 20 cycles stage by stage
(`runs/latency_budget.rst`). The specification's Latency section now gives the cycles of a lone
survivor. Neither change touches the RTL, the constraints or the layouts, so
release 1.4's sign-off figures stand.

Open items besides those `tool:` rows:

- Global-route overflow at every level: lane 55 tracks on 53 gcell edges (release 1.3: 112),
  collector 1, top 1. The detailed router closes each with no violation, and each stands in
  `signoff/pending` with its cause and attempts; CI lists the three as misses.
- Hold at FF is lower than release 1.3's at the lane (+0.82 ps against +2.7) and the top (+1.81 ps
  against +5.2), both at inputs. The lane's worst end is the write-bus input `in_v_data[209]` under
  the new budget of -10 ps (release 1.3: -5), which `make budgets` derived from the window between
  what the lane needs and what the top gives (-13.4 to -4.9 ps). The top's is `west_v_data[76]`,
  whose capturing register the tree clocks 47 ps after the reference register. At both, the
  sign-off's timer counts the input from the reference register's early arrival, and the layout
  tool, which the routed repair uses, reads the same end 2.6 ps (lane) and about 4 ps (top) higher,
  so the repair's 8 ps margin leaves less at sign-off. Padding the inputs in the routed repair by
  the measured gap is the fix that this release did not take.
- The collector's setup slack is +34.6 ps against +45.3 ps. Its worst path runs from `east_ready`
  to the enable of the east skid's clock gate, which the new tree clocks about 150 ps before the
  reference register. The top's setup is +90.6 ps (+83.4), the lane's +33.1 ps (+30.6).
- Flat func SS setup is +37.92 ps against +45.35 ps; its worst path is the lane's own, from a stream
  head's entry register to the input register's `row_op`, across the lane (+37.9 ps in the lane).
- The top's hold cells: 5,308 (release 1.3: 5,372), of them 3,753 on the inputs, most on the west
  ingress (`runs/hold_census_1_4.txt`).
- The banks and SRAMs have a typical view alone, used at every corner with a 10% derate. Every
  path into or out of a macro, at every level and corner, the banks' clock lead and the static
  drop (through the macros' power estimates) rest on it.
- The timing views leave out the path exceptions with `-through` or `-to` (the reset and crossing
  bounds), so they can be tighter than the constraints.
- LVS in the command traces the GDS's metal and vias to the cells' pins and extracts no device,
  since the kit has no LVS deck.
- Weaknesses found and left:
  - The routed repair still times hold on the router's extraction, now with an 8 ps margin. The
    final stage shows any end that the gap leaves short.
  - The top's core output pads follow its clock tree: the gap between the top's own and flat
    timing's mean arrivals was 9.6 ps on one top and 21.5 ps on the next. They were measured on the candidate's
    top and must be measured again whenever its tree changes.
  - The collector's shift-mode hold at `east_data[98]` reads +0.22 ps in the layout tool under its
    budget of -35 ps (the sign-off reads +17.68 ps).

## Targets and results

Every figure comes from the clean checkout's `make signoff` of commit `b4dfac3` (release 1.4),
whose whole runs (`signoff run signoff/NAME.toml --record`) wrote `runs/signoff.csv`, unless its
row names another run and commit. Release 1.3's figures are in `runs/release_1_3.rst`.

| target | specification | frozen build | ECO build | run (commit `b4dfac3` unless named) |
|---|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 952 ps, hold also at FF | setup / hold: lane +33.1 / +0.8 ps, collector +34.6 / +6.6 ps, top +90.6 / +1.8 ps (release 1.3: +30.6 / +2.7, +45.3 / +2.4, +83.4 / +5.2) | lane +33.1 / +0.8 ps; top +90.6 / +1.8 ps | whole sign-off run of each level |
| flat timing across the levels | met at SS and FF in both modes | func SS +37.9 ps, FF hold +2.9 ps; shift SS +374.6 ps, FF hold +2.9 ps (east outputs +4.7 ps); every run PASS | the same figures, the ECO lane in all four places | `make flat-timing`, `make flat-timing-eco` in `make signoff` |
| port budgets | per partition, besides flat timing | met at both levels, each alone, in both modes: the top's side on the flat design, each partition's own timing under its budgets; the collector's east outputs budgeted port by port | the ECO build held to the frozen build's budgets, met | `make check-budgets`, `make check-budgets-eco-frozen` |
| ring clock | 5 ns | met within the top's figure | as frozen | whole sign-off run of the top |
| latency, west to east | at most 24 cycles | 20 cycles worst, row ends 19 (latency search over 16 seeds of 20,000 idle rows on release 1.4's RTL; the bench's latency runs read 17) | 20 cycles, row ends 19 | `make latency-search`, `make latency-search-eco` (`runs/latency_search.txt`, `runs/latency_search_eco.txt`); sign-off bench; `make check-latency` |
| operand rate at a window of 4 | at least 3.0 entries per cycle | 3.312 | 3.312 | sign-off bench |
| bench, coverage, mutants | every run passes; 90% of lines and branches | 15 of 15 (partitions), lines and branches 100%; mutants lane 100/95%, collector 100/95%, top 96.7/95% (survivors argued equivalent, `runs/mutants.rst`) | ECO lane 15 of 15 with the late change's case file, mutants 100/95% | sign-off bench, coverage and mutants |
| late change's cases | the new rule on special values | the frozen bench does not read them; the frozen RTL fails them (2 rows) | pass | `make check-late-case` |
| static IR drop | 1.0% in a partition, 1.5% at the top, 2.5% in all | lane 0.754%, collector 0.435%; top by own check 0.978% (VDD), 0.638% (VSS), sum 1.732% | ECO lane 0.754%; ECO top as frozen | sign-off ir; `make check-top-ir` |
| DRC, LVS | no class beyond a stock block's | 0 violations at every level, in the whole runs and in two further draws of each level, seeds 53 and 59 (`runs/drc_seeds.rst`) | ECO lane and ECO top 0, two further draws each | sign-off drc and lvs |
| SLVT share | at most 28% of cells | lane 12.2%, collector 0.7%, top 2.3% (release 1.3: 7.3%, 0.2%, 3.7%) | as frozen | `make check-slvt` |
| outline | 3:2 die fixed at RTL freeze; partitions from their targets | die 463.32 x 308.88 um; lane 287.712 x 62.1 um at x = 39.744 um; collector 124.848 x 269.46 um at x = 331.776 um | unchanged (`make check-abstract` PASS) | sign-off goals; `make check-abstract`; `make check-outline` |
| utilization | lanes 63%, collector 62%, each within one point | lane 63.28%, collector 61.82% (globally routed 62.45% and 61.65%); top 77.14% | ECO lane 63.29% | sign-off placement; `make check-outline`, `make check-floorplan` |
| channels | at most 12 um | 7.02 um between lanes, 4.32 um to the collector | as frozen | `make check-outline` |
| cells driving nothing | none | 0 at every level | 0 in the ECO lane | `make check-loads`, `make check-loads-eco` |
| power (workload) | — | lane 96.23 mW, collector 71.08 mW, whole block 465.7 mW (release 1.3: 95.90, 71.24, 464.5) | ECO lane 96.23 mW; ECO block 465.7 mW | sign-off power |
| hold cells | — | lane 1,694, collector 1,735, top 5,308 (release 1.3: 1,607 without the register hold_q, 2,098, 5,372) | as frozen | `make hold-census` on the sign-off's extraction (`runs/hold_census_1_4.txt`) |
| cells | about 300,000 with 48 macros | placed without fill or tap: lane 49,725 (x4), collector 39,486, top 17,329, 255,715 in all; synthesized 44,057 / 34,503 / 8,806 | ECO lane 49,745 placed, 43,971 synthesized | sign-off placement and size |
| late change slack | room for the NaN select | | at least 101.4 ps through the select at SS (118.0 ps frozen; release 1.3: 63.8 and 88.0 ps); 24 cells added, 4 removed, 53 nets rerouted | the ECO stage's select and change reports (`build/eco/lane/select_slack.txt`, `eco_report.txt`); sign-off goals |

The top's synthesis reads the partitions' slow views, so the new views changed its netlist (8,806
cells against 8,824).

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
make check-loads                  # no cell drives nothing in the final netlists (check-loads-eco: the ECO lane)
make outline-table OUTLINE_TABLE=doc/outline_table.rst   # the outline table of the notes
make results-table RESULTS_TABLE=doc/floorplan_results.rst   # the floor plan notes' results
make signoff                      # both builds to GDS, the sign-off command on each level, the project's checks
make release-runs                 # signoff run --release at every level, partitions first (RELEASE_SEED=N)
make ci                           # the test run of CI
```

The project needs the machine's sign-off command, `signoff`, configured in `signoff/` for each
level of both builds; only its SIGNOFF PASS counts as signed off. Outputs go to `build/LEVEL/` and
`build/eco/`. `make ci` runs the flow at full size through detailed routing at every level, proves
each level's final netlist equal to its RTL and runs the project's checks; it ends with a line
`N passed, N failed`, and fails on any miss that `signoff/pending` does not list. At commit `b4dfac3` of release 1.4 it took 14 min 29 s in a fresh clone with an empty HOME, beside the clean checkout's `make signoff`, with 44 steps passed and 3 listed misses: the three overflows. The flow
and its constraints are described in `doc/flow.rst`, the floor plans in `doc/floorplan.rst`, the
hand-off in `doc/integration.rst`, and the tools that run each step and their versions in
`tools/README.rst`.
