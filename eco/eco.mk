# LATE CHANGE (ECO)
# The ECO build reads a copy of the sources with every patch in eco/ applied in name order, and
# starts from a copy of the frozen lane's routed database. It writes under build/eco/ alone, so the
# frozen build and its sources stay as they are. ECO_LANE_START, ECO_TOP_START and ECO_COLLECTOR
# name the frozen builds that it reads.
ECO_LANE_START ?= build/lane
ECO_TOP_START ?= build/top
ECO_COLLECTOR ?= build/collector
eco_patches := $(sort $(wildcard eco/*.patch))
eco_sources := $(sort $(shell find rtl tb model tests sim constraints designs -type f -not -path '*/__pycache__/*') \
  design.json $(SYNTH_SCRIPT))
eco_corners := slow typical fast

.PHONY: eco-sources synth-lane-eco route-lane-eco gds-lane-eco views-lane-eco gds-top-eco picture-lane-eco flat-timing-eco

# PATCHED SOURCES
build/eco/src.stamp: FORCE
	@scripts/stamp.sh $@ -- $(eco_sources) $(eco_patches) scripts/eco_sources.py

build/eco/src/design.json: build/eco/src.stamp
	python3 scripts/eco_sources.py build/eco/src $(eco_patches) > build/eco/src.log 2>&1 || { cat build/eco/src.log; exit 1; }

eco-sources: build/eco/src/design.json

# SYNTHESIS OF THE PATCHED LANE
# The project's synthesis runs in the copy, whose sources it finds by relative path. The netlist is
# the reference of the netlist change and of sign-off's equivalence.
build/eco/lane/synth.stamp: build/eco/src/design.json FORCE
	@scripts/stamp.sh $@ "$(SYNTH_VERSION)" "VT=$(VT)" -- $(addprefix build/eco/src/,$(rtl_lane) $(sdc_lane) $(SYNTH_SCRIPT))

build/eco/lane/synth.v: build/eco/lane/synth.stamp
	@mkdir -p build/eco/lane
	cd build/eco/src && $(SYNTHESIZE) lane ../lane $(VT) > ../lane/synth.log 2>&1 || { tail -20 ../lane/synth.log; exit 1; }

synth-lane-eco: build/eco/lane/synth.v
	@grep -h "FLOW-040" build/eco/lane/synth.log

# START: A COPY OF THE FROZEN LANE
build/eco/lane/start.stamp: $(ECO_LANE_START)/final.odb $(ECO_LANE_START)/final.def $(ECO_LANE_START)/final.spef FORCE
	@scripts/stamp.sh $@ -- $(ECO_LANE_START)/final.odb $(ECO_LANE_START)/final.def $(ECO_LANE_START)/final.spef

build/eco/lane/start.odb: build/eco/lane/start.stamp
	@mkdir -p build/eco/lane
	cp $(ECO_LANE_START)/final.def build/eco/lane/start.def
	cp $(ECO_LANE_START)/final.spef build/eco/lane/start.spef
	cp $(ECO_LANE_START)/final.odb $@

build/eco/lane/start.def build/eco/lane/start.spef: build/eco/lane/start.odb

# ECO STAGE AND FINAL STAGE
# The final stage is the frozen flow's own, run on the ECO folder.
eco_lane_env = OPENROAD=$(OPENROAD) LEVEL=lane TOP=ewu_lane BUILD=build/eco/lane SDC_FILES="$(flow_sdc_lane)"

build/eco/lane/eco.stamp: build/eco/lane/start.odb build/eco/lane/synth.v FORCE
	@scripts/stamp.sh $@ "$(PNR_VERSION)" -- build/eco/lane/start.odb build/eco/lane/synth.v $(flow_sdc_lane) \
	  flow/setup.tcl tools/layout_hooks.tcl flow/eco_lane.tcl flow/eco_select_patch.py

build/eco/lane/eco.odb: build/eco/lane/eco.stamp
	$(eco_lane_env) REFERENCE=build/eco/lane/synth.v $(PLACE_ROUTE) flow/eco_lane.tcl > build/eco/lane/eco.log 2>&1 \
	  || { tail -20 build/eco/lane/eco.log; exit 1; }

build/eco/lane/final.stamp: build/eco/lane/eco.odb FORCE
	@scripts/stamp.sh $@ "$(PNR_VERSION)" "$(EXTRACT_VERSION)" -- build/eco/lane/eco.odb $(flow_sdc_lane) flow/setup.tcl \
	  tools/layout_hooks.tcl flow/final.tcl flow/extract.tcl

build/eco/lane/final.odb: build/eco/lane/final.stamp
	$(eco_lane_env) $(PLACE_ROUTE) flow/final.tcl > build/eco/lane/final.log 2>&1 || { tail -20 build/eco/lane/final.log; exit 1; }

build/eco/lane/final.v build/eco/lane/final.spef build/eco/lane/final.def: build/eco/lane/final.odb

# SLACK AROUND THE SELECT
# Setup at SS through each unit's select on the frozen and on the ECO lane, from their SPEF and the
# functional sign-off constraints.
eco_slack_env = LEVEL=lane TOP=ewu_lane BUILD=build/eco/lane SDC_FILES="constraints/mode_func.sdc $(sdc_lane)" \
  POINTS=build/eco/lane/eco_points.tcl

build/eco/lane/select_slack.txt: build/eco/lane/final.odb flow/eco_select_slack.tcl
	$(eco_slack_env) ODB=build/eco/lane/start.odb SPEF=build/eco/lane/start.spef OUT=build/eco/lane/select_slack_frozen.txt \
	  $(PLACE_ROUTE) flow/eco_select_slack.tcl > build/eco/lane/select_slack_frozen.log 2>&1 \
	  || { tail -20 build/eco/lane/select_slack_frozen.log; exit 1; }
	$(eco_slack_env) ODB=build/eco/lane/final.odb SPEF=build/eco/lane/final.spef OUT=build/eco/lane/select_slack_eco.txt \
	  $(PLACE_ROUTE) flow/eco_select_slack.tcl > build/eco/lane/select_slack_eco.log 2>&1 \
	  || { tail -20 build/eco/lane/select_slack_eco.log; exit 1; }
	paste -d '|' build/eco/lane/select_slack_frozen.txt build/eco/lane/select_slack_eco.txt > $@

route-lane-eco: build/eco/lane/final.odb build/eco/lane/select_slack.txt
	@grep -h "^cells\|^nets\|^extracted\|^fillers" build/eco/lane/eco_report.txt
	@grep -h "^worst slack\|^tns\|^Design area" build/eco/lane/final.log
	@grep -h "^unrouted nets\|Number of violations" build/eco/lane/eco.log | tail -2
	@cat build/eco/lane/select_slack.txt

# GDS
# The merge of the frozen lane, on the ECO folder.
build/eco/lane/klayout.lyt: $(macro_lef_lane) $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
	@mkdir -p build/eco/lane
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $@ --reference-dir build/eco/lane --lef-files $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	  $(macro_lef_lane) > build/eco/lane/klayout_tech.log 2>&1

build/eco/lane/gds.stamp: build/eco/lane/final.odb build/eco/lane/klayout.lyt FORCE
	@scripts/stamp.sh $@ "$$(klayout -v)" -- build/eco/lane/final.def build/eco/lane/klayout.lyt $(cell_gds) scripts/gds_normalize.py

build/eco/lane/final.gds: build/eco/lane/gds.stamp
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=ewu_lane -rd in_def=build/eco/lane/final.def -rd in_files="$(cell_gds)" \
	  -rd seal_file="" -rd out_file=build/eco/lane/final.new.gds -rd tech_file=build/eco/lane/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > build/eco/lane/gds.log 2>&1 || { tail -20 build/eco/lane/gds.log; rm -f build/eco/lane/final.new.gds; exit 1; }
	python3 scripts/gds_normalize.py build/eco/lane/final.new.gds >> build/eco/lane/gds.log
	@if cmp -s build/eco/lane/final.new.gds $@; then rm build/eco/lane/final.new.gds; touch $@; else mv build/eco/lane/final.new.gds $@; fi

gds-lane-eco: build/eco/lane/final.gds

# VIEWS
# The frozen lane's view script, one corner a session, on the ECO folder.
build/eco/lane/views/ewu_lane_%.stamp: build/eco/lane/final.odb FORCE
	@scripts/stamp.sh $@ "$(PNR_VERSION)" "CORNER=$*" -- build/eco/lane/final.odb build/eco/lane/final.spef $(sdc_lane) \
	  flow/setup.tcl flow/views.tcl

build/eco/lane/views/ewu_lane_%.lib: build/eco/lane/views/ewu_lane_%.stamp | build/eco/lane/final.odb
	CORNER=$* LEVEL=lane TOP=ewu_lane BUILD=build/eco/lane SDC_FILES="$(sdc_lane)" \
	  $(PLACE_ROUTE) flow/views.tcl > build/eco/lane/views_$*.log 2>&1 || { tail -20 build/eco/lane/views_$*.log; exit 1; }

build/eco/lane/views/ewu_lane.lef: build/eco/lane/views/ewu_lane_slow.lib

.PRECIOUS: build/eco/lane/views/ewu_lane_%.stamp

views-lane-eco: build/eco/lane/views/ewu_lane.lef $(foreach corner,$(eco_corners),build/eco/lane/views/ewu_lane_$(corner).lib)

# ECO TOP
# The frozen top's database as it is, with the ECO lane's layout in all four places: no top cell
# moves. Its DEF is copied next to its technology file, whose LEF paths count from the DEF's folder.
eco_top_lefs := build/eco/lane/views/ewu_lane.lef $(ECO_COLLECTOR)/views/ewu_collector.lef

build/eco/top/final.stamp: $(ECO_TOP_START)/final.def FORCE
	@scripts/stamp.sh $@ -- $(ECO_TOP_START)/final.def

build/eco/top/final.def: build/eco/top/final.stamp
	@mkdir -p build/eco/top
	cp $(ECO_TOP_START)/final.def $@

build/eco/top/klayout.lyt: $(eco_top_lefs) $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
	@mkdir -p build/eco/top
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $@ --reference-dir build/eco/top --lef-files $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	  $(eco_top_lefs) > build/eco/top/klayout_tech.log 2>&1

build/eco/top/gds.stamp: build/eco/top/final.def build/eco/top/klayout.lyt build/eco/lane/final.gds $(ECO_COLLECTOR)/final.gds FORCE
	@scripts/stamp.sh $@ "$$(klayout -v)" -- build/eco/top/final.def build/eco/top/klayout.lyt build/eco/lane/final.gds \
	  $(ECO_COLLECTOR)/final.gds $(cell_gds) scripts/gds_normalize.py

build/eco/top/final.gds: build/eco/top/gds.stamp
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=ewu -rd in_def=build/eco/top/final.def \
	  -rd in_files="$(cell_gds) build/eco/lane/final.gds $(ECO_COLLECTOR)/final.gds" \
	  -rd seal_file="" -rd out_file=build/eco/top/final.new.gds -rd tech_file=build/eco/top/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > build/eco/top/gds.log 2>&1 || { tail -20 build/eco/top/gds.log; rm -f build/eco/top/final.new.gds; exit 1; }
	python3 scripts/gds_normalize.py build/eco/top/final.new.gds >> build/eco/top/gds.log
	@if cmp -s build/eco/top/final.new.gds $@; then rm build/eco/top/final.new.gds; touch $@; else mv build/eco/top/final.new.gds $@; fi

gds-top-eco: build/eco/top/final.gds

# PICTURE AROUND THE CHANGE
# The unit with the most new cells, drawn from the ECO lane's DEF.
build/eco/lane/change.png: build/eco/lane/final.odb flow/eco_picture.tcl
	$(PICTURE_ENV) PICTURE_DEF=build/eco/lane/final.def PICTURE_UNIT=u_op3 PICTURE_PNG=$@ \
	  $(OPENROAD) -gui flow/eco_picture.tcl > build/eco/lane/picture.log 2>&1 || { tail -20 build/eco/lane/picture.log; exit 1; }

picture-lane-eco: build/eco/lane/change.png

# FLAT TIMING OF THE REASSEMBLED BLOCK
# The frozen top and collector with the ECO lane in all four places, in both modes at SS and FF.
flat-timing-eco: build/eco/lane/final.v build/eco/lane/final.spef
	$(MAKE) flat-timing FLAT_DIR=build/eco/flat FLAT_NETLIST_lane=build/eco/lane/final.v FLAT_SPEF_lane=build/eco/lane/final.spef \
	  FLAT_NETLIST_collector=$(ECO_COLLECTOR)/final.v FLAT_SPEF_collector=$(ECO_COLLECTOR)/final.spef \
	  FLAT_NETLIST_top=$(ECO_TOP_START)/final.v FLAT_SPEF_top=$(ECO_TOP_START)/final.spef

# ECO TOP HELD TO THE FROZEN TOP
# The sign-off command refuses a frozen start whose layout equals the final one, which is what an
# ECO inside a partition leaves at the top. This check stands in for its frozen table: the ECO top's
# DEF must equal the frozen top's byte for byte, so no top cell, pin or outline changed.
ECO_FROZEN_TOP_DEF ?= build/top/final.def
ECO_TOP_DEF ?= build/eco/top/final.def

.PHONY: check-eco-top-frozen
check-eco-top-frozen:
	@test -f $(ECO_FROZEN_TOP_DEF) && test -f $(ECO_TOP_DEF) || { echo "check-eco-top-frozen: missing DEF"; exit 1; }
	@cmp $(ECO_FROZEN_TOP_DEF) $(ECO_TOP_DEF) && echo "check-eco-top-frozen: PASS, $(ECO_TOP_DEF) equals $(ECO_FROZEN_TOP_DEF)" \
	  || { echo "check-eco-top-frozen: FAIL, the ECO top differs from the frozen top"; exit 1; }

# THE LATE CHANGE'S CASE FILE
# Two short bench runs of the test "cases": the ECO bench on the ECO RTL passes with the late
# change's case file read, and the frozen bench on the frozen RTL, given only the lines that read
# that file, fails on its survivors and nowhere else.
ECO_DESIGN ?= build/eco/src/design.json
.PHONY: check-late-case
check-late-case: build/eco/src/design.json
	python3 scripts/late_case_check.py --simulate $(BENCH_SIMULATE) --eco-design $(ECO_DESIGN) \
	  --work build/eco/late_case

# The ECO build's bench in sign-off, as for the frozen levels (CI runs it).
.PHONY: bench-lane-eco
bench-lane-eco: build/eco/src/design.json
	signoff run signoff/ewu_lane_eco.toml --only lock,design,bench --out build/eco/bench_signoff
