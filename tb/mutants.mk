# RTL mutants under the bench, and line and branch coverage of the RTL

MUTANT_BUILD = $(BENCH_BUILD)/mutants
MUTANT_RUNS ?= test=review test=review2 test=gating test=latency test=masks test=reset_core test=ring \
	test=random,seed=1 test=reset_both test=reset_ring test=random,seed=2,backpressure=1 test=workload

.PHONY: mutants
mutants:
	@test -n "$(MUTANT_SIM)" || { echo "mutants: no simulator command (MUTANT_SIM)"; exit 1; }
	tb/mutants.py --out $(MUTANT_BUILD) --period $(BENCH_PERIOD_NS) --jobs $(BENCH_THREADS) \
		--sources "$(BENCH_SOURCES)" $(MUTANT_RUNS) -- $(MUTANT_SIM)
