# Proofs, included by the top Makefile
#   make formal [REVISION=base|final]       prove, then recheck every kept invariant by induction
#   make formal-bad [REVISION=base|final]   each property file against a broken copy, which must fail

FORMAL_THREADS ?= 3
FORMAL_TIMEOUT ?= 600

ifeq ($(REVISION),final)
FORMAL_RTL := $(BUILD)/final/rtl
FORMAL_PREREQ := final-rtl
else
FORMAL_RTL := rtl
FORMAL_PREREQ :=
endif

.PHONY: formal formal-bad
formal: $(FORMAL_PREREQ)
	FORMAL_THREADS=$(FORMAL_THREADS) FORMAL_TIMEOUT=$(FORMAL_TIMEOUT) \
		formal/run_proofs.sh $(FORMAL_RTL) $(BUILD)/formal/$(REVISION) prove

formal-bad: $(FORMAL_PREREQ)
	FORMAL_THREADS=$(FORMAL_THREADS) FORMAL_TIMEOUT=$(FORMAL_TIMEOUT) \
		formal/run_proofs.sh $(FORMAL_RTL) $(BUILD)/formal/bad_$(REVISION) bad
