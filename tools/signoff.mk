# Simulator commands of the project's own sign-off checks, included by signoff.mk

# two-state netlist runs, compiled with Verilator's options
NETLIST_SIM_BUILD = poppy verilate --binary --timing -Wno-fatal -Wno-lint -Wno-style -CFLAGS -O1 \
	--build-jobs $(SIGNOFF_THREADS) -j $(SIGNOFF_THREADS)

# four-state runs from X, cells without their specify blocks
FOUR_STATE_SIM = poppy sim -nospecify --timescale 1ns/1ps

# two-state run of the block from a random start, for the workload's activity
WORKLOAD_SIM = poppy sim -nospecify --timescale 1ns/1ps --threads $(SIGNOFF_THREADS) \
	--two-state=random:1 --two-state-module smrf
# $(1) SAIF of the nets under the bench's dut, $(2) start of the window in ps
activity_args = --activity $(1) --activity-scope smrf_tb.dut --activity-from $(2)
