# PHYSICAL STAGES
# Included by the Makefile, which includes tools/tools.mk first for PLACE_ROUTE (the router's batch
# command) and PNR_VERSION. Each stage reads the database of the stage before it and writes its own
# database and DEF under build/LEVEL/. Stamps hold the content of each stage's inputs, so a stage runs
# again only when they change.
OPENROAD ?= openroad
PICTURE_ENV = QT_QPA_PLATFORM=offscreen

phys_top_lane := ewu_lane
phys_top_collector := ewu_collector
phys_top_top := ewu
phys_sdc_lane := constraints/ewu_lane_func.sdc
phys_sdc_collector := constraints/ewu_collector_func.sdc
phys_sdc_top := constraints/ewu_func.sdc constraints/ewu_flow.sdc
phys_grid_lane := flow/partition_grid.tcl
phys_grid_collector := flow/partition_grid.tcl
phys_grid_top := flow/top_grid.tcl
phys_macro_lef_lane := $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
phys_macro_lef_collector := $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef
phys_macro_lef_top := build/lane/views/ewu_lane.lef build/collector/views/ewu_collector.lef
phys_views := build/lane/views/ewu_lane.lef build/collector/views/ewu_collector.lef \
  $(foreach corner,slow typical fast,build/lane/views/ewu_lane_$(corner).lib build/collector/views/ewu_collector_$(corner).lib)
phys_inputs_lane :=
phys_inputs_collector :=
phys_inputs_top := $(phys_views)
phys_env = LEVEL=$(1) TOP=$(phys_top_$(1)) BUILD=build/$(1) SDC_FILES="$(phys_sdc_$(1))" NETLIST=build/$(1)/synth.v
phys_run = $(call phys_env,$(1)) $(PLACE_ROUTE) flow/$(2).tcl > build/$(1)/$(2).log 2>&1 \
  || { tail -20 build/$(1)/$(2).log; exit 1; }

# One stage: LEVEL, STAGE, the database it reads, its own scripts
define phys_stage
build/$(1)/$(2).stamp: $(3) FORCE
	@mkdir -p build/$(1)
	@scripts/stamp.sh $$@ "$$(PNR_VERSION)" -- $(3) flow/setup.tcl $(4)

build/$(1)/$(2).odb: build/$(1)/$(2).stamp $(3)
	$$(call phys_run,$(1),$(2))
endef

define phys_level
$(call phys_stage,$(1),floorplan,build/$(1)/synth.v $(phys_inputs_$(1)),$(phys_sdc_$(1)) flow/floorplan.tcl flow/$(1)_floorplan.tcl)
$(call phys_stage,$(1),scan,build/$(1)/floorplan.odb,flow/scan.tcl)
$(call phys_stage,$(1),power,build/$(1)/scan.odb,flow/power.tcl $(phys_grid_$(1)))
$(call phys_stage,$(1),place,build/$(1)/power.odb,$(phys_sdc_$(1)) flow/place.tcl flow/stitch.tcl)
$(call phys_stage,$(1),groute,build/$(1)/place.odb,flow/groute.tcl)

# Pictures: the placed layout, and the router's overflowing gcells over the macros
build/$(1)/place.png: build/$(1)/place.odb flow/picture.tcl
	$$(PICTURE_ENV) PICTURE_DEF=build/$(1)/place.def PICTURE_PNG=$$@ PICTURE_LEFS="$(phys_macro_lef_$(1))" \
	  $$(OPENROAD) -exit flow/picture.tcl > build/$(1)/picture.log 2>&1 || { tail -20 build/$(1)/picture.log; exit 1; }

build/$(1)/groute_congestion.png: build/$(1)/groute.odb flow/congestion_map.py
	python3 flow/congestion_map.py build/$(1)/place.def build/$(1)/groute_congestion.rpt $$@ 3 $(phys_macro_lef_$(1))

phys-$(1): build/$(1)/groute.odb build/$(1)/place.png build/$(1)/groute_congestion.png
	@grep -h "^worst slack\|^tns\|^Design area" build/$(1)/place.log build/$(1)/groute.log
	@grep -h "GRT-9010\|GRT-9011\|^Total " build/$(1)/groute.log
endef
$(foreach level,lane collector top,$(eval $(call phys_level,$(level))))

# PARTITION VIEWS
# Abstract and slow-corner timing view of each placed partition, for the top's floor plan and timing.
define phys_view_rule
build/$(1)/views/$(phys_top_$(1)).lef build/$(1)/views/$(phys_top_$(1))_slow.lib &: build/$(1)/place.odb flow/views.tcl $(phys_sdc_$(1))
	@mkdir -p build/$(1)/views
	$$(call phys_run,$(1),views)

build/$(1)/views/$(phys_top_$(1))_%.lib: build/$(1)/place.odb flow/views.tcl $(phys_sdc_$(1))
	@mkdir -p build/$(1)/views
	CORNER=$$* $$(call phys_env,$(1)) $$(PLACE_ROUTE) flow/views.tcl > build/$(1)/views_$$*.log 2>&1 \
	  || { tail -20 build/$(1)/views_$$*.log; exit 1; }
endef
$(foreach level,lane collector,$(eval $(call phys_view_rule,$(level))))

.PHONY: phys-lane phys-collector phys-top phys-views
phys-views: $(phys_views)
