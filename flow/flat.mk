# FLAT TIMING
# Included by the Makefile after the physical stages. Each mode and corner is timed in a session of
# its own, on the final netlists and parasitics of all three levels, with every partition instance
# read from its level's files. The inputs and the report folder can be pointed elsewhere on the
# command line, for instance FLAT_SPEF_lane=PATH; FLAT_CLOCKS=ideal times a netlist that has no clock
# tree yet, and its figures are no hand-off figures.
FLAT_NETLIST_lane ?= build/lane/final.v
FLAT_NETLIST_collector ?= build/collector/final.v
FLAT_NETLIST_top ?= build/top/final.v
FLAT_SPEF_lane ?= build/lane/final.spef
FLAT_SPEF_collector ?= build/collector/final.spef
FLAT_SPEF_top ?= build/top/final.spef
FLAT_CLOCKS ?= propagated
FLAT_DIR ?= build/flat

FLAT_MODES := func shift
FLAT_CORNERS := slow fast
flat_runs := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
flat_inputs = $(foreach level,$(LEVELS),$(FLAT_NETLIST_$(level)) $(FLAT_SPEF_$(level)))
flat_env = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(FLAT_DIR)/$(1)_$(2) FLAT_CLOCKS=$(FLAT_CLOCKS) \
  $(foreach level,$(LEVELS),FLAT_NETLIST_$(level)=$(FLAT_NETLIST_$(level)) FLAT_SPEF_$(level)=$(FLAT_SPEF_$(level)))

# Both reset pins assert asynchronously and carry a delay bound in place of an input delay in the
# functional mode, so the check accepts them among the inputs without one.
FLAT_CHECK = python3 scripts/flat_timing_check.py $(if $(filter ideal,$(FLAT_CLOCKS)),--ideal-clocks) \
  --async-input rst_n --async-input ring_rst_n

# One run: MODE, CORNER
define flat_run
$(FLAT_DIR)/$(1)_$(2)/flat.stamp: $$(flat_inputs) FORCE
	@scripts/stamp.sh $$@ "$$(PNR_VERSION)" "FLAT_CLOCKS=$$(FLAT_CLOCKS)" -- $$(flat_inputs) \
	  constraints/mode_$(1).sdc constraints/ewu_$(1).sdc flow/flat_timing.tcl flow/port_groups.tcl

$(FLAT_DIR)/$(1)_$(2)/inputs.rpt: $(FLAT_DIR)/$(1)_$(2)/flat.stamp
	$$(call flat_env,$(1),$(2)) $$(PLACE_ROUTE) flow/flat_timing.tcl > $(FLAT_DIR)/$(1)_$(2)/flat_timing.log 2>&1 \
	  || { tail -20 $(FLAT_DIR)/$(1)_$(2)/flat_timing.log; exit 1; }

flat-timing-$(1)-$(2): $(FLAT_DIR)/$(1)_$(2)/inputs.rpt
	$$(FLAT_CHECK) $(FLAT_DIR)/$(1)_$(2)
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_run,$(mode),$(corner)))))

flat-timing: $(foreach run,$(flat_runs),$(FLAT_DIR)/$(run)/inputs.rpt)
	$(FLAT_CHECK) --summary $(FLAT_DIR)/summary.txt $(addprefix $(FLAT_DIR)/,$(flat_runs))

.PHONY: flat-timing $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat-timing-$(mode)-$(corner)))
