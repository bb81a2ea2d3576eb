# Simulator commands of the project's own sign-off checks, included by signoff.mk

# two-state netlist runs, compiled with Verilator's options
NETLIST_SIM_BUILD = poppy verilate --binary --timing -Wno-fatal -Wno-lint -Wno-style -CFLAGS -O1 \
	--build-jobs $(SIGNOFF_THREADS) -j $(SIGNOFF_THREADS)

# four-state runs from X, cells without their specify blocks
FOUR_STATE_SIM = poppy sim -nospecify --timescale 1ns/1ps
