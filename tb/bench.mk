# Top-level testbench in Verilator, on the RTL or on the behavioural model (BENCH_DUT=model)

BENCH_BUILD := $(BUILD)/tb
BENCH_DUT ?= rtl
BENCH_PERIOD_NS := 0.714
BENCH_THREADS ?= 4
BENCH_RUNS ?= test=workload test=random,seed=1 test=random,seed=2,backpressure=1 test=masks \
	test=reset_core test=reset_ring test=reset_both test=ring test=gating test=review \
	test=review2 test=latency

# The final revision is the base RTL with the patches of eco/ applied, in the build folder.
ifeq ($(REVISION),final)
BENCH_RTL = $(BUILD)/final/rtl
BENCH_PREPARE = final-rtl
BENCH_NAME = $(BENCH_DUT)_final
else
BENCH_RTL = rtl
BENCH_PREPARE =
BENCH_NAME = $(BENCH_DUT)
endif

BENCH_TB := model/smrf_model_pkg.sv tb/smrf_tb.sv
# The model has no admission rule, so checks that an op is refused are left out for it.
ifeq ($(BENCH_DUT),model)
BENCH_DESIGN := rtl/smrf_pkg.sv model/smrf_model.sv
BENCH_DEFINES := -DBENCH_MODEL
else
BENCH_DESIGN = $(BENCH_RTL)/smrf_pkg.sv $(filter-out %/smrf_pkg.sv,$(sort $(wildcard $(BENCH_RTL)/*.sv))) \
	$(sort $(wildcard model/macros/*.v)) tb/cell_models.v
endif
BENCH_SOURCES = $(BENCH_DESIGN) $(BENCH_TB)
BENCH_OBJ = $(BENCH_BUILD)/obj_$(BENCH_NAME)
BENCH_VERILATOR = verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	--output-split 4000 --output-split-cfuncs 200 -CFLAGS -O1 --top-module smrf_tb -Itb $(BENCH_DEFINES) \
	-j $(BENCH_THREADS) --build-jobs $(BENCH_THREADS)

.PHONY: bench bench-build
bench: bench-build
	tb/run_bench.sh $(BENCH_BUILD)/logs_$(BENCH_NAME) $(BENCH_PERIOD_NS) $(BENCH_OBJ)/Vsmrf_tb -- $(BENCH_RUNS)

bench-build: $(BENCH_PREPARE)
	mkdir -p $(BENCH_OBJ)
	$(BENCH_VERILATOR) -Mdir $(BENCH_OBJ) $(BENCH_SOURCES) > $(BENCH_OBJ)/build.log 2>&1 \
		|| { tail -n 30 $(BENCH_OBJ)/build.log; exit 1; }

# The same runs from a random start state (three seeds) and from all ones, as the gate-level
# netlists start. Verilator otherwise starts every register at 0, which hides missing resets.
BENCH_XINIT_OBJ = $(BENCH_BUILD)/obj_$(BENCH_NAME)_xinit
BENCH_XINIT_STARTS ?= verilator+rand+reset+2,verilator+seed+1 verilator+rand+reset+2,verilator+seed+2 \
	verilator+rand+reset+2,verilator+seed+3 verilator+rand+reset+1
bench_comma := ,
BENCH_XINIT_RUNS = $(foreach start,$(BENCH_XINIT_STARTS),$(addsuffix $(bench_comma)$(start),$(BENCH_RUNS)))

.PHONY: bench-xinit bench-xinit-build
bench-xinit: bench-xinit-build
	tb/run_bench.sh $(BENCH_BUILD)/logs_$(BENCH_NAME)_xinit $(BENCH_PERIOD_NS) $(BENCH_XINIT_OBJ)/Vsmrf_tb \
		-- $(BENCH_XINIT_RUNS)

bench-xinit-build: $(BENCH_PREPARE)
	mkdir -p $(BENCH_XINIT_OBJ)
	$(BENCH_VERILATOR) --x-assign unique --x-initial unique -Mdir $(BENCH_XINIT_OBJ) $(BENCH_SOURCES) \
		> $(BENCH_XINIT_OBJ)/build.log 2>&1 || { tail -n 30 $(BENCH_XINIT_OBJ)/build.log; exit 1; }

-include tools/bench.mk
