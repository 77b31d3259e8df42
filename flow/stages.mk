# PHYSICAL STAGES
# Included by the Makefile after the synthesis rules, which give the levels' netlists, tops and
# constraints. Each stage reads the database of the stage before it and writes its own database and
# DEF under build/LEVEL/. Stamps hold the content of each stage's inputs, so a stage runs again only
# when they change.
OPENROAD ?= openroad
EXTRACT_VERSION := extraction $(shell $(OPENROAD) -version 2>/dev/null | tail -1)
PICTURE_ENV = QT_QPA_PLATFORM=offscreen

# The partitions' flow reads their own exceptions for the free test pins; the top's are already in
# its constraint list.
flow_sdc_lane := $(sdc_lane) constraints/ewu_partition_flow.sdc constraints/ewu_lane_flow.sdc
flow_sdc_collector := $(sdc_collector) constraints/ewu_partition_flow.sdc
flow_sdc_top := $(sdc_top)
# Constraints that the routed repair and the final stage read besides
routed_sdc_lane :=
routed_sdc_collector := constraints/ewu_collector_routed.sdc
routed_sdc_top := constraints/ewu_routed.sdc
grid_lane := flow/partition_grid.tcl
grid_collector := flow/partition_grid.tcl
grid_top := flow/top_grid.tcl
macro_lef_lane := $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
macro_lef_collector := $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef
macro_lef_top := build/lane/views/ewu_lane.lef build/collector/views/ewu_collector.lef
cts_scripts_top := flow/partition_clock_pins.tcl
gds_inputs_lane :=
gds_inputs_collector :=
gds_inputs_top := build/lane/final.gds build/collector/final.gds
cell_gds := $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds \
  $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds
phys_views := $(foreach level,$(PARTITIONS),build/$(level)/views/$(top_$(level)).lef \
  $(foreach corner,slow typical fast,build/$(level)/views/$(top_$(level))_$(corner).lib))
floorplan_inputs_lane :=
floorplan_inputs_collector :=
floorplan_inputs_top := $(phys_views)
phys_env = OPENROAD=$(OPENROAD) LEVEL=$(1) TOP=$(top_$(1)) BUILD=build/$(1) SDC_FILES="$(strip $(flow_sdc_$(1)) $(if $(filter eco final,$(2)),$(routed_sdc_$(1))))" NETLIST=build/$(1)/synth.v
phys_run = $(call phys_env,$(1),$(2)) $(PLACE_ROUTE) flow/$(2).tcl > build/$(1)/$(2).log 2>&1 \
  || { tail -20 build/$(1)/$(2).log; exit 1; }

# One stage: LEVEL, STAGE, the files it reads, its own scripts
define phys_stage
build/$(1)/$(2).stamp: $(3) FORCE
	@mkdir -p build/$(1)
	@scripts/stamp.sh $$@ "$$(PNR_VERSION)" $(5) -- $(3) flow/setup.tcl tools/layout_hooks.tcl $(4)

build/$(1)/$(2).odb: build/$(1)/$(2).stamp | $(3)
	$$(call phys_run,$(1),$(2))

$(2)-$(1): build/$(1)/$(2).odb
endef

define phys_level
$(call phys_stage,$(1),floorplan,build/$(1)/synth.v $(floorplan_inputs_$(1)),$(flow_sdc_$(1)) flow/floorplan.tcl flow/$(1)_floorplan.tcl)
$(call phys_stage,$(1),scan,build/$(1)/floorplan.odb,flow/scan.tcl)
$(call phys_stage,$(1),power,build/$(1)/scan.odb,flow/power.tcl $(grid_$(1)))
$(call phys_stage,$(1),place,build/$(1)/power.odb,$(flow_sdc_$(1)) flow/place.tcl flow/stitch.tcl)
$(call phys_stage,$(1),cts,build/$(1)/place.odb,$(flow_sdc_$(1)) flow/cts.tcl flow/clock_taps.tcl flow/stitch.tcl $(cts_scripts_$(1)))
$(call phys_stage,$(1),groute,build/$(1)/cts.odb,$(flow_sdc_$(1)) flow/groute.tcl)
$(call phys_stage,$(1),droute,build/$(1)/groute.odb,flow/droute.tcl)
$(call phys_stage,$(1),eco,build/$(1)/droute.odb,$(flow_sdc_$(1)) $(routed_sdc_$(1)) flow/eco.tcl)
$(call phys_stage,$(1),final,build/$(1)/eco.odb,$(flow_sdc_$(1)) $(routed_sdc_$(1)) flow/final.tcl flow/extract.tcl,"$$(EXTRACT_VERSION)")

build/$(1)/final.v build/$(1)/final.spef build/$(1)/final.def: build/$(1)/final.odb

# GDS: the routed DEF merged with the cells' and blocks' layouts. The banks' views have no layout of
# their own (empty cells are allowed for them), and the top takes the partitions' GDS. The merge
# writes the time into each cell's header, so the dates are zeroed and an equal result leaves the
# old file in place; a level's GDS then stays the file that its sign-off run read.
build/$(1)/klayout.lyt: $(macro_lef_$(1)) $$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
	$$(PYTHON_EXE) $$(FLOW_HOME)/util/generate_klayout_tech.py --template $$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $$@ --reference-dir build/$(1) --lef-files $$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  $$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef $$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	  $(macro_lef_$(1)) > build/$(1)/klayout_tech.log 2>&1

build/$(1)/gds.stamp: build/$(1)/final.odb build/$(1)/klayout.lyt $(gds_inputs_$(1)) FORCE
	@scripts/stamp.sh $$@ "$$$$(klayout -v)" -- build/$(1)/final.def build/$(1)/klayout.lyt $(gds_inputs_$(1)) \
	  $(cell_gds) scripts/gds_normalize.py

build/$(1)/final.gds: build/$(1)/gds.stamp
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(top_$(1)) -rd in_def=build/$(1)/final.def \
	  -rd in_files="$(cell_gds) $(gds_inputs_$(1))" \
	  -rd seal_file="" -rd out_file=build/$(1)/final.new.gds -rd tech_file=build/$(1)/klayout.lyt -rd layer_map="" \
	  -r $$(FLOW_HOME)/util/def2stream.py > build/$(1)/gds.log 2>&1 || { tail -20 build/$(1)/gds.log; rm -f build/$(1)/final.new.gds; exit 1; }
	python3 scripts/gds_normalize.py build/$(1)/final.new.gds >> build/$(1)/gds.log
	@if cmp -s build/$(1)/final.new.gds $$@; then rm build/$(1)/final.new.gds; touch $$@; else mv build/$(1)/final.new.gds $$@; fi

# Pictures: the placed layout, and the router's overflowing gcells over the macros
build/$(1)/place.png: build/$(1)/place.odb flow/picture.tcl
	$$(PICTURE_ENV) PICTURE_DEF=build/$(1)/place.def PICTURE_PNG=$$@ PICTURE_LEFS="$(macro_lef_$(1))" \
	  $$(OPENROAD) -exit flow/picture.tcl > build/$(1)/picture.log 2>&1 || { tail -20 build/$(1)/picture.log; exit 1; }

build/$(1)/groute_congestion.png: build/$(1)/groute.odb flow/congestion_map.py
	python3 flow/congestion_map.py build/$(1)/place.def build/$(1)/groute_congestion.rpt $$@ 3 $(macro_lef_$(1))

phys-$(1): build/$(1)/groute.odb build/$(1)/place.png build/$(1)/groute_congestion.png
	@grep -h "^worst slack\|^tns\|^Design area" build/$(1)/place.log build/$(1)/groute.log
	@grep -h "GRT-9010\|GRT-9011\|^Total " build/$(1)/groute.log

route-$(1): build/$(1)/final.odb
	@grep -h "^corner\|^worst slack\|^tns\|^Design area" build/$(1)/final.log
	@grep -h "^unrouted nets\|Total number of violations\|DRVs" build/$(1)/droute.log | tail -3

gds-$(1): build/$(1)/final.gds

bank-report-$(1): build/$(1)/final.odb
	$$(call phys_env,$(1)) $$(PLACE_ROUTE) flow/bank_report.tcl > build/$(1)/bank_report.txt 2>&1 \
	  || { tail -20 build/$(1)/bank_report.txt; exit 1; }
	@grep -h "^bank inputs\|^worst hold slack" build/$(1)/bank_report.txt
endef
$(foreach level,$(LEVELS),$(eval $(call phys_level,$(level))))

# PARTITION VIEWS
# Abstract and timing views of each routed partition at three corners, each corner in a session of
# its own, for the top's synthesis, floor plan and timing. They are written from the sign-off
# constraints of the functional mode, without the flow's exceptions.
define phys_view_rule
build/$(1)/views/$(top_$(1))_%.stamp: build/$(1)/final.odb FORCE
	@scripts/stamp.sh $$@ "$$(PNR_VERSION)" "CORNER=$$*" -- build/$(1)/final.odb build/$(1)/final.spef $(sdc_$(1)) flow/setup.tcl flow/views.tcl

build/$(1)/views/$(top_$(1))_%.lib: build/$(1)/views/$(top_$(1))_%.stamp | build/$(1)/final.odb
	CORNER=$$* LEVEL=$(1) TOP=$(top_$(1)) BUILD=build/$(1) SDC_FILES="$(sdc_$(1))" \
	  $$(PLACE_ROUTE) flow/views.tcl > build/$(1)/views_$$*.log 2>&1 || { tail -20 build/$(1)/views_$$*.log; exit 1; }

build/$(1)/views/$(top_$(1)).lef: build/$(1)/views/$(top_$(1))_slow.lib

.PRECIOUS: build/$(1)/views/$(top_$(1))_%.stamp
endef
$(foreach level,$(PARTITIONS),$(eval $(call phys_view_rule,$(level))))

.PHONY: $(foreach level,$(LEVELS),phys-$(level)) phys-views
phys-views: $(phys_views)
