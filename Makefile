SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
VT ?= LVT

include tools/tools.mk

# SOURCES AND CONSTRAINTS BY LEVEL
RTL_COMMON := rtl/ewu_pkg.sv $(sort $(wildcard rtl/common/*.sv))
RTL_LANE := $(sort $(wildcard rtl/lane/*.sv))
RTL_COLLECTOR := $(sort $(wildcard rtl/collector/*.sv))
RTL_TOP := $(sort $(wildcard rtl/top/*.sv))

rtl_lane := $(RTL_COMMON) $(RTL_LANE)
rtl_collector := $(RTL_COMMON) $(RTL_COLLECTOR)
rtl_top := $(RTL_COMMON) $(RTL_TOP) $(RTL_LANE) $(RTL_COLLECTOR)
sdc_lane := constraints/ewu_lane_func.sdc
sdc_collector := constraints/ewu_collector_func.sdc
sdc_top := constraints/ewu_func.sdc constraints/ewu_flow.sdc
top_lane := ewu_lane
top_collector := ewu_collector
top_top := ewu
config_lane := signoff/ewu_lane.toml
config_collector := signoff/ewu_collector.toml
config_top := signoff/ewu.toml

LEVELS := lane collector top
PARTITIONS := lane collector
FLOW_COMMON := $(sort $(wildcard flow/*.tcl))
stage_env = LEVEL=$(1) TOP=$(top_$(1)) BUILD=build/$(1) SDC_FILES="$(sdc_$(1))"

.PHONY: all ci design-json check-design-json check-floorplan check-slvt flow-lane flow-collector flow-top
.DELETE_ON_ERROR:

FORCE:

all: $(foreach level,$(LEVELS),synth-$(level)) $(foreach level,$(PARTITIONS),flow-$(level))

# A layout stage after the floor plan: LEVEL, STAGE, the stage before it, its scripts.
define next_stage
build/$(1)/$(2).stamp: build/$(1)/$(3).odb FORCE
	@scripts/stamp.sh $$@ "$$(PNR_VERSION)" -- build/$(1)/$(3).odb $$(FLOW_COMMON) $(4)

build/$(1)/$(2).odb: build/$(1)/$(2).stamp build/$(1)/$(3).odb
	$$(call stage_env,$(1)) $$(PLACE_ROUTE) flow/$(2).tcl > build/$(1)/$(2).log 2>&1 \
	  || { tail -20 build/$(1)/$(2).log; exit 1; }
endef

# STAGES BY LEVEL
# Each stage keeps a stamp of its inputs' content and runs again only when that changes, so a new
# date alone redoes nothing.
define level_stages
build/$(1)/synth.stamp: FORCE
	@scripts/stamp.sh $$@ "$$(SYNTH_VERSION)" "VT=$$(VT)" -- $$(rtl_$(1)) $$(sdc_$(1)) $$(SYNTH_SCRIPT) \
	  $$(wildcard build/lane/views/ewu_lane_slow.lib build/collector/views/ewu_collector_slow.lib)

build/$(1)/synth.v: build/$(1)/synth.stamp
	@mkdir -p build/$(1)
	$$(SYNTHESIZE) $(1) build/$(1) $$(VT) > build/$(1)/synth.log 2>&1 || { tail -20 build/$(1)/synth.log; exit 1; }

synth-$(1): build/$(1)/synth.v
	@grep -h "FLOW-040" build/$(1)/synth.log

build/$(1)/floorplan.stamp: build/$(1)/synth.v FORCE
	@scripts/stamp.sh $$@ "$$(PNR_VERSION)" -- build/$(1)/synth.v $$(sdc_$(1)) $$(FLOW_COMMON) \
	  flow/floorplan.tcl flow/$(1)_floorplan.tcl

build/$(1)/floorplan.odb: build/$(1)/floorplan.stamp build/$(1)/synth.v
	$$(call stage_env,$(1)) NETLIST=build/$(1)/synth.v $$(PLACE_ROUTE) flow/floorplan.tcl > build/$(1)/floorplan.log 2>&1 \
	  || { tail -20 build/$(1)/floorplan.log; exit 1; }

$(call next_stage,$(1),scan,floorplan,flow/scan.tcl)
$(call next_stage,$(1),power,scan,flow/power.tcl)
$(call next_stage,$(1),place,power,flow/place.tcl flow/stitch.tcl)
$(call next_stage,$(1),groute,place,flow/groute.tcl)

floorplan-$(1): build/$(1)/floorplan.odb
scan-$(1): build/$(1)/scan.odb
power-$(1): build/$(1)/power.odb
groute-$(1): build/$(1)/groute.odb
place-$(1): build/$(1)/place.odb
	@grep -h "^worst slack\|^tns\|^Design area" build/$(1)/place.log

early-$(1): FORCE
	@if [ -f build/$(1)/place.def ]; then layout=build/$(1)/place.def; else layout=build/$(1)/synth.v; fi; \
	  signoff run $$(config_$(1)) --early $$$$layout

bench-$(1): FORCE
	signoff run $$(config_$(1)) --only lock,design,bench

equivalence-$(1): FORCE
	@if [ -f build/$(1)/place.v ]; then netlist=build/$(1)/place.v; else netlist=build/$(1)/synth.v; fi; \
	  $$(EQUIVALENCE) $(1) $$$$netlist
endef
$(foreach level,$(LEVELS),$(eval $(call level_stages,$(level))))

# The flow goes as far as global routing in each partition. The top waits for the partitions' abstracts.
flow-lane: groute-lane
flow-collector: groute-collector
flow-top: synth-top

# CHECKS
check-floorplan: FORCE
	python3 scripts/check_floorplan.py build/lane/place.def build/collector/place.def

check-slvt: FORCE
	python3 scripts/slvt_share.py build/lane/place.v build/collector/place.v build/top/synth.v

design-json:
	python3 scripts/design_json.py

check-design-json:
	python3 scripts/design_json.py --check

# CONTINUOUS INTEGRATION
ci:
	@scripts/ci.sh
