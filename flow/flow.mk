# Physical flow through placement, level by level: make floorplan_LEVEL, place_LEVEL, or floorplan and place for all

FLOW_LEVELS := smrf_quad smrf_sfu smrf
FLOW_PARTITIONS := smrf_quad smrf_sfu
FLOORPLAN_DIR = $(abspath $(BUILD)/$(REVISION)/floorplan)
ABSTRACT_DIR = $(abspath $(BUILD)/$(REVISION)/abstract)
level_dir = $(abspath $(BUILD)/$(REVISION)/$(1))
results_dir = $(call level_dir,$(1))/orfs/results/asap7/$(1)/base

# DFFHQx4 has no scan twin, so no step may bring it back.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

flow_args = DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(call level_dir,$(1))/orfs \
	PROJECT_DIR=$(CURDIR) FLOORPLAN_DIR=$(FLOORPLAN_DIR) ABSTRACT_DIR=$(ABSTRACT_DIR) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

export_stage = STAGE_ODB=$(call results_dir,$(1))/$(2).odb OUT_PREFIX=$(call level_dir,$(1))/$(3) \
	$(PNR_SHELL) flow/scripts/export_def.tcl > $(call level_dir,$(1))/$(3)_export.log

.PHONY: floorplan place sizes check_floorplan check_floorplan_bad abstracts
.PHONY: $(addprefix floorplan_,$(FLOW_LEVELS)) $(addprefix place_,$(FLOW_LEVELS)) $(addprefix abstract_,$(FLOW_PARTITIONS))

# the top is placed from the partitions' abstracts, so the levels run in order
floorplan: $(addprefix floorplan_,$(FLOW_LEVELS))
place: place_smrf_quad place_smrf_sfu
	$(MAKE) abstracts
	$(MAKE) place_smrf
abstracts: $(addprefix abstract_,$(FLOW_PARTITIONS))

sizes:
	python3 flow/floorplan.py --build $(BUILD) --out $(FLOORPLAN_DIR)

$(addprefix floorplan_,$(FLOW_LEVELS)): floorplan_%: sizes
	mkdir -p $(call results_dir,$*)
	cp $(BUILD)/$(REVISION)/$*/synth.v $(call results_dir,$*)/1_2_yosys.v
	cp constraints/$*.sdc $(call results_dir,$*)/1_2_yosys.sdc
	$(PNR_FLOW) $(call flow_args,$*) do-1_synth do-floorplan
	$(call export_stage,$*,2_floorplan,floorplan)

# placement ends with setup repair on the placed cells, which the later stages start from
$(addprefix place_,$(FLOW_LEVELS)): place_%: floorplan_%
	$(PNR_FLOW) $(call flow_args,$*) do-place do-3_6_place_repair_timing
	cp $(call results_dir,$*)/3_6_place_repair_timing.odb $(call results_dir,$*)/3_place.odb
	$(call export_stage,$*,3_place,place)

floorplan_smrf: abstracts

# timing views in one session a corner, so the fast view keeps its own clock-to-output;
# they read the placed partition, so place_LEVEL comes first
$(addprefix abstract_,$(FLOW_PARTITIONS)): abstract_%:
	mkdir -p $(ABSTRACT_DIR)
	for corner in slow typical fast; do \
		VIEW_CORNER=$$corner VIEW_DIR=$(ABSTRACT_DIR) DESIGN_NAME=$* \
		VIEW_MACROS="$(if $(filter smrf_quad,$*),fakeram_256x128,fakeregfile_64x64)" \
		STAGE_ODB=$(call results_dir,$*)/3_place.odb LEVEL_SDC=$(CURDIR)/constraints/$*.sdc \
		FLOW_SCRIPTS=$(CURDIR)/flow/scripts PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		$(PNR_SHELL) flow/scripts/abstract.tcl > $(ABSTRACT_DIR)/$*_$$corner.log || exit 1; \
	done

# placed design against the floorplan and scan targets
check_floorplan:
	for level in $(FLOW_PARTITIONS); do \
		python3 scripts/check_floorplan.py --level $$level --def $(abspath $(BUILD)/$(REVISION))/$$level/place.def \
			--start-def $(abspath $(BUILD)/$(REVISION))/$$level/floorplan.def \
			--config flow/$$level/config.mk --common flow/common.mk || exit 1; \
	done
	python3 scripts/check_floorplan.py --level smrf --def $(call level_dir,smrf)/place.def \
		--config flow/smrf/config.mk --common flow/common.mk \
		--lef $(ABSTRACT_DIR)/smrf_quad.lef --lef $(ABSTRACT_DIR)/smrf_sfu.lef

# the check must reject a floorplan that breaks its rules
check_floorplan_bad:
	if python3 scripts/check_floorplan.py --level smrf_quad --def tests/cases/floorplan_bad/place.def \
		--config tests/cases/floorplan_bad/config.mk; then \
		echo "check_floorplan passed a bad floorplan"; exit 1; fi

# worst paths at the slow corner, global-route congestion and a picture of the placed level
PLATFORM_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef
report_libs = $(if $(filter smrf_quad,$(1)),$(PLATFORM_LIB)/fakeram_256x128.lib,$(if $(filter smrf_sfu,$(1)),$(PLATFORM_LIB)/fakeregfile_64x64.lib,$(ABSTRACT_DIR)/smrf_quad_slow.lib $(ABSTRACT_DIR)/smrf_sfu_slow.lib))
report_lefs = $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(if $(filter smrf_quad,$(1)),$(PLATFORM_LEF)/fakeram_256x128.lef,$(if $(filter smrf_sfu,$(1)),$(PLATFORM_LEF)/fakeregfile_64x64.lef,$(ABSTRACT_DIR)/smrf_quad.lef $(ABSTRACT_DIR)/smrf_sfu.lef))
report_layers = $(if $(filter smrf,$(1)),M2-M7,M2-M5)

.PHONY: $(addprefix report_,$(FLOW_LEVELS))
$(addprefix report_,$(FLOW_LEVELS)): report_%:
	STAGE_ODB=$(call results_dir,$*)/3_place.odb REPORT_PREFIX=$(call level_dir,$*)/place \
		REPORT_LIBS="$(call report_libs,$*)" LEVEL_SDC=$(CURDIR)/constraints/$*.sdc SCAN_EN_PORT=scan_en \
		FLOW_SCRIPTS=$(CURDIR)/flow/scripts PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 ROUTE_LAYERS=$(call report_layers,$*) \
		$(PNR_SHELL) flow/scripts/place_report.tcl > $(call level_dir,$*)/place_report.log
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PICTURE_LEFS="$(call report_lefs,$*)" \
		PICTURE_DEF=$(call level_dir,$*)/place.def PICTURE_RESOLUTION=0.25 PICTURE_PNG=$(call level_dir,$*)/place.png \
		openroad -no_splash -exit flow/scripts/picture.tcl > $(call level_dir,$*)/picture.log
