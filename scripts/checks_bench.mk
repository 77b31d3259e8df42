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

# LATENCY SEARCH
# Random rows at the top ports, timed under the latency bound's idle condition; writes the worst
# case found, with its rows, to runs/latency_search.txt, and for the ECO build's RTL to
# runs/latency_search_eco.txt.
LATENCY_SEARCH_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16
LATENCY_SEARCH_ROWS ?= 20000

.PHONY: latency-search latency-search-eco
latency-search:
	python3 scripts/latency_search.py --simulate $(BENCH_SIMULATE) --build $(BENCH_BUILD)/latency_search \
	  --seeds $(LATENCY_SEARCH_SEEDS) --rows $(LATENCY_SEARCH_ROWS) --jobs 4 --out runs/latency_search.txt

latency-search-eco: build/eco/src/design.json
	python3 scripts/latency_search.py --simulate $(BENCH_SIMULATE) --build $(BENCH_BUILD)/latency_search_eco \
	  --design build/eco/src/design.json --seeds $(LATENCY_SEARCH_SEEDS) --rows $(LATENCY_SEARCH_ROWS) --jobs 4 \
	  --out runs/latency_search_eco.txt
