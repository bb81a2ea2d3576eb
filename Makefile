# SM register file: build, test and sign-off
SHELL := /bin/bash
BUILD ?= build
REVISION ?= base

.PHONY: all help
all: help

help:
	@echo "targets: bench synth place route gds signoff model formal ci"
	@echo "  make gds PNR_THREADS=N: layouts on N threads; the count does not change a layout, so it redoes no stage"
	@echo "  make signoff: both revisions to GDS, the levels' whole sign-off runs side by side, then the own checks"
	@echo "  SIGNOFF_JOBS_smrf_quad, SIGNOFF_JOBS_smrf_sfu, SIGNOFF_JOBS_smrf: cores of each whole run"
	@echo "  make signoff-levels-side SIGNOFF_ONLY=lock: the runs' schedule with a quick check in place of each run"

-include tools/tools.mk
-include tools/routed.mk
-include tb/bench.mk
-include flow/flow.mk
-include protocol/model.mk
-include formal/formal.mk
-include signoff.mk
-include handoff.mk
-include ci.mk

# Design files of the final revision: those of designs/base/ with the RTL read from
# the patched copy that 'make final-rtl' writes (scripts/variant_designs.py)
.PHONY: designs designs-check designs-check-bad
designs:
	python3 scripts/variant_designs.py
designs-check:
	python3 scripts/variant_designs.py --check
designs-check-bad:
	rm -rf $(BUILD)/designs-bad && mkdir -p $(BUILD)/designs-bad
	sed -e 's|build/final/rtl/smrf_quad.sv|rtl/smrf_quad.sv|' designs/final/smrf_quad.json > $(BUILD)/designs-bad/smrf_quad.json
	cp designs/final/smrf_sfu.json designs/final/smrf.json $(BUILD)/designs-bad/
	if python3 scripts/variant_designs.py --check --out $(BUILD)/designs-bad; then \
		echo "designs-check-bad: a final design file that reads one base RTL file passed"; exit 1; fi
	@echo "designs-check-bad: the check failed on the bad case, as it must"
