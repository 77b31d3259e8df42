# TOP ABSTRACT TRIAL
# Included by the Makefile after the hand-off, which writes the top's abstract for a tile grid.
TRIAL_ABSTRACT ?= $(HANDOFF_DIR)/frozen/top/ewu.lef
TOP_ABSTRACT_TRIAL_DIR ?= build/abstract/trial

# TRIAL
# A larger die holds one instance of the abstract under a tile grid on M8 and M9, with a few signal
# nets routed from the block's pins to the die's edge. The trial passes only if every block strap on
# the tile's pitch is joined, no tile shape lies on the block's obstructions or on a pin of the other
# net, both supply nets are connected, and the router leaves no violation.
check-abstract-trial: $(TRIAL_ABSTRACT) scripts/abstract_trial.tcl
	@mkdir -p $(TOP_ABSTRACT_TRIAL_DIR)
	@rm -f $(TOP_ABSTRACT_TRIAL_DIR)/trial.txt $(TOP_ABSTRACT_TRIAL_DIR)/trial.def
	ABSTRACT_LEF=$(TRIAL_ABSTRACT) TRIAL_DIR=$(TOP_ABSTRACT_TRIAL_DIR) $(PLACE_ROUTE) scripts/abstract_trial.tcl \
	  > $(TOP_ABSTRACT_TRIAL_DIR)/trial.log 2>&1 || { tail -20 $(TOP_ABSTRACT_TRIAL_DIR)/trial.log; exit 1; }
	@cat $(TOP_ABSTRACT_TRIAL_DIR)/trial.txt
	@grep -qx "result PASS" $(TOP_ABSTRACT_TRIAL_DIR)/trial.txt

# Picture of the trial, drawn from its DEF
abstract-trial-picture: check-abstract-trial flow/picture.tcl
	$(PICTURE_ENV) PICTURE_DEF=$(TOP_ABSTRACT_TRIAL_DIR)/trial.def PICTURE_LEFS=$(TRIAL_ABSTRACT) \
	  PICTURE_PNG=$(TOP_ABSTRACT_TRIAL_DIR)/trial.png $(OPENROAD) -exit flow/picture.tcl \
	  > $(TOP_ABSTRACT_TRIAL_DIR)/picture.log 2>&1 || { tail -20 $(TOP_ABSTRACT_TRIAL_DIR)/picture.log; exit 1; }

.PHONY: check-abstract-trial abstract-trial-picture
