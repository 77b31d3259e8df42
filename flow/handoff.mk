# HAND-OFF
# Included by the Makefile after the physical stages and flat timing. Each level of a build is
# written under build/handoff/BUILD/LEVEL/: its GDS, abstract, Liberty at the three corners, final
# netlist and SPEF, and the sign-off constraints of each mode at each corner with every port delay
# resolved to a number. The kit has one set of extraction rules, so one SPEF serves every corner.
# The frozen build reads build/LEVEL/. The ECO build takes its lane from build/eco/lane/, the frozen
# collector, and the frozen top's database, netlist and SPEF, since no top cell moves, with the GDS
# that build/eco/top/ merged around the ECO lane.
HANDOFF_DIR ?= build/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_BUILDS := frozen eco

handoff_source_frozen_lane ?= build/lane
handoff_source_frozen_collector ?= build/collector
handoff_source_frozen_top ?= build/top
handoff_source_eco_lane ?= build/eco/lane
handoff_source_eco_collector ?= $(handoff_source_frozen_collector)
handoff_source_eco_top ?= $(handoff_source_frozen_top)
handoff_gds_eco_top ?= build/eco/top/final.gds
handoff_gds_def_eco_top ?= build/eco/top/final.def

handoff_modes_lane := func shift budget shift_budget
handoff_modes_collector := func shift budget shift_budget
handoff_modes_top := func shift
handoff_bank_lib_lane := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
handoff_bank_lib_collector := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib
handoff_sdc_scripts := flow/handoff_setup.tcl flow/handoff_sdc.tcl flow/sdc_replay.tcl

# BUILD, LEVEL: the level's build folder, its GDS and its hand-off folder
handoff_source = $(handoff_source_$(1)_$(2))
handoff_gds = $(or $(handoff_gds_$(1)_$(2)),$(handoff_source_$(1)_$(2))/final.gds)
handoff_out = $(HANDOFF_DIR)/$(1)/$(2)

# BUILD, LEVEL, CORNER: the Liberty of the macros or partitions that the level holds
handoff_libs = $(if $(filter top,$(2)),$(handoff_source_$(1)_lane)/views/ewu_lane_$(3).lib \
  $(handoff_source_$(1)_collector)/views/ewu_collector_$(3).lib,$(handoff_bank_lib_$(2)))

# BUILD, LEVEL, MODE: the constraint files. A partition's sign-off constraints are its port budgets
# (constraints/NAME_budget.sdc and NAME_shift_budget.sdc); func and shift are the constraints that
# its layout was built to, from which its own slack at each port is read.
handoff_sdc_mode = $(if $(filter budget,$(1)),func,$(if $(filter shift_budget,$(1)),shift,$(1)))
handoff_sdc_files = constraints/mode_$(call handoff_sdc_mode,$(3)).sdc \
  $(if $(filter budget,$(3)),constraints/$(top_$(2))_budget.sdc,$(if $(filter shift_budget,$(3)),constraints/$(top_$(2))_shift_budget.sdc,constraints/$(top_$(2))_$(3).sdc))

handoff_session_env = HANDOFF_CORNER=$(3) HANDOFF_DB=$(call handoff_source,$(1),$(2))/final.odb \
  HANDOFF_SPEF=$(call handoff_source,$(1),$(2))/final.spef HANDOFF_MACRO_LIBS="$(call handoff_libs,$(1),$(2),$(3))"

# One level of one build: BUILD, LEVEL
define handoff_level
$(call handoff_out,$(1),$(2))/$(top_$(2)).gds: $(call handoff_gds,$(1),$(2))
	@mkdir -p $$(@D)
	cp $$< $$@

$(call handoff_out,$(1),$(2))/$(top_$(2)).v: $(call handoff_source,$(1),$(2))/final.v
	@mkdir -p $$(@D)
	cp $$< $$@

$(call handoff_out,$(1),$(2))/$(top_$(2)).spef: $(call handoff_source,$(1),$(2))/final.spef
	@mkdir -p $$(@D)
	cp $$< $$@

handoff_files_$(1)_$(2) := $(foreach suffix,.gds .v .spef .lef $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) \
  $(foreach mode,$(handoff_modes_$(2)),$(foreach corner,$(HANDOFF_CORNERS),_$(mode)_$(corner).sdc)), \
  $(call handoff_out,$(1),$(2))/$(top_$(2))$(suffix))

$(call handoff_out,$(1),$(2))/MANIFEST.sha256: $$(handoff_files_$(1)_$(2))
	cd $$(@D) && sha256sum $$(notdir $$^) > $$(@F)

handoff-$(1)-$(2): $(call handoff_out,$(1),$(2))/MANIFEST.sha256
endef

# Partition views as the partition's own run wrote them: BUILD, LEVEL, CORNER
define handoff_partition_view
$(call handoff_out,$(1),$(2))/$(top_$(2))_$(3).lib: $(call handoff_source,$(1),$(2))/views/$(top_$(2))_$(3).lib
	@mkdir -p $$(@D)
	cp $$< $$@
endef

define handoff_partition_abstract
$(call handoff_out,$(1),$(2))/$(top_$(2)).lef: $(call handoff_source,$(1),$(2))/views/$(top_$(2)).lef
	@mkdir -p $$(@D)
	cp $$< $$@
endef

# The top's views, one corner a session: BUILD, CORNER
define handoff_top_view
$(call handoff_out,$(1),top)/ewu_$(2).lib: $(call handoff_source,$(1),top)/final.odb $(call handoff_source,$(1),top)/final.spef \
  $(call handoff_libs,$(1),top,$(2)) constraints/ewu_func.sdc flow/handoff_setup.tcl flow/handoff_views.tcl
	@mkdir -p $$(@D)/checks
	$(call handoff_session_env,$(1),top,$(2)) HANDOFF_SDC=constraints/ewu_func.sdc HANDOFF_OUT=$$(@D) \
	  $$(PLACE_ROUTE) flow/handoff_views.tcl > $$(@D)/checks/views_$(2).log 2>&1 || { tail -20 $$(@D)/checks/views_$(2).log; exit 1; }
endef

# Constraints of one mode at one corner, written and then checked against the sign-off constraints
# in a second session: BUILD, LEVEL, MODE, CORNER
define handoff_sdc_rule
$(call handoff_out,$(1),$(2))/$(top_$(2))_$(3)_$(4).sdc: $(call handoff_source,$(1),$(2))/final.odb \
  $(call handoff_source,$(1),$(2))/final.spef $(call handoff_libs,$(1),$(2),$(4)) $(call handoff_sdc_files,$(1),$(2),$(3)) \
  $(handoff_sdc_scripts)
	@mkdir -p $$(@D)/checks
	$(call handoff_session_env,$(1),$(2),$(4)) HANDOFF_MODE=$(3) HANDOFF_SDC="$(call handoff_sdc_files,$(1),$(2),$(3))" \
	  HANDOFF_RESOLVED=$$@ HANDOFF_SLACKS=$$(@D)/checks/$(3)_$(4).signoff_slacks HANDOFF_ROLE=write \
	  $$(PLACE_ROUTE) flow/handoff_sdc.tcl > $$(@D)/checks/$(3)_$(4).write.log 2>&1 || { tail -20 $$(@D)/checks/$(3)_$(4).write.log; exit 1; }
	$(call handoff_session_env,$(1),$(2),$(4)) HANDOFF_MODE=$(3) HANDOFF_RESOLVED=$$@ \
	  HANDOFF_SLACKS=$$(@D)/checks/$(3)_$(4).signoff_slacks HANDOFF_RESOLVED_SLACKS=$$(@D)/checks/$(3)_$(4).handoff_slacks \
	  HANDOFF_REPORT=$$(@D)/checks/$(3)_$(4).check HANDOFF_ROLE=check \
	  $$(PLACE_ROUTE) flow/handoff_sdc.tcl > $$(@D)/checks/$(3)_$(4).check.log 2>&1 || { tail -20 $$(@D)/checks/$(3)_$(4).check.log; exit 1; }
endef

# PORT BUDGETS
# Each partition pin's delay outside the partition is measured on the flat design of the build, at
# SS and FF, in both modes, and the partition's own slack at each port from the constraints that its
# layout was built to. scripts/port_budgets.py places each budget between the two (doc/integration.rst,
# Port budgets). make budgets writes the frozen build's into constraints/, where they are the
# partitions' sign-off constraints; check-budgets holds the flat design's top side and each
# partition's own timing to the committed ones, and the flat design to its timing. MODE is func or
# shift, and budget names the files:
budget_name = $(top_$(1))_$(if $(filter shift,$(2)),shift_)budget
budget_levels := lane collector

# The check of each build also holds its flat design to its own constraints.
budget_flat_timing_frozen := flat-timing
budget_flat_timing_eco := flat-timing-eco

# BUILD, MODE, CORNER
handoff_flat_env = $(foreach level,$(LEVELS),BUDGET_NETLIST_$(level)=$(call handoff_source,$(1),$(level))/final.v \
  BUDGET_SPEF_$(level)=$(call handoff_source,$(1),$(level))/final.spef) BUDGET_MODE=$(2) BUDGET_CORNER=$(3)
handoff_flat_inputs = $(foreach level,$(LEVELS),$(call handoff_source,$(1),$(level))/final.v \
  $(call handoff_source,$(1),$(level))/final.spef) constraints/mode_$(2).sdc constraints/ewu_$(2).sdc \
  flow/handoff_budgets.tcl flow/sdc_replay.tcl

define handoff_flat_rule
$(HANDOFF_DIR)/$(1)/budgets/flat_$(2)_$(3).rpt: $(call handoff_flat_inputs,$(1),$(2)) constraints/ewu_lane_$(2).sdc constraints/ewu_collector_$(2).sdc
	@mkdir -p $$(@D)
	$(call handoff_flat_env,$(1),$(2),$(3)) BUDGET_ROLE=measure BUDGET_REPORT=$$@ \
	  BUDGET_SDC_lane=constraints/ewu_lane_$(2).sdc BUDGET_SDC_collector=constraints/ewu_collector_$(2).sdc \
	  $$(PLACE_ROUTE) flow/handoff_budgets.tcl > $$(@D)/flat_$(2)_$(3).log 2>&1 || { tail -20 $$(@D)/flat_$(2)_$(3).log; exit 1; }

# The top's side against the committed budgets. The report stays when the check fails, beside the
# target that only a pass writes.
$(HANDOFF_DIR)/$(1)/budgets/check_$(2)_$(3).pass: $(call handoff_flat_inputs,$(1),$(2)) \
  constraints/$(call budget_name,lane,$(2)).sdc constraints/$(call budget_name,collector,$(2)).sdc FORCE
	@mkdir -p $$(@D)
	$(call handoff_flat_env,$(1),$(2),$(3)) BUDGET_ROLE=check BUDGET_REPORT=$$(@D)/check_$(2)_$(3).rpt \
	  BUDGET_SDC_lane=constraints/$(call budget_name,lane,$(2)).sdc BUDGET_SDC_collector=constraints/$(call budget_name,collector,$(2)).sdc \
	  $$(PLACE_ROUTE) flow/handoff_budgets.tcl > $$(@D)/check_$(2)_$(3).log 2>&1 || { tail -3 $$(@D)/check_$(2)_$(3).log; exit 1; }
	touch $$@
endef

# The partitions' side: each partition's own timing under its committed budgets, read from the
# hand-off's sessions of its sign-off modes at every corner. BUILD
handoff_budget_slacks = $(foreach level,$(budget_levels),$(foreach mode,budget shift_budget,$(foreach corner,$(HANDOFF_CORNERS), \
  $(call handoff_out,$(1),$(level))/checks/$(mode)_$(corner).signoff_slacks)))

define handoff_partition_budget_rule
$(HANDOFF_DIR)/$(1)/budgets/partitions.pass: $(foreach level,$(budget_levels),$(foreach mode,budget shift_budget,$(foreach corner,$(HANDOFF_CORNERS), \
  $(call handoff_out,$(1),$(level))/$(top_$(level))_$(mode)_$(corner).sdc))) FORCE
	@mkdir -p $$(@D)
	@rm -f $$@
	@: > $$(@D)/partitions.txt
	@for file in $(call handoff_budget_slacks,$(1)); do \
	  awk -v file=$$$$file '/^setup_wns / {setup = $$$$2} /^hold_wns / {hold = $$$$2} \
	    END {if (setup == "" || hold == "") {print file ": no slack"; exit 1} \
	      printf "%s setup %s hold %s\n", file, setup, hold; exit (setup < 0 || hold < 0)}' $$$$file >> $$(@D)/partitions.txt \
	  || { cat $$(@D)/partitions.txt; echo "a partition misses its budgets"; exit 1; }; \
	done
	@cat $$(@D)/partitions.txt
	touch $$@
endef

# Budgets of one partition in one mode, derived from the build: BUILD, LEVEL, MODE
define handoff_budget_rule
$(HANDOFF_DIR)/$(1)/budgets/$(call budget_name,$(2),$(3)).sdc: $(HANDOFF_DIR)/$(1)/budgets/flat_$(3)_slow.rpt \
  $(HANDOFF_DIR)/$(1)/budgets/flat_$(3)_fast.rpt $(call handoff_out,$(1),$(2))/$(top_$(2))_$(3)_slow.sdc \
  $(call handoff_out,$(1),$(2))/$(top_$(2))_$(3)_fast.sdc constraints/$(top_$(2))_$(3).sdc scripts/port_budgets.py
	python3 scripts/port_budgets.py --level $(2) --template constraints/$(top_$(2))_$(3).sdc --source "the $(1) build" \
	  --flat $(HANDOFF_DIR)/$(1)/budgets/flat_$(3)_slow.rpt --flat $(HANDOFF_DIR)/$(1)/budgets/flat_$(3)_fast.rpt \
	  --own slow=$(call handoff_out,$(1),$(2))/checks/$(3)_slow.signoff_slacks \
	  --own fast=$(call handoff_out,$(1),$(2))/checks/$(3)_fast.signoff_slacks \
	  --output $$@ --table $(HANDOFF_DIR)/$(1)/budgets/$(call budget_name,$(2),$(3)).txt > $(HANDOFF_DIR)/$(1)/budgets/$(call budget_name,$(2),$(3)).log \
	  || { cat $(HANDOFF_DIR)/$(1)/budgets/$(call budget_name,$(2),$(3)).log; exit 1; }
endef

$(foreach build,$(HANDOFF_BUILDS),$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(build),$(level)))))
$(foreach build,$(HANDOFF_BUILDS),$(foreach level,$(PARTITIONS),$(eval $(call handoff_partition_abstract,$(build),$(level))) \
  $(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_partition_view,$(build),$(level),$(corner))))))
$(foreach build,$(HANDOFF_BUILDS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_top_view,$(build),$(corner)))))
$(foreach build,$(HANDOFF_BUILDS),$(foreach level,$(LEVELS),$(foreach mode,$(handoff_modes_$(level)), \
  $(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc_rule,$(build),$(level),$(mode),$(corner)))))))
$(foreach build,$(HANDOFF_BUILDS),$(foreach mode,func shift,$(foreach corner,slow fast,$(eval $(call handoff_flat_rule,$(build),$(mode),$(corner))))))
$(foreach build,$(HANDOFF_BUILDS),$(eval $(call handoff_partition_budget_rule,$(build))))
$(foreach build,$(HANDOFF_BUILDS),$(foreach level,$(budget_levels),$(foreach mode,func shift,$(eval $(call handoff_budget_rule,$(build),$(level),$(mode))))))

# The top's abstract publishes its M8 and M9 straps as supply pins and obstructs those layers only
# where its own shapes lie, so that a tile grid can cross it (flow/abstract.mk). BUILD
define handoff_top_abstract
$(call handoff_out,$(1),top)/ewu.lef: $(call handoff_source,$(1),top)/final.odb flow/top_abstract.tcl
	@mkdir -p $$(@D)/checks
	ABSTRACT_DB=$(call handoff_source,$(1),top)/final.odb ABSTRACT_LEF=$$@ \
	  $$(PLACE_ROUTE) flow/top_abstract.tcl > $$(@D)/checks/abstract.log 2>&1 || { tail -20 $$(@D)/checks/abstract.log; exit 1; }
endef
$(foreach build,$(HANDOFF_BUILDS),$(eval $(call handoff_top_abstract,$(build))))

# SUMMARY
# One line for each level, mode and corner: slack under the hand-off constraints and under the
# sign-off ones as read here, and the comparison's verdict; then the budgets that could not be split,
# and the checksums of the databases that the sessions read. A copied view or layout that differs
# from its source by then was rebuilt during the hand-off, which fails it.
handoff_copies = $(foreach level,$(LEVELS),$(call handoff_out,$(1),$(level))/$(top_$(level)).gds:$(call handoff_gds,$(1),$(level)) \
  $(call handoff_out,$(1),$(level))/$(top_$(level)).v:$(call handoff_source,$(1),$(level))/final.v \
  $(call handoff_out,$(1),$(level))/$(top_$(level)).spef:$(call handoff_source,$(1),$(level))/final.spef) \
  $(foreach level,$(PARTITIONS),$(call handoff_out,$(1),$(level))/$(top_$(level)).lef:$(call handoff_source,$(1),$(level))/views/$(top_$(level)).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_out,$(1),$(level))/$(top_$(level))_$(corner).lib:$(call handoff_source,$(1),$(level))/views/$(top_$(level))_$(corner).lib))

# A GDS merged elsewhere (the ECO top's) must come from the DEF of the database that the sessions read.
handoff_gds_defs = $(foreach level,$(LEVELS),$(if $(handoff_gds_def_$(1)_$(level)),\
  $(handoff_gds_def_$(1)_$(level)):$(call handoff_source,$(1),$(level))/final.def))

define handoff_summary
$(HANDOFF_DIR)/$(1)/summary.txt: $(foreach level,$(LEVELS),$(call handoff_out,$(1),$(level))/MANIFEST.sha256) \
  $(foreach level,$(budget_levels),$(foreach mode,func shift,$(HANDOFF_DIR)/$(1)/budgets/$(call budget_name,$(level),$(mode)).sdc))
	@for pair in $(call handoff_copies,$(1)) $(call handoff_gds_defs,$(1)); do \
	  cmp -s $$$${pair%%:*} $$$${pair#*:} || { echo "$$$${pair#*:} changed during the hand-off"; exit 1; }; \
	done
	@for check in $(foreach level,$(LEVELS),$(foreach mode,$(handoff_modes_$(level)),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_out,$(1),$(level))/checks/$(mode)_$(corner).check))); do \
	  awk '/^design/ {d=$$$$2} /^mode/ {m=$$$$2} /^corner/ {c=$$$$2} /^setup_wns/ {s=$$$$2; so=$$$$3} /^hold_wns/ {h=$$$$2; ho=$$$$3} \
	    /^result/ {r=$$$$2} END {printf "%-14s %-7s %-8s setup %9s hold %8s  sign-off constraints: setup %9s hold %8s  %s\n", d, m, c, s, h, so, ho, r}' $$$$check; \
	done > $$@
	@grep -H "^conflicts" $(foreach level,$(budget_levels),$(foreach mode,func shift,$(HANDOFF_DIR)/$(1)/budgets/$(call budget_name,$(level),$(mode)).txt)) >> $$@
	@sha256sum $(foreach level,$(LEVELS),$(call handoff_source,$(1),$(level))/final.odb) >> $$@
	@cat $$@

handoff-$(1): $(HANDOFF_DIR)/$(1)/summary.txt

check-budgets-$(1): $(foreach mode,func shift,$(foreach corner,slow fast,$(HANDOFF_DIR)/$(1)/budgets/check_$(mode)_$(corner).pass)) \
  $(HANDOFF_DIR)/$(1)/budgets/partitions.pass $(budget_flat_timing_$(1))
endef
$(foreach build,$(HANDOFF_BUILDS),$(eval $(call handoff_summary,$(build))))

handoff: handoff-frozen handoff-eco

check-budgets: check-budgets-frozen

# The committed budgets are the frozen build's, so the ECO build's check holds it to them.
check-budgets-eco-frozen: check-budgets-eco

# The frozen build's budgets, written into constraints/ to be committed
budgets: $(foreach level,$(budget_levels),$(foreach mode,func shift,$(HANDOFF_DIR)/frozen/budgets/$(call budget_name,$(level),$(mode)).sdc))
	cp $^ constraints/

# ABSTRACT CHECK
# The ECO lane's abstract and macro placement against the frozen lane's. The target builds nothing,
# so a missing file fails the check.
ABSTRACT_FROZEN ?= build/lane
ABSTRACT_ECO ?= build/eco/lane

check-abstract:
	python3 scripts/abstract_check.py --cell ewu_lane --macro-lef $(macro_lef_lane) \
	  --frozen-lef $(ABSTRACT_FROZEN)/views/ewu_lane.lef --frozen-def $(ABSTRACT_FROZEN)/final.def \
	  --eco-lef $(ABSTRACT_ECO)/views/ewu_lane.lef --eco-def $(ABSTRACT_ECO)/final.def

.PHONY: handoff budgets check-budgets check-budgets-eco-frozen check-abstract $(foreach build,$(HANDOFF_BUILDS),handoff-$(build) check-budgets-$(build) \
  $(foreach level,$(LEVELS),handoff-$(build)-$(level)))
