# Testbench runs in Poppy, four-state, with the entries and checks of tb/bench.mk

BENCH_POPPY = poppy sim --top smrf_tb -I tb --timescale 1ns/1ps --threads 1 --build-threads $(BENCH_THREADS)

.PHONY: bench-four-state
bench-four-state: $(BENCH_PREPARE)
	tb/run_bench.sh $(BENCH_BUILD)/logs_four_state_$(BENCH_NAME) $(BENCH_PERIOD_NS) $(BENCH_POPPY) $(BENCH_SOURCES) \
		-- $(BENCH_RUNS)
