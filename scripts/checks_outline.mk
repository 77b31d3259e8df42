# OUTLINE
# Each level's layout of OUTLINE_STAGE (the routed one by default, place while the top has no routed
# layout) is read with the kit's views and the partitions' abstracts. The targets build nothing, so a
# missing layout fails the check. FLOW_HOME comes from the Makefile.
OUTLINE_STAGE ?= final
OUTLINE_DEF_lane ?= build/lane/$(OUTLINE_STAGE).def
OUTLINE_DEF_collector ?= build/collector/$(OUTLINE_STAGE).def
OUTLINE_DEF_top ?= build/top/$(OUTLINE_STAGE).def
outline_kit := $(FLOW_HOME)/platforms/asap7/lef
OUTLINE_LEFS ?= $(outline_kit)/asap7_tech_1x_201209.lef \
  $(outline_kit)/asap7sc7p5t_28_L_1x_220121a.lef $(outline_kit)/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(outline_kit)/fakeregfile_128x64.lef $(outline_kit)/fakeram7_64x256.lef \
  build/lane/views/ewu_lane.lef build/collector/views/ewu_collector.lef
OUTLINE = python3 scripts/outline.py --lane $(OUTLINE_DEF_lane) --collector $(OUTLINE_DEF_collector) \
  --top $(OUTLINE_DEF_top) $(foreach lef,$(OUTLINE_LEFS),--lef $(lef))

.PHONY: check-outline outline-table

check-outline:
	$(OUTLINE)

# The table goes to OUTLINE_TABLE=PATH. It is written when a check fails too, and the target then
# fails as check-outline does.
outline-table:
	@test -n "$(OUTLINE_TABLE)" || { echo "outline-table: give the file as OUTLINE_TABLE=PATH"; exit 1; }
	$(OUTLINE) --table $(OUTLINE_TABLE)

# The floor plan notes' figures of the routed layouts go to RESULTS_TABLE=PATH.
.PHONY: results-table
results-table:
	@test -n "$(RESULTS_TABLE)" || { echo "results-table: give the file as RESULTS_TABLE=PATH"; exit 1; }
	python3 scripts/results_table.py $(foreach lef,$(OUTLINE_LEFS),--lef $(lef)) --table $(RESULTS_TABLE)
