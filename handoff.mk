# Hand-off views of one revision for chip integration: make handoff [REVISION=base|final]
HANDOFF_DIR = $(BUILD)/handoff/$(REVISION)
HANDOFF_LEVELS = smrf smrf_quad smrf_sfu
HANDOFF_PARTITIONS = smrf_quad smrf_sfu
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift
HANDOFF_SPEF_CORNERS = $(CORNERS_ALL)

# The views come from the flow's build folder, which make handoff lays out first, or
# from a still copy of the layouts (HANDOFF_LAYOUT=.../snapshot/NAME), which it only reads.
HANDOFF_LAYOUT ?= $(abspath $(BUILD)/$(REVISION))
HANDOFF_WORK = $(abspath $(BUILD)/handoff/work-$(REVISION))
handoff_builds_layout = $(filter $(abspath $(BUILD)/$(REVISION)),$(abspath $(HANDOFF_LAYOUT)))

handoff_code_slow = SS
handoff_code_typical = TT
handoff_code_fast = FF
handoff_asap7 = $(FLOW_HOME)/platforms/asap7

# $(1) level, $(2) corner
handoff_libs = $(call corner_libs,$(handoff_code_$(2))) \
	$(if $(filter smrf,$(1)),$(foreach partition,$(HANDOFF_PARTITIONS),$(HANDOFF_LAYOUT)/abstract/$(partition)_$(2).lib))

# Top views: LEF and one Liberty file a corner, as the partitions' are made
TOP_VIEW_DIR = $(HANDOFF_WORK)/views
TOP_VIEW_LEFS = $(handoff_asap7)/lef/asap7_tech_1x_201209.lef $(handoff_asap7)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(handoff_asap7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(foreach partition,$(HANDOFF_PARTITIONS),$(HANDOFF_LAYOUT)/abstract/$(partition).lef)

.PHONY: abstract_top
abstract_top:
	mkdir -p $(TOP_VIEW_DIR)
	for corner in $(HANDOFF_CORNERS); do \
		VIEW_CORNER=$$corner VIEW_DIR=$(TOP_VIEW_DIR) DESIGN_NAME=smrf VIEW_MACROS="" \
		VIEW_LIBS="$(foreach partition,$(HANDOFF_PARTITIONS),$(HANDOFF_LAYOUT)/abstract/$(partition)_$$corner.lib)" \
		VIEW_LEFS="$(TOP_VIEW_LEFS)" STAGE_DEF=$(HANDOFF_LAYOUT)/smrf/final.def LEVEL_SDC=$(CURDIR)/constraints/smrf.sdc \
		EXTRACT_ARGS="$(PNR_EXTRACT_ARGS)" FLOW_SCRIPTS=$(CURDIR)/flow/scripts PLATFORM_DIR=$(handoff_asap7) \
		$(PNR_SHELL) flow/scripts/abstract.tcl > $(TOP_VIEW_DIR)/smrf_$$corner.log 2>&1 \
		|| { tail -n 5 $(TOP_VIEW_DIR)/smrf_$$corner.log; exit 1; }; \
	done

# SDC by mode: each level's constraints read on its routed netlist and wires in one
# mode and written out resolved. The port budgets count from the register nearest the
# mean clock arrival, which differs by corner, so every mode has one file a corner.
MODE_SDC_DIR = $(HANDOFF_WORK)/sdc
# ASAP7 has one set of wire values, so the slow corner's SPEF serves every corner.
mode_sdc_spef = $(HANDOFF_LAYOUT)/$(1)/final_slow.spef

# $(1) level, $(2) mode, $(3) corner
mode_sdc_run = MODE_SDC_LIBS="$(call handoff_libs,$(1),$(3))" MODE_SDC_NETLIST=$(HANDOFF_LAYOUT)/$(1)/final.v \
	MODE_SDC_TOP=$(1) MODE_SDC_SPEF=$(call mode_sdc_spef,$(1)) MODE_SDC_MODE=$(2) MODE_SDC_SOURCE=constraints/$(1).sdc \
	MODE_SDC_OUT=$(MODE_SDC_DIR)/$(1)_$(2)_$(3).sdc MODE_SDC_CORNER=$(3) MODE_SDC_ARRIVALS=$(MODE_SDC_DIR)/$(1)_$(2)_$(3).csv \
	$(PNR_SHELL) scripts/write_mode_sdc.tcl > $(MODE_SDC_DIR)/$(1)_$(2)_$(3).log 2>&1 \
	|| { tail -n 5 $(MODE_SDC_DIR)/$(1)_$(2)_$(3).log; false; }

.PHONY: mode-sdcs
mode-sdcs:
	rm -rf $(MODE_SDC_DIR)
	mkdir -p $(MODE_SDC_DIR)
	$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
		$(call mode_sdc_run,$(level),$(mode),$(corner)) && ))) true

# Every view of every level, with the pin order that the SM integrator places against
# (edge, order, layer and place of every signal pin)
.PHONY: handoff handoff-views
handoff:
	$(if $(handoff_builds_layout),$(MAKE) --no-print-directory gds)
	$(MAKE) --no-print-directory handoff-views

handoff-views: abstract_top mode-sdcs
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/gds $(HANDOFF_DIR)/netlist $(HANDOFF_DIR)/def $(HANDOFF_DIR)/spef \
		$(HANDOFF_DIR)/lef $(HANDOFF_DIR)/lib $(HANDOFF_DIR)/sdc $(HANDOFF_DIR)/pins
	for level in $(HANDOFF_LEVELS); do \
		from=$(HANDOFF_LAYOUT)/$$level; \
		cp $$from/final.gds $(HANDOFF_DIR)/gds/$$level.gds && \
		cp $$from/final.v $(HANDOFF_DIR)/netlist/$$level.v && \
		cp $$from/final.def $(HANDOFF_DIR)/def/$$level.def && \
		for corner in $(HANDOFF_SPEF_CORNERS); do \
			cp $$from/final_$$corner.spef $(HANDOFF_DIR)/spef/$${level}_$$corner.spef || exit 1; \
		done && \
		for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
			cp $(MODE_SDC_DIR)/$${level}_$${mode}_$$corner.sdc $(HANDOFF_DIR)/sdc/ || exit 1; \
		done; done && \
		python3 scripts/pin_order.py --def $$from/final.def --out $(HANDOFF_DIR)/pins/$$level.csv || exit 1; \
	done
	for level in $(HANDOFF_PARTITIONS); do \
		cp $(HANDOFF_LAYOUT)/abstract/$$level.lef $(HANDOFF_DIR)/lef/ && \
		for corner in $(HANDOFF_CORNERS); do cp $(HANDOFF_LAYOUT)/abstract/$${level}_$$corner.lib $(HANDOFF_DIR)/lib/ || exit 1; done \
		|| exit 1; \
	done
	cp $(TOP_VIEW_DIR)/smrf.lef $(HANDOFF_DIR)/lef/
	for corner in $(HANDOFF_CORNERS); do cp $(TOP_VIEW_DIR)/smrf_$$corner.lib $(HANDOFF_DIR)/lib/ || exit 1; done
	{ echo "level,mode,corner,clock,period_ps,mean_arrival_ps"; cat $(MODE_SDC_DIR)/*_*_*.csv; } > $(HANDOFF_DIR)/sdc/clock_arrival.csv
	cd $(HANDOFF_DIR) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "handoff: $(REVISION) views in $(HANDOFF_DIR)"

# Layout tables of the integration notes, from both revisions' hand-off views. Name the
# layout runs that the views hold, since the tables quote them.
INTEGRATION_RUNS ?=
.PHONY: integration-tables
integration-tables:
	$(if $(INTEGRATION_RUNS),,$(error integration-tables: name the layout runs, INTEGRATION_RUNS="..."))
	python3 scripts/integration_tables.py --base $(BUILD)/handoff/base --final $(BUILD)/handoff/final \
		--runs "$(INTEGRATION_RUNS)" --out doc/integration_layout.rst
