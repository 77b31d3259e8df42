SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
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

.PHONY: all ci signoff design-json check-design-json check-floorplan check-slvt check-loads check-loads-eco release-runs
.DELETE_ON_ERROR:

FORCE:

all: phys-top

# SYNTHESIS
# Each stage keeps a stamp of its inputs' content and runs again only when that changes, so a new
# date alone redoes nothing. The top is synthesized against the partitions' timing views.
synth_inputs_lane :=
synth_inputs_collector :=
synth_inputs_top = $(phys_views)

define synth_level
build/$(1)/synth.stamp: $(synth_inputs_$(1)) FORCE
	@scripts/stamp.sh $$@ "$$(SYNTH_VERSION)" "VT=$$(VT)" -- $$(rtl_$(1)) $$(sdc_$(1)) $$(SYNTH_SCRIPT) $(synth_inputs_$(1))

build/$(1)/synth.v: build/$(1)/synth.stamp
	@mkdir -p build/$(1)
	$$(SYNTHESIZE) $(1) build/$(1) $$(VT) > build/$(1)/synth.log 2>&1 || { tail -20 build/$(1)/synth.log; exit 1; }

synth-$(1): build/$(1)/synth.v
	@grep -h "FLOW-040" build/$(1)/synth.log
endef
# PHYSICAL STAGES
# Included ahead of the synthesis rules' expansion, since the top's synthesis reads the partitions'
# views that it names.
include flow/stages.mk

$(foreach level,$(LEVELS),$(eval $(call synth_level,$(level))))

# PROJECT CHECKS
include scripts/checks_sim.mk
include scripts/checks_bench.mk
include flow/flat.mk
include scripts/checks_outline.mk
include scripts/checks_ir.mk
include eco/eco.mk
include flow/handoff.mk
include flow/abstract.mk
include flow/census.mk

# SIGN-OFF GROUPS AND EQUIVALENCE
# The early run reads the placed DEF of each level. Equivalence takes the last netlist of the
# level's flow, written after detailed routing.
define level_checks
early-$(1): build/$(1)/place.odb
	signoff run $$(config_$(1)) --early build/$(1)/place.def

bench-$(1): FORCE
	signoff run $$(config_$(1)) --only lock,design,bench,coverage,mutants

equivalence-$(1): build/$(1)/final.odb
	$$(EQUIVALENCE) $(1) build/$(1)/final.v
endef
$(foreach level,$(LEVELS),$(eval $(call level_checks,$(level))))

# CHECKS
# The globally routed layouts hold the clock tree, the repair's cells and the stitched chains.
check-floorplan: build/lane/groute.odb build/collector/groute.odb build/top/groute.odb
	python3 scripts/check_floorplan.py $(foreach lef,$(macro_lef_top),--lef $(lef)) \
	  $(foreach level,lane collector top,build/$(level)/groute.def)

check-slvt: build/lane/final.odb build/collector/final.odb build/top/final.odb
	python3 scripts/slvt_share.py build/lane/final.v build/collector/final.v build/top/final.v

# No cell drives nothing in the final netlists (scripts/check_loads.py); the ECO lane's on its own.
load_lefs := $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(macro_lef_lane) $(macro_lef_collector) \
  $(macro_lef_top)
check-loads: build/lane/final.odb build/collector/final.odb build/top/final.odb
	python3 scripts/check_loads.py $(foreach lef,$(load_lefs),--lef $(lef)) build/lane/final.v \
	  build/collector/final.v build/top/final.v

check-loads-eco: build/eco/lane/final.odb
	python3 scripts/check_loads.py $(foreach lef,$(load_lefs),--lef $(lef)) build/eco/lane/final.v

design-json:
	python3 scripts/design_json.py

check-design-json:
	python3 scripts/design_json.py --check

# SIGN-OFF
# Every level to GDS, the sign-off command on each level and the project's checks. It runs outside
# CI; build/release/summary.txt lists each step.
signoff:
	@scripts/signoff.sh

# RELEASE BARS
# signoff run --release at every level of both builds, on the layouts in build/, partitions first
# (scripts/release_runs.sh); build/release_runs/summary.txt lists each run. RELEASE_SEED=N draws
# another sample.
release-runs:
	@scripts/release_runs.sh

# CONTINUOUS INTEGRATION
ci:
	@scripts/ci.sh
