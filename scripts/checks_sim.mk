# SCAN SHIFT AND RESET SIMULATIONS
# Each level's final netlist by default; the top reads the partitions' netlists too. Generated
# benches and the simulator's files go under SIM_WORK.
SIM_NETLIST_lane ?= build/lane/final.v
SIM_NETLIST_collector ?= build/collector/final.v
SIM_NETLIST_top ?= build/top/final.v
SIM_WORK ?= build/sim
RESET_RTL ?= $(rtl_top)
sim_env = SIMULATE_NETLIST=$(SIMULATE_NETLIST)
sim_partitions = --lane-netlist $(SIM_NETLIST_lane) --collector-netlist $(SIM_NETLIST_collector)

.PHONY: check-scan check-reset check-reset-rtl
.PHONY: $(foreach level,$(LEVELS),check-scan-$(level) check-reset-$(level))

check-scan: $(foreach level,$(LEVELS),check-scan-$(level))

check-reset: check-reset-rtl $(foreach level,$(LEVELS),check-reset-$(level))

check-scan-lane check-scan-collector:
	$(sim_env) python3 scripts/scan_shift.py $(@:check-scan-%=%) --netlist $(SIM_NETLIST_$(@:check-scan-%=%)) --work $(SIM_WORK)

check-scan-top:
	$(sim_env) python3 scripts/scan_shift.py top --netlist $(SIM_NETLIST_top) $(sim_partitions) --work $(SIM_WORK)

check-reset-rtl:
	$(sim_env) python3 scripts/reset_unknowns.py rtl --rtl $(RESET_RTL) --work $(SIM_WORK)

check-reset-lane check-reset-collector:
	$(sim_env) python3 scripts/reset_unknowns.py $(@:check-reset-%=%) --netlist $(SIM_NETLIST_$(@:check-reset-%=%)) --work $(SIM_WORK)

check-reset-top:
	$(sim_env) python3 scripts/reset_unknowns.py top --netlist $(SIM_NETLIST_top) $(sim_partitions) --work $(SIM_WORK)
