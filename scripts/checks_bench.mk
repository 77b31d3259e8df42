# BENCH CHECKS
# The latency runs take the plusargs of the bench's runs of the same names in design.json, and run
# straight in the simulator, outside sign-off. BENCH_BUILD may point elsewhere for a scratch run.
BENCH_BUILD ?= build/bench
LATENCY_RUNS := workload latency
bench_plusargs_workload := +test=workload +seed=1 +period_ns=0.952
bench_plusargs_latency := +test=latency +seed=2 +period_ns=0.952

.PHONY: check-latency

$(BENCH_BUILD)/run_%.log: FORCE
	$(BENCH_SIMULATE) $(BENCH_BUILD)/cache $@ $(bench_plusargs_$*)

check-latency: $(foreach run,$(LATENCY_RUNS),$(BENCH_BUILD)/run_$(run).log)
	python3 scripts/latency_check.py $^
