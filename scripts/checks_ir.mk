# TOP STATIC DROP
# The sign-off command's top analysis draws each partition's whole current at one point, so this
# check solves the top's grid with each partition's current at its supply pins as its own run draws
# it. It reads the runs and builds none of them: a run that is missing, or was made from another
# layout than the one on disk, fails the check. TOP_IR_OPTIONS takes the script's test options.
TOP_IR_RUN ?= build/signoff/ewu
TOP_IR_LANE_RUN ?= build/signoff/ewu_lane
TOP_IR_COLLECTOR_RUN ?= build/signoff/ewu_collector
top_ir_kit := $(FLOW_HOME)/platforms/asap7/lef
top_ir_lefs := $(top_ir_kit)/asap7sc7p5t_28_L_1x_220121a.lef $(top_ir_kit)/asap7sc7p5t_28_SL_1x_220121a.lef \
  build/lane/views/ewu_lane.lef build/collector/views/ewu_collector.lef
top_ir_partition_files = $(1)/report.json $(foreach net,VDD VSS,$(1)/ir/$(net).tcl $(1)/ir/$(net).current.csv \
  $(1)/ir/$(net).voltage.csv)
top_ir_inputs := build/top/final.def $(top_ir_lefs) signoff/ewu.toml signoff/ewu.limits.toml \
  $(TOP_IR_RUN)/report.json $(TOP_IR_RUN)/power/instances.tsv $(TOP_IR_RUN)/ir/VDD.tcl $(TOP_IR_RUN)/ir/VSS.tcl \
  $(call top_ir_partition_files,$(TOP_IR_LANE_RUN)) $(call top_ir_partition_files,$(TOP_IR_COLLECTOR_RUN))

.PHONY: check-top-ir

check-top-ir: build/top/final.odb $(top_ir_inputs)
	python3 scripts/top_ir.py --def build/top/final.def --config signoff/ewu.toml --run $(TOP_IR_RUN) \
	  --partition ewu_lane=$(TOP_IR_LANE_RUN) --partition ewu_collector=$(TOP_IR_COLLECTOR_RUN) \
	  $(foreach lef,$(top_ir_lefs),--lef $(lef)) $(TOP_IR_OPTIONS)
