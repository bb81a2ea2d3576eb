# Proofs, included by the top Makefile
#   make formal [REVISION=base|final]       prove, then recheck every kept invariant by induction, and
#                                           search the staging bounds to a fixed depth (staging_bounds)
#   make formal-deep [REVISION=base|final]  the shared-register staging searches to their full depths,
#                                           hours a task, outside CI
#   make formal-bad [REVISION=base|final]   each property file against a broken copy, which must fail
# Both also run the proofs of the top's surviving mutants (formal/mutants/), on both revisions.

FORMAL_THREADS ?= 3
# the staging searches take up to about 20 minutes each on a shared machine
FORMAL_TIMEOUT ?= 3600
FORMAL_DEEP_TIMEOUT ?= 14400

ifeq ($(REVISION),final)
FORMAL_RTL := $(BUILD)/final/rtl
FORMAL_PREREQ := final-rtl
else
FORMAL_RTL := rtl
FORMAL_PREREQ :=
endif

MUTANT_PROOFS = FORMAL_THREADS=$(FORMAL_THREADS) FORMAL_TIMEOUT=$(FORMAL_TIMEOUT) formal/mutants/run_mutant_proofs.sh

.PHONY: formal formal-deep formal-bad
formal: $(FORMAL_PREREQ) final-rtl
	FORMAL_THREADS=$(FORMAL_THREADS) FORMAL_TIMEOUT=$(FORMAL_TIMEOUT) \
		formal/run_proofs.sh $(FORMAL_RTL) $(BUILD)/formal/$(REVISION) prove
	$(MUTANT_PROOFS) rtl $(BUILD)/formal/mutants_base base prove
	$(MUTANT_PROOFS) $(BUILD)/final/rtl $(BUILD)/formal/mutants_final final prove

formal-deep: $(FORMAL_PREREQ)
	FORMAL_THREADS=$(FORMAL_THREADS) FORMAL_TIMEOUT=$(FORMAL_DEEP_TIMEOUT) \
		formal/run_proofs.sh $(FORMAL_RTL) $(BUILD)/formal/deep_$(REVISION) deep

formal-bad: $(FORMAL_PREREQ) final-rtl
	FORMAL_THREADS=$(FORMAL_THREADS) FORMAL_TIMEOUT=$(FORMAL_TIMEOUT) \
		formal/run_proofs.sh $(FORMAL_RTL) $(BUILD)/formal/bad_$(REVISION) bad
	$(MUTANT_PROOFS) rtl $(BUILD)/formal/mutants_bad_base base bad
	$(MUTANT_PROOFS) $(BUILD)/final/rtl $(BUILD)/formal/mutants_bad_final final bad
