# Physical flow, level by level: floorplan, place, cts, grt, droute, route, eco, finish and gds, each as STAGE_LEVEL

FLOW_LEVELS := smrf_quad smrf_sfu smrf
FLOW_PARTITIONS := smrf_quad smrf_sfu
FLOORPLAN_DIR = $(abspath $(BUILD)/$(REVISION)/floorplan)
ABSTRACT_DIR = $(abspath $(BUILD)/$(REVISION)/abstract)
level_dir = $(abspath $(BUILD)/$(REVISION)/$(1))
results_dir = $(call level_dir,$(1))/orfs/results/asap7/$(1)/base

# DFFHQx4 has no scan twin, so no step may bring it back. Clock gates stay
# free, so that the tree builder may size and copy them.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7*

flow_args = DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(call level_dir,$(1))/orfs \
	PROJECT_DIR=$(CURDIR) FLOORPLAN_DIR=$(FLOORPLAN_DIR) ABSTRACT_DIR=$(ABSTRACT_DIR) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'$(if $(PNR_ENV_$(1)), $(PNR_ENV_$(1)))

export_stage = STAGE_ODB=$(call results_dir,$(1))/$(2).odb OUT_PREFIX=$(call level_dir,$(1))/$(3) \
	$(PNR_SHELL) flow/scripts/export_def.tcl > $(call level_dir,$(1))/$(3)_export.log

# A stage runs again only when the content of its inputs or its command changes.
# The thread count stays out of the key, because every stage gives the same result on
# any count (Physical flow, "Repeatable layouts").
# $(1) level, $(2) stage, $(3) inputs, $(4) outputs, then the command
run_stage = python3 flow/stage.py --dir $(call level_dir,$(1)) --stage $(2) \
	'--untracked=$(PNR_FLOW_THREADS)' '--untracked=$(PNR_SHELL_THREADS)' --inputs $(3) --outputs $(4) --
# the top's stages time the partitions by their views, so a new view redoes them; the
# views are named, not found, so that a clean tree records them before they are made
level_inputs = $(CURDIR)/flow/$(1)/config.mk $(CURDIR)/flow/common.mk $(CURDIR)/constraints/$(1).sdc \
	$(if $(filter smrf,$(1)),$(partition_views))
partition_views = $(foreach partition,$(FLOW_PARTITIONS),$(call abstract_views,$(partition)))
stage_log = $(call level_dir,$(1))/logs/$(2).log

.PHONY: floorplan place route eco finish gds sizes check_floorplan check_floorplan_bad abstracts
.PHONY: $(foreach stage,floorplan place cts grt droute route eco finish gds,$(addprefix $(stage)_,$(FLOW_LEVELS)))
.PHONY: $(addprefix abstract_,$(FLOW_PARTITIONS))

# the top is placed from the partitions' abstracts, so the levels run in order
floorplan: $(addprefix floorplan_,$(FLOW_LEVELS))
place: place_smrf_quad place_smrf_sfu
	$(MAKE) abstracts ABSTRACT_STAGE=3_place
	$(MAKE) place_smrf ABSTRACT_STAGE=3_place
abstracts: $(addprefix abstract_,$(FLOW_PARTITIONS))

# Routing takes every level through its ECO, the partitions first, because the
# top is timed by views of the finished partitions.
route: eco_smrf_quad eco_smrf_sfu
	$(MAKE) abstracts
	$(MAKE) eco_smrf
gds: route
	$(MAKE) gds_smrf_quad gds_smrf_sfu
	$(MAKE) gds_smrf

# FLOORPLAN_ARGS picks another arrangement or outline (flow/floorplan.py --help)
sizes:
	python3 flow/floorplan.py --build $(BUILD) --out $(FLOORPLAN_DIR) $(FLOORPLAN_ARGS)

FLOORPLAN_SCRIPTS = macros.tcl pin_plan.tcl pins_quad.tcl pins_sfu.tcl pins_top.tcl pdn_partition.tcl pdn_top.tcl \
	scan_swap.tcl parasitics.tcl
PLACE_SCRIPTS = port_registers.tcl top_pre_place.tcl post_global_place.tcl scan_stitch.tcl \
	release_port_registers.tcl port_buffers.tcl parasitics.tcl
PLACE_SCRIPTS_smrf_sfu = sfu_pre_place.tcl
PLACE_SCRIPTS_smrf = top_post_global_place.tcl top_crossing_nets.tcl

$(addprefix floorplan_,$(FLOW_LEVELS)): floorplan_%: sizes
	mkdir -p $(call results_dir,$*) $(call level_dir,$*)/logs
	$(call run_stage,$*,floorplan,$(call level_inputs,$*) $(abspath $(BUILD)/$(REVISION)/$*/synth.v) \
		$(wildcard $(FLOORPLAN_DIR)/$*.*) $(addprefix $(CURDIR)/flow/scripts/,$(FLOORPLAN_SCRIPTS)) \
		$(if $(filter smrf,$*),$(addprefix $(ABSTRACT_DIR)/,$(addsuffix .lef,$(FLOW_PARTITIONS)))),\
		$(call results_dir,$*)/2_floorplan.odb) \
		bash -c "cp $(BUILD)/$(REVISION)/$*/synth.v $(call results_dir,$*)/1_2_yosys.v && \
		cp constraints/$*.sdc $(call results_dir,$*)/1_2_yosys.sdc && \
		$(PNR_FLOW) $(call flow_args,$*) do-1_synth do-floorplan > $(call stage_log,$*,floorplan) 2>&1"
	$(call export_stage,$*,2_floorplan,floorplan)

# placement ends with setup repair on the placed cells, which the later stages start from
$(addprefix place_,$(FLOW_LEVELS)): place_%: floorplan_%
	$(call run_stage,$*,place,$(call level_inputs,$*) $(call results_dir,$*)/2_floorplan.odb \
		$(addprefix $(CURDIR)/flow/scripts/,$(PLACE_SCRIPTS) $(PLACE_SCRIPTS_$*)) \
		$(if $(and $(filter smrf_quad,$*),$(LANE_REGIONS)),$(CURDIR)/flow/scripts/lane_regions.tcl $(LANE_REGIONS)),\
		$(call results_dir,$*)/3_place.odb) \
		bash -c "$(PNR_FLOW) $(call flow_args,$*) do-place do-3_6_place_repair_timing > $(call stage_log,$*,place) 2>&1 && \
		cp $(call results_dir,$*)/3_6_place_repair_timing.odb $(call results_dir,$*)/3_place.odb"
	$(call export_stage,$*,3_place,place)

# Stages after placement, each from the database of the one before. A hook or
# script of ORFS reads and writes the results folder, and a stage of our own
# runs there through the flow's run target.
run_script = $(PNR_FLOW) $(call flow_args,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/$(2).tcl \
	RUN_LOG_NAME_STEM=$(2) ECO_REPAIR_TCL=$(PNR_ECO_HOOK) EXTRACT_ARGS='$(PNR_EXTRACT_ARGS)'
# the tree builder's options: the level's own where it has them
cts_args = $(or $(PNR_CTS_ARGS_$(1)),$(PNR_CTS_ARGS))
stage_scripts = $(addprefix $(CURDIR)/flow/scripts/,load_stage.tcl $(1))

$(addprefix cts_,$(FLOW_LEVELS)): cts_%: place_%
	$(call run_stage,$*,cts,$(call level_inputs,$*) $(call results_dir,$*)/3_place.odb \
		$(call stage_scripts,clock_sinks.tcl cts_post.tcl cts_offset.tcl),$(call results_dir,$*)/4_1_cts.odb) \
		bash -c "$(PNR_FLOW) $(call flow_args,$*) $(if $(call cts_args,$*),CTS_ARGS='$(call cts_args,$*)') do-4_1_cts \
		> $(call stage_log,$*,cts) 2>&1"
	$(call run_stage,$*,cts_repair,$(call level_inputs,$*) $(call results_dir,$*)/4_1_cts.odb \
		$(call stage_scripts,cts_repair.tcl clock_report.tcl),$(call results_dir,$*)/4_cts.odb) \
		bash -c "$(call run_script,$*,cts_repair) > $(call stage_log,$*,cts_repair) 2>&1"

$(addprefix grt_,$(FLOW_LEVELS)): grt_%: cts_%
	$(call run_stage,$*,grt,$(call level_inputs,$*) $(call results_dir,$*)/4_cts.odb \
		$(if $(filter smrf,$*),$(CURDIR)/flow/scripts/top_wide_nets.tcl),$(call results_dir,$*)/5_1_grt.odb) \
		bash -c "$(PNR_FLOW) $(call flow_args,$*) do-5_1_grt > $(call stage_log,$*,grt) 2>&1"
	$(call run_stage,$*,antenna,$(call level_inputs,$*) $(call results_dir,$*)/5_1_grt.odb \
		$(call stage_scripts,antenna.tcl),$(call results_dir,$*)/5_1_antenna.odb) \
		bash -c "$(call run_script,$*,antenna) > $(call stage_log,$*,antenna) 2>&1"

# setup and hold on the global route's wire estimates, for trials judged there
.PHONY: $(addprefix grt_report_,$(FLOW_LEVELS))
$(addprefix grt_report_,$(FLOW_LEVELS)): grt_report_%:
	$(call run_script,$*,grt_report) > $(call level_dir,$*)/grt_report.log 2>&1

$(addprefix droute_,$(FLOW_LEVELS)): droute_%: grt_%
	$(call run_stage,$*,droute,$(call level_inputs,$*) $(call results_dir,$*)/5_1_antenna.odb \
		$(call stage_scripts,droute.tcl),$(call results_dir,$*)/5_2_route.odb) \
		bash -c "$(call run_script,$*,droute) > $(call stage_log,$*,droute) 2>&1"

# route_LEVEL ends with the routed database and its timing at both corners
$(addprefix route_,$(FLOW_LEVELS)): route_%: droute_%
	$(call route_report,$*,5_2_route,route,5_4_route_report)

# A level may name partition input pins that take a hold cell each in the ECO,
# for one revision (flow/LEVEL/eco_hold_pins_REVISION.txt).
eco_hold_pins = $(wildcard $(CURDIR)/flow/$(1)/eco_hold_pins_$(REVISION).txt)
$(addprefix eco_,$(FLOW_LEVELS)): eco_%: route_%
	$(call run_stage,$*,eco,$(call level_inputs,$*) $(call results_dir,$*)/5_2_route.odb $(PNR_ECO_HOOK) \
		$(call stage_scripts,eco.tcl eco_skew.tcl) $(call eco_hold_pins,$*),$(call results_dir,$*)/5_route.odb) \
		bash -c "$(call run_script,$*,eco) $(if $(call eco_hold_pins,$*),ECO_HOLD_PINS=$(call eco_hold_pins,$*)) \
		> $(call stage_log,$*,eco) 2>&1"
	$(call route_report,$*,5_2_eco,eco,5_5_eco_report)

$(addprefix finish_,$(FLOW_LEVELS)): finish_%: eco_%
	$(call run_stage,$*,fill,$(call level_inputs,$*) $(call results_dir,$*)/5_route.odb \
		$(call stage_scripts,fill.tcl),$(call results_dir,$*)/5_3_fillcell.odb) \
		bash -c "$(call run_script,$*,fill) > $(call stage_log,$*,fill) 2>&1"
	$(call run_stage,$*,final,$(call level_inputs,$*) $(call results_dir,$*)/5_3_fillcell.odb \
		$(call stage_scripts,final.tcl),$(call results_dir,$*)/6_final.odb $(call results_dir,$*)/6_final.def) \
		bash -c "$(call run_script,$*,final) > $(call stage_log,$*,final) 2>&1"
	for kind in odb def v sdc; do cp $(call results_dir,$*)/6_final.$$kind $(call level_dir,$*)/final.$$kind; done
	for corner in $(CORNERS_ALL); do cp $(call results_dir,$*)/6_final_$$corner.spef $(call level_dir,$*)/final_$$corner.spef; done

# The merge stamps the library and every structure with the time it ran, so the stamps
# are set to a fixed time after it, and a GDS made again from the same layout is the same
# file, byte for byte.
$(addprefix gds_,$(FLOW_LEVELS)): gds_%: finish_%
	$(call run_stage,$*,gds,$(call results_dir,$*)/6_final.def $(call level_inputs,$*) $(CURDIR)/flow/gds_stamps.py \
		$(if $(filter smrf,$*),$(call level_dir,smrf_quad)/final.gds $(call level_dir,smrf_sfu)/final.gds),\
		$(call results_dir,$*)/6_final.gds) \
		bash -c "$(PNR_FLOW) $(call flow_args,$*) do-gds > $(call stage_log,$*,gds) 2>&1 && \
		python3 flow/gds_stamps.py $(call results_dir,$*)/6_final.gds >> $(call stage_log,$*,gds) 2>&1"
	cp $(call results_dir,$*)/6_final.gds $(call level_dir,$*)/final.gds

CORNERS_ALL = slow fast

# timing of a routed stage at both corners, with its clock arrivals; its worst
# slacks go into the flow's metrics under the name $(4)
route_report = $(call run_stage,$(1),$(3)_report,$(call results_dir,$(1))/$(2).odb $(call level_inputs,$(1)) \
	$(call stage_scripts,route_report.tcl clock_report.tcl),$(call level_dir,$(1))/$(3).setup.txt) \
	bash -c "$(call run_script,$(1),route_report) REPORT_STAGE=$(2) REPORT_PREFIX=$(call level_dir,$(1))/$(3) \
		REPORT_METRICS=$(4) > $(call level_dir,$(1))/$(3)_report.log 2>&1"

floorplan_smrf: abstracts

# Abstracts of the partitions: LEF and a timing view a corner, each corner in a
# session of its own so that the fast view keeps its own clock-to-output. They
# come from the finished partition (ECO stage, extracted wires), or with
# ABSTRACT_STAGE=3_place from the placed one.
ABSTRACT_STAGE ?= 5_2_eco
abstract_views = $(ABSTRACT_DIR)/$(1).lef $(foreach corner,slow typical fast,$(ABSTRACT_DIR)/$(1)_$(corner).lib)
$(addprefix abstract_,$(FLOW_PARTITIONS)): abstract_%:
	mkdir -p $(ABSTRACT_DIR)
	$(call run_stage,$*,abstract,$(call results_dir,$*)/$(ABSTRACT_STAGE).odb $(CURDIR)/constraints/$*.sdc \
		$(CURDIR)/flow/scripts/abstract.tcl $(CURDIR)/flow/scripts/parasitics.tcl,$(call abstract_views,$*)) \
		bash -c 'for corner in slow typical fast; do \
		VIEW_CORNER=$$corner VIEW_DIR=$(ABSTRACT_DIR) DESIGN_NAME=$* \
		VIEW_MACROS="$(if $(filter smrf_quad,$*),fakeram_256x128,fakeregfile_64x64)" \
		STAGE_ODB=$(call results_dir,$*)/$(ABSTRACT_STAGE).odb LEVEL_SDC=$(CURDIR)/constraints/$*.sdc \
		EXTRACT_ARGS="$(PNR_EXTRACT_ARGS)" \
		FLOW_SCRIPTS=$(CURDIR)/flow/scripts PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		$(PNR_SHELL) flow/scripts/abstract.tcl > $(ABSTRACT_DIR)/$*_$$corner.log || exit 1; \
		done'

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

# Pictures for the records and the README, drawn from a stage's DEF into
# runs/images: make pictures PICTURE_STAGE=place or final
PICTURE_STAGE ?= final
picture_resolution = $(if $(filter smrf,$(1)),0.6,0.4)
picture_revision = $(if $(filter final,$(REVISION)),-final_revision)
.PHONY: pictures $(addprefix picture_,$(FLOW_LEVELS))
pictures: $(addprefix picture_,$(FLOW_LEVELS))
$(addprefix picture_,$(FLOW_LEVELS)): picture_%:
	mkdir -p runs/images
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PICTURE_LEFS="$(call report_lefs,$*)" \
		PICTURE_DEF=$(call level_dir,$*)/$(PICTURE_STAGE).def PICTURE_RESOLUTION=$(call picture_resolution,$*) \
		PICTURE_PNG=$(CURDIR)/runs/images/$*$(picture_revision)_$(PICTURE_STAGE).png \
		openroad -no_splash -exit flow/scripts/picture.tcl > $(call level_dir,$*)/picture_$(PICTURE_STAGE).log
