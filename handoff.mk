# Hand-off views of one revision for chip integration: make handoff [REVISION=base|final]
# GDS, netlist, DEF and SPEF of every level, the partitions' LEF and Liberty, the SDC by level, and each level's pin order.
HANDOFF_DIR = $(BUILD)/handoff/$(REVISION)
HANDOFF_LEVELS = smrf smrf_quad smrf_sfu

.PHONY: handoff
handoff:
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/gds $(HANDOFF_DIR)/netlist $(HANDOFF_DIR)/def $(HANDOFF_DIR)/spef \
		$(HANDOFF_DIR)/lef $(HANDOFF_DIR)/lib $(HANDOFF_DIR)/sdc $(HANDOFF_DIR)/pins
	for level in $(HANDOFF_LEVELS); do \
		from=$(BUILD)/$(REVISION)/$$level; \
		cp $$from/final.gds $(HANDOFF_DIR)/gds/$$level.gds && \
		cp $$from/final.v $(HANDOFF_DIR)/netlist/$$level.v && \
		cp $$from/final.def $(HANDOFF_DIR)/def/$$level.def && \
		cp $$from/final_slow.spef $(HANDOFF_DIR)/spef/$${level}_slow.spef && \
		cp $$from/final_fast.spef $(HANDOFF_DIR)/spef/$${level}_fast.spef && \
		cp constraints/$$level.sdc $(HANDOFF_DIR)/sdc/$$level.sdc && \
		python3 scripts/pin_order.py --def $$from/final.def --out $(HANDOFF_DIR)/pins/$$level.csv || exit 1; \
	done
	for level in smrf_quad smrf_sfu; do \
		cp $(BUILD)/$(REVISION)/abstract/$$level.lef $(HANDOFF_DIR)/lef/ && \
		for corner in slow typical fast; do cp $(BUILD)/$(REVISION)/abstract/$${level}_$$corner.lib $(HANDOFF_DIR)/lib/ || exit 1; done \
		|| exit 1; \
	done
	cd $(HANDOFF_DIR) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "handoff: $(REVISION) views in $(HANDOFF_DIR)"
