# RTL mutants under the bench, and line and branch coverage of the RTL

MUTANT_BUILD = $(BENCH_BUILD)/mutants
MUTANT_RUNS ?= test=review test=review2 test=gating test=latency test=masks test=reset_core test=ring \
	test=random,seed=1 test=reset_both test=reset_ring test=random,seed=2,backpressure=1 test=workload

.PHONY: mutants
mutants:
	@test -n "$(MUTANT_SIM)" || { echo "mutants: no simulator command (MUTANT_SIM)"; exit 1; }
	tb/mutants.py --out $(MUTANT_BUILD) --period $(BENCH_PERIOD_NS) --jobs $(BENCH_THREADS) \
		--sources "$(BENCH_SOURCES)" $(MUTANT_RUNS) -- $(MUTANT_SIM)

COVERAGE_BUILD = $(BENCH_BUILD)/coverage

.PHONY: coverage
coverage:
	mkdir -p $(COVERAGE_BUILD)/data
	$(BENCH_VERILATOR) --coverage-line --coverage-user -Mdir $(COVERAGE_BUILD)/obj $(BENCH_SOURCES) \
		> $(COVERAGE_BUILD)/build.log 2>&1 || { tail -n 30 $(COVERAGE_BUILD)/build.log; exit 1; }
	rm -f $(COVERAGE_BUILD)/data/*.dat
	for run in $(BENCH_RUNS); do \
		name=$$(echo $$run | tr '=,' '-_'); \
		$(COVERAGE_BUILD)/obj/Vsmrf_tb $$(echo +$$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD_NS) \
			+verilator+coverage+file+$(COVERAGE_BUILD)/data/$$name.dat > $(COVERAGE_BUILD)/data/$$name.log 2>&1; \
	done
	verilator_coverage --write-info $(COVERAGE_BUILD)/coverage.info $(COVERAGE_BUILD)/data/*.dat
	tb/coverage.py $(COVERAGE_BUILD)/coverage.info rtl/ --lines 90 --branches 90 --uncovered $(COVERAGE_BUILD)/uncovered.txt
