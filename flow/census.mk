# HOLD CELL CENSUS
# Every chain of hold cells in each routed level, on the sign-off's extracted parasitics and
# constraints of both modes at the fast and slow corners, each mode and corner in a session of its
# own (flow/hold_census.tcl); scripts/hold_census.py sorts the chains into classes by endpoint,
# startpoint, the stage that placed them, the corners that need them and the clock relation of
# their worst path. The whole sign-off run of each level comes first. The table is committed as
# runs/hold_census.txt.
census_sdc_lane_func := constraints/mode_func.sdc constraints/ewu_lane_budget.sdc
census_sdc_lane_shift := constraints/mode_shift.sdc constraints/ewu_lane_shift_budget.sdc
census_sdc_collector_func := constraints/mode_func.sdc constraints/ewu_collector_budget.sdc
census_sdc_collector_shift := constraints/mode_shift.sdc constraints/ewu_collector_shift_budget.sdc
census_sdc_top_func := constraints/mode_func.sdc constraints/ewu_func.sdc
census_sdc_top_shift := constraints/mode_shift.sdc constraints/ewu_shift.sdc
census_corner_FF := fast
census_corner_SS := slow

define census_session
build/census/$(1)_$(2)_$(3).tsv: build/$(1)/final.odb build/signoff/$(top_$(1))/parasitics/$(3).spef flow/hold_census.tcl flow/setup.tcl
	@mkdir -p build/census
	CORNER=$(census_corner_$(3)) LEVEL=$(1) TOP=$(top_$(1)) BUILD=build/$(1) SDC_FILES="$(census_sdc_$(1)_$(2))" \
	  CENSUS_SPEF=build/signoff/$(top_$(1))/parasitics/$(3).spef CENSUS_OUT=$$@ CENSUS_PATHS=build/census/$(1)_$(2)_$(3).paths \
	  $$(PLACE_ROUTE) flow/hold_census.tcl > build/census/$(1)_$(2)_$(3).log 2>&1 || { tail -20 build/census/$(1)_$(2)_$(3).log; rm -f $$@; exit 1; }
endef
$(foreach level,$(LEVELS),$(foreach mode,func shift,$(foreach corner,FF SS,$(eval $(call census_session,$(level),$(mode),$(corner))))))

census_tables := $(foreach level,$(LEVELS),$(foreach mode,func shift,$(foreach corner,FF SS,build/census/$(level)_$(mode)_$(corner).tsv)))

hold-census: $(census_tables) scripts/hold_census.py
	python3 scripts/hold_census.py --census build/census --build build --output runs/hold_census.txt \
	  --source "$$(git describe --always --dirty)" $(LEVELS)
