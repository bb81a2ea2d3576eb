# Sign-off: the sign-off command at every level and the project's own checks

-include tools/signoff.mk

SIGNOFF_THREADS ?= 3
SIGNOFF_OWN = $(BUILD)/signoff-own
SIGNOFF_RUNS = $(BUILD)/signoff-runs
CELL_MODELS = $(SIGNOFF_OWN)/cells/cells.v
OWN_DIR = $(abspath $(SIGNOFF_OWN)/$(REVISION))

# The layouts are read from the flow's build folder, or from a still copy of it that
# make signoff-snapshot takes (LAYOUT_ROOT=build/signoff-own/snapshot/REVISION), since the
# flow can rewrite a level while a long check reads it.
LAYOUT_ROOT ?= $(abspath $(BUILD)/$(REVISION))
SIGNOFF_ABSTRACTS = $(LAYOUT_ROOT)/abstract
SNAPSHOT_DIR = $(abspath $(SIGNOFF_OWN))/snapshot/$(REVISION)

.PHONY: signoff-snapshot
signoff-snapshot:
	rm -rf $(SNAPSHOT_DIR).new
	mkdir -p $(SNAPSHOT_DIR).new/abstract
	cp -p $(abspath $(BUILD)/$(REVISION))/abstract/*.lef $(abspath $(BUILD)/$(REVISION))/abstract/*.lib $(SNAPSHOT_DIR).new/abstract/
	for level in smrf_quad smrf_sfu smrf; do \
		mkdir -p $(SNAPSHOT_DIR).new/$$level && \
		cp -p $(addprefix $(abspath $(BUILD)/$(REVISION))/$$level/,synth.v floorplan.def place.def final.def final.gds final.v final.sdc \
			final_slow.spef final_fast.spef) $(SNAPSHOT_DIR).new/$$level/ || exit 1; \
	done
	rm -rf $(SNAPSHOT_DIR)
	mv $(SNAPSHOT_DIR).new $(SNAPSHOT_DIR)
	ls -l --time-style=+%H:%M $(SNAPSHOT_DIR)/*/final.gds

# The checks read the placed databases, with our own netlists and estimated parasitics, until
# the levels are routed; then (CHECK_STAGE=6_final) the flow's final netlists and extracted parasitics.
CHECK_STAGE ?= 3_place
placed = $(filter 3_place,$(CHECK_STAGE))
stage_odb = $(abspath $(BUILD)/$(REVISION)/$(1))/orfs/results/asap7/$(1)/base/$(CHECK_STAGE).odb
stage_netlist = $(if $(placed),$(OWN_DIR)/$(1)/$(CHECK_STAGE).v,$(LAYOUT_ROOT)/$(1)/final.v)
stage_spef = $(if $(placed),$(OWN_DIR)/$(1)/$(CHECK_STAGE).spef,$(LAYOUT_ROOT)/$(1)/final_$(2).spef)

.PHONY: cell-models own-netlists scan-shift scan-shift-bad
.PHONY: $(addprefix own-netlist-,smrf_quad smrf_sfu smrf) $(addprefix scan-shift-,smrf_quad smrf_sfu smrf)

cell-models: $(CELL_MODELS)
$(CELL_MODELS): scripts/cell_models.py
	python3 scripts/cell_models.py --out $@

# netlists and estimated parasitics of the placed levels
ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
corner_libs = $(sort $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_*_LVT_$(1)_nldm_2*.lib*) \
	$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_*_SLVT_$(1)_nldm_2*.lib*)) \
	$(ASAP7_LIB_DIR)/fakeram_256x128.lib $(ASAP7_LIB_DIR)/fakeregfile_64x64.lib
ASAP7_SS_LIBS = $(call corner_libs,SS)
level_libs = $(ASAP7_SS_LIBS) $(if $(filter smrf,$(1)),$(SIGNOFF_ABSTRACTS)/smrf_quad_slow.lib $(SIGNOFF_ABSTRACTS)/smrf_sfu_slow.lib)

own-netlists: $(if $(placed),$(addprefix own-netlist-,smrf_quad smrf_sfu smrf))
$(addprefix own-netlist-,smrf_quad smrf_sfu smrf): own-netlist-%:
	mkdir -p $(OWN_DIR)/$*
	STAGE_ODB=$(call stage_odb,$*) NETLIST=$(call stage_netlist,$*) LEVEL_SPEF=$(call stage_spef,$*) \
		LEVEL_LIBS="$(call level_libs,$*)" PROJECT_DIR=$(CURDIR) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		$(PNR_SHELL) scripts/write_netlist.tcl > $(OWN_DIR)/$*/netlist.log 2>&1 \
		|| { tail -n 5 $(OWN_DIR)/$*/netlist.log; exit 1; }

# Scan shift through every chain: three loads and a flush, checked bit by bit at scan_out.
# At the top the partitions' netlists stand in place, and the reset fan-out registers
# are loaded with 0 and then 1 while the partitions' reset pins must stay high.
scan_args_smrf_quad = --top smrf_quad --chains 8 --netlist $(call stage_netlist,smrf_quad)
scan_args_smrf_sfu = --top smrf_sfu --chains 4 --netlist $(call stage_netlist,smrf_sfu)
scan_args_smrf = --top smrf --chains 40 --netlist $(call stage_netlist,smrf) \
	--netlist $(call stage_netlist,smrf_quad) --netlist $(call stage_netlist,smrf_sfu) \
	--watch 'u_reset.quad_reset_q*' --watch 'u_reset.sfu_reset_q*' \
	$(foreach block,u_quad0 u_quad1 u_quad2 u_quad3 u_sfu,--held-high $(block).rst_n)
scan_sources_smrf = $(call stage_netlist,smrf) $(call stage_netlist,smrf_quad) $(call stage_netlist,smrf_sfu)
scan_sources = $(if $(scan_sources_$(1)),$(scan_sources_$(1)),$(call stage_netlist,$(1)))

# $(1) run folder, $(2) script arguments, $(3) netlists
scan_shift_run = rm -rf $(1) && python3 scripts/scan_shift.py $(2) --out $(1) \
	&& { $(NETLIST_SIM_BUILD) --top-module scan_shift_tb -Mdir $(1)/obj $(CELL_MODELS) \
		model/macros/fakeram_256x128.v model/macros/fakeregfile_64x64.v $(3) $(1)/scan_shift_tb.sv \
		> $(1)/build.log 2>&1 || { tail -n 20 $(1)/build.log; false; }; } \
	&& { $(1)/obj/Vscan_shift_tb > $(1)/run.log 2>&1; status=$$?; grep -e '^SCAN' -e 'Error' $(1)/run.log | head -n 30; \
		[ $$status -eq 0 ] && [ "$$(grep '^SCAN' $(1)/run.log | tail -n 1)" = "SCAN PASS" ]; }

scan-shift: $(addprefix scan-shift-,smrf_quad smrf_sfu smrf)
$(addprefix scan-shift-,smrf_quad smrf_sfu smrf): scan-shift-%: $(CELL_MODELS)
	$(call scan_shift_run,$(OWN_DIR)/$*/scan,$(scan_args_$*),$(call scan_sources,$*))

# the simulation must fail on a chain whose clock gate stays closed in shift
scan-shift-bad: $(CELL_MODELS)
	if ( $(call scan_shift_run,$(SIGNOFF_OWN)/bad/scan,--top shift_bad --chains 2 \
		--netlist tests/cases/scan_bad/netlist.v,tests/cases/scan_bad/netlist.v) ); then \
		echo "scan-shift-bad: the shift simulation passed a chain that cannot shift"; exit 1; fi
	@echo "scan-shift-bad: the shift simulation failed on the bad case, as it must"

# every own check must fail on its bad case
.PHONY: signoff-scripts-bad
signoff-scripts-bad: scan-shift-bad flow-check-bad xcheck-bad targets-bad flat-slack-bad top-ir-bad macro-placement-bad

# Flow check for CI, from each level's routed database and router report, timed with the flow's wire values
# The latest routed database of the level is judged; FLOW_CHECK_STAGE=3_place judges the placement.
# Negative setup or hold slack passes only under a row flow-LEVEL:setup or flow-LEVEL:hold of
# signoff/pending (flow-LEVEL-REVISION:setup for one revision) whose reason begins with a worst
# slack that the level does not fall below ("worst -17.1 ps"), and router markers only under
# flow-LEVEL:markers with a count at least theirs ("count 12"). A row that can't be read fails,
# and so does a row with nothing left to cover, so that it goes before it can hide a later miss.
FLOW_CHECK_STAGE ?= routed
routed_odbs = $(addprefix $(call orfs_dir,$(1))/results/asap7/$(1)/base/,6_final.odb 5_route.odb 5_3_fillcell.odb 5_2_route.odb)
flow_check_odb = $(if $(filter routed,$(FLOW_CHECK_STAGE)),$(firstword $(wildcard $(call routed_odbs,$(1))) no-routed-database),$(call orfs_dir,$(1))/results/asap7/$(1)/base/$(FLOW_CHECK_STAGE).odb)
FLOW_PARASITICS = $(CURDIR)/scripts/flow_parasitics.tcl
orfs_dir = $(abspath $(BUILD)/$(REVISION)/$(1))/orfs

.PHONY: flow-check flow-check-bad $(addprefix flow-check-,smrf_quad smrf_sfu smrf)
flow-check: $(addprefix flow-check-,smrf_quad smrf_sfu smrf)
$(addprefix flow-check-,smrf_quad smrf_sfu smrf): flow-check-%:
	mkdir -p $(OWN_DIR)/$*
	FLOW_LIBS="$(call level_libs,$*)" FLOW_FAST_LIBS="$(call timing_libs,$*,fast)" FLOW_ROUTED=$(if $(filter 3_place,$(FLOW_CHECK_STAGE)),0,1) \
		FLOW_PARASITICS=$(FLOW_PARASITICS) FLOW_SDC=constraints/$*.sdc FLOW_FACTS=$(OWN_DIR)/$*/flow_facts.txt \
		FLOW_ODB=$(call flow_check_odb,$*) \
		$(PNR_SHELL) scripts/check_flow.tcl > $(OWN_DIR)/$*/flow_check.log 2>&1 \
		|| { tail -n 5 $(OWN_DIR)/$*/flow_check.log; exit 1; }
	python3 scripts/check_flow.py --level $* --revision $(REVISION) --facts $(OWN_DIR)/$*/flow_facts.txt \
		--drc $(call orfs_dir,$*)/reports/asap7/$*/base/5_route_drc.rpt \
		$(if $(filter 3_place,$(FLOW_CHECK_STAGE)),--placed)

# The check must fail on a design with one fault of each kind, and on each level of
# pending_rows but the control level (listed), which is clean but for the misses that it lists.
FLOW_BAD = tests/cases/flow_bad
FLOW_BAD_OUT = $(SIGNOFF_OWN)/bad/flow

# Facts of a routed level that is clean but for its setup slack $(1) and the markers of its router report
flow_bad_facts = printf 'FACT %s %s\n' instances 12 macros 0 unmatched 0 clocks_clean 1 unconstrained 0 macros_illegal 0 \
	supply_unconnected 0 grid_VDD joined grid_VSS joined nets_routed 40 nets_unrouted 0 setup_ws_ps $(1) hold_ws_ps 2.5

# $(1) level, $(2) facts, $(3) router report, $(4) pending list, $(5) the miss that the check must print
flow_bad_case = python3 scripts/check_flow.py --level $(1) --facts $(FLOW_BAD_OUT)/$(2) --drc $(3) --pending $(4) \
	> $(FLOW_BAD_OUT)/$(1).log; status=$$?; grep -e MISS -e 'cannot judge' $(FLOW_BAD_OUT)/$(1).log; \
	if [ $$status -eq 0 ]; then echo "flow-check-bad: the flow check passed the case $(1)"; exit 1; fi; \
	grep -q -e '$(5)' $(FLOW_BAD_OUT)/$(1).log || { echo "flow-check-bad: the case $(1) failed, but not on its fault"; exit 1; }

flow-check-bad:
	mkdir -p $(FLOW_BAD_OUT)
	FLOW_LIBS="$(ASAP7_SS_LIBS)" FLOW_FAST_LIBS="$(call corner_libs,FF)" FLOW_ROUTED=0 \
		FLOW_PARASITICS=$(FLOW_PARASITICS) FLOW_SDC=$(FLOW_BAD)/flow_bad.sdc \
		FLOW_FACTS=$(FLOW_BAD_OUT)/flow_facts.txt FLOW_DEF=$(FLOW_BAD)/design.def \
		FLOW_LEFS="$(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_*.lef) $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef" \
		$(PNR_SHELL) scripts/check_flow.tcl > $(FLOW_BAD_OUT)/flow_check.log 2>&1 \
		|| { tail -n 5 $(FLOW_BAD_OUT)/flow_check.log; exit 1; }
	if python3 scripts/check_flow.py --level flow_bad --facts $(FLOW_BAD_OUT)/flow_facts.txt \
		--drc $(FLOW_BAD)/route_drc.rpt --pending $(FLOW_BAD)/pending; then \
		echo "flow-check-bad: the flow check passed a design with faults"; exit 1; fi
	$(call flow_bad_facts,-40.0) > $(FLOW_BAD_OUT)/routed_facts.txt
	$(call flow_bad_facts,-200.0) > $(FLOW_BAD_OUT)/slower_facts.txt
	: > $(FLOW_BAD_OUT)/clean_drc.rpt
	printf 'flow-old  setup -51.9 ps in the form of one row a level\n' > $(FLOW_BAD_OUT)/pending_old
	python3 scripts/check_flow.py --level listed --facts $(FLOW_BAD_OUT)/routed_facts.txt \
		--drc $(FLOW_BAD)/route_drc.rpt --pending $(FLOW_BAD)/pending_rows \
		|| { echo "flow-check-bad: the flow check failed a level whose misses are all listed"; exit 1; }
	@$(call flow_bad_case,unlisted,routed_facts.txt,$(FLOW_BAD)/route_drc.rpt,$(FLOW_BAD)/pending_rows,router markers. not listed)
	@$(call flow_bad_case,more,routed_facts.txt,$(FLOW_BAD)/route_drc.rpt,$(FLOW_BAD)/pending_rows,more than the 1 under flow-more:markers)
	@$(call flow_bad_case,slower,slower_facts.txt,$(FLOW_BAD)/route_drc.rpt,$(FLOW_BAD)/pending_rows,worse than the -51.9 ps under flow-slower:setup)
	@$(call flow_bad_case,stale,routed_facts.txt,$(FLOW_BAD_OUT)/clean_drc.rpt,$(FLOW_BAD)/pending_rows,flow-stale:markers can be removed)
	@$(call flow_bad_case,old,routed_facts.txt,$(FLOW_BAD)/route_drc.rpt,$(FLOW_BAD_OUT)/pending_old,cannot read the row flow-old)
	@echo "flow-check-bad: the flow check failed on every bad case, as it must"

# Timing of each level alone and of the block read flat, every mode at SS and FF.
# A placed stage has no tree, so its clocks stay ideal and no arrivals are measured.
TIMING_MODES = func shift
TIMING_CORNERS = slow fast
corner_code_slow = SS
corner_code_fast = FF
TIMING_PROPAGATED = $(if $(placed),0,1)
# ports whose worst setup path is written out whole (NAME.txt.ports)
TIMING_PORT_PATHS ?=
# what-if cell sizes, pairs of instance and cell; give such a run its own SIGNOFF_OWN
TIMING_RESIZE ?=
timing_libs = $(call corner_libs,$(corner_code_$(2))) \
	$(if $(filter smrf,$(1)),$(SIGNOFF_ABSTRACTS)/smrf_quad_$(2).lib $(SIGNOFF_ABSTRACTS)/smrf_sfu_$(2).lib)
FLAT_NETLISTS = $(call stage_netlist,smrf) $(call stage_netlist,smrf_quad) $(call stage_netlist,smrf_sfu)
flat_spef = - $(call stage_spef,smrf,$(1)) $(foreach quad,u_quad0 u_quad1 u_quad2 u_quad3,$(quad) $(call stage_spef,smrf_quad,$(1))) \
	u_sfu $(call stage_spef,smrf_sfu,$(1))

# $(1) level or flat, $(2) mode, $(3) corner
timing_run = mkdir -p $(OWN_DIR)/timing && rm -f $(OWN_DIR)/timing/$(1)_$(2)_$(3).txt && TIMING_FACTS=$(OWN_DIR)/timing/$(1)_$(2)_$(3).txt TIMING_MODE=$(2) TIMING_CORNER=$(3) \
	TIMING_LIBS="$(if $(filter flat,$(1)),$(call corner_libs,$(corner_code_$(3))),$(call timing_libs,$(1),$(3)))" \
	TIMING_NETLISTS="$(if $(filter flat,$(1)),$(FLAT_NETLISTS),$(call stage_netlist,$(1)))" \
	TIMING_TOP=$(if $(filter flat,$(1)),smrf,$(1)) \
	TIMING_SPEF="$(if $(filter flat,$(1)),$(call flat_spef,$(3)),- $(call stage_spef,$(1),$(3)))" \
	TIMING_SDC=constraints/$(if $(filter flat,$(1)),smrf,$(1)).sdc TIMING_PROPAGATED=$(TIMING_PROPAGATED) \
	TIMING_PORT_PATHS="$(TIMING_PORT_PATHS)" $(if $(TIMING_RESIZE),TIMING_RESIZE='$(TIMING_RESIZE)') \
	$(PNR_SHELL) scripts/timing_facts.tcl > $(OWN_DIR)/timing/$(1)_$(2)_$(3).log 2>&1 \
	|| { tail -n 5 $(OWN_DIR)/timing/$(1)_$(2)_$(3).log; false; }

.PHONY: timing-levels timing-flat $(addprefix timing-,smrf_quad smrf_sfu smrf)
timing-levels: $(addprefix timing-,smrf_quad smrf_sfu smrf)
$(addprefix timing-,smrf_quad smrf_sfu smrf): timing-%:
	$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(call timing_run,$*,$(mode),$(corner)) && )) true

timing-flat:
	$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(call timing_run,flat,$(mode),$(corner)) && )) true

# Four-state run of each level's netlist from X: no control output may be unknown after reset
xcheck_sources = $(if $(filter smrf,$(1)),$(FLAT_NETLISTS),$(call stage_netlist,$(1)))

# $(1) run folder, $(2) top, $(3) the top's netlist, $(4) all netlists
xcheck_run = mkdir -p $(1) && python3 scripts/xcheck_bench.py --top $(2) --netlist $(3) --out $(1)/xcheck_tb.sv \
	&& { $(FOUR_STATE_SIM) --top xcheck_tb $(CELL_MODELS) model/macros/fakeram_256x128.v \
		model/macros/fakeregfile_64x64.v $(4) $(1)/xcheck_tb.sv > $(1)/run.log 2>&1; status=$$?; \
		grep -e '^XCHECK' -e 'ERROR' $(1)/run.log | head -n 20; \
		[ $$status -eq 0 ] && [ "$$(grep '^XCHECK' $(1)/run.log | tail -n 1)" = "XCHECK PASS" ]; }

.PHONY: xcheck xcheck-bad $(addprefix xcheck-,smrf_quad smrf_sfu smrf)
xcheck: $(addprefix xcheck-,smrf_quad smrf_sfu smrf)
$(addprefix xcheck-,smrf_quad smrf_sfu smrf): xcheck-%: $(CELL_MODELS)
	$(call xcheck_run,$(OWN_DIR)/$*/xcheck,$*,$(call stage_netlist,$*),$(call xcheck_sources,$*))

# the run must fail on a valid that no reset reaches
xcheck-bad: $(CELL_MODELS)
	if ( $(call xcheck_run,$(SIGNOFF_OWN)/bad/xcheck,xcheck_bad,tests/cases/xcheck_bad/netlist.v,tests/cases/xcheck_bad/netlist.v) ); then \
		echo "xcheck-bad: the four-state run passed a valid that stays unknown"; exit 1; fi
	@echo "xcheck-bad: the four-state run failed on the bad case, as it must"

# Idle and full-load standard-cell power: the workload runs once on the netlists to find its
# windows, then once for each window, and each window's activity is timed at the typical corner.
POWER_DIR = $(OWN_DIR)/power
POWER_NETLISTS = $(FLAT_NETLISTS)
# The flow extracts no typical corner, so power takes the slow corner's wires.
POWER_SPEF = $(call flat_spef,slow)
POWER_BENCH = -I$(CURDIR)/tb -v $(abspath $(CELL_MODELS)) -v $(CURDIR)/model/macros/fakeram_256x128.v \
	-v $(CURDIR)/model/macros/fakeregfile_64x64.v $(abspath $(POWER_NETLISTS)) $(CURDIR)/model/smrf_model_pkg.sv \
	$(CURDIR)/tb/smrf_tb.sv $(CURDIR)/scripts/power_stop.sv --top smrf_tb --top power_stop \
	+test=workload +period_ns=0.714
figure = $$(sed -n 's/^FIGURE $(1) //p' $(POWER_DIR)/workload.log | tail -n 1)

.PHONY: power power-workload
power-workload: $(CELL_MODELS)
	rm -rf $(POWER_DIR)
	mkdir -p $(POWER_DIR)
	cd $(POWER_DIR) && $(WORKLOAD_SIM) $(POWER_BENCH) > workload.log 2>&1; \
		grep -e '^FIGURE' -e 'BENCH' $(POWER_DIR)/workload.log
	@for name in load_start_ns load_end_ns idle_start_ns idle_end_ns; do \
		grep -q "^FIGURE $$name " $(POWER_DIR)/workload.log || { echo "power: the workload printed no $$name"; exit 1; }; \
	done

# $(1) window name, $(2) start figure, $(3) end figure
power_window = cd $(POWER_DIR) && rm -f $(1).txt $(1).saif $(1)_nets.saif && start_ps=$$(echo "$(call figure,$(2)) * 1000 / 1" | bc) \
	&& $(WORKLOAD_SIM) $(POWER_BENCH) +power_stop_ns=$(call figure,$(3)) \
		$(call activity_args,$(1)_nets.saif,$$start_ps) > $(1).log 2>&1 \
	&& grep -q '^POWER stopped' $(1).log \
	&& cd $(CURDIR) && python3 scripts/saif_pins.py --saif $(POWER_DIR)/$(1)_nets.saif --top smrf --scope smrf_tb/dut \
		$(foreach netlist,$(POWER_NETLISTS),--netlist $(netlist)) --out $(POWER_DIR)/$(1).saif \
	&& POWER_FACTS=$(POWER_DIR)/$(1).txt POWER_WINDOW=$(1) POWER_LIBS="$(call corner_libs,TT)" \
		POWER_NETLISTS="$(POWER_NETLISTS)" POWER_TOP=smrf POWER_SPEF="$(POWER_SPEF)" \
		POWER_SDC=constraints/smrf.sdc POWER_SAIF=$(POWER_DIR)/$(1).saif POWER_SCOPE=smrf_tb/dut \
		POWER_PROPAGATED=$(TIMING_PROPAGATED) \
		$(PNR_SHELL) scripts/power_facts.tcl > $(POWER_DIR)/$(1)_power.log 2>&1 \
	|| { tail -n 5 $(POWER_DIR)/$(1)*.log; false; }

power: power-workload
	$(call power_window,load,load_start_ns,load_end_ns)
	$(call power_window,idle,idle_start_ns,idle_end_ns)
	grep -h -e '^POWER' -e 'total_mw' $(POWER_DIR)/load.txt $(POWER_DIR)/idle.txt

# Targets that the sign-off command does not measure, from the stage's DEFs and the runs above
stage_def = $(LAYOUT_ROOT)/$(1)/$(if $(filter 3_place,$(CHECK_STAGE)),place,final).def
TARGETS_BAD = tests/cases/targets_bad

.PHONY: own-targets targets-bad
own-targets:
	python3 scripts/check_targets.py --revision $(REVISION) \
		$(foreach level,smrf_quad smrf_sfu smrf,--def $(level)=$(call stage_def,$(level))) \
		$(foreach level,smrf_quad smrf_sfu,--start-def $(level)=$(LAYOUT_ROOT)/$(level)/floorplan.def) \
		--lef $(SIGNOFF_ABSTRACTS)/smrf_quad.lef --lef $(SIGNOFF_ABSTRACTS)/smrf_sfu.lef \
		$(foreach level,smrf_quad smrf_sfu smrf flat,--clocks $(level)=$(OWN_DIR)/timing/$(level)_func_slow.txt) \
		--power-load $(POWER_DIR)/load.txt --power-idle $(POWER_DIR)/idle.txt \
		$(foreach sdc,$(wildcard constraints/*.sdc),--sdc $(sdc))

# the check must fail on layouts that miss every target
targets-bad:
	if python3 scripts/check_targets.py --revision base \
		$(foreach level,smrf_quad smrf_sfu smrf,--def $(level)=$(TARGETS_BAD)/$(level).def) \
		$(foreach level,smrf_quad smrf_sfu,--start-def $(level)=$(TARGETS_BAD)/$(level).def) \
		--lef $(TARGETS_BAD)/partitions.lef \
		$(foreach level,smrf_quad smrf_sfu smrf flat,--clocks $(level)=$(TARGETS_BAD)/clocks.txt) \
		--power-load $(TARGETS_BAD)/power_load.txt --power-idle $(TARGETS_BAD)/power_idle.txt \
		--sdc $(TARGETS_BAD)/clock_slew.sdc; then \
		echo "targets-bad: the targets check passed layouts that miss every target"; exit 1; fi
	@echo "targets-bad: the targets check failed on the bad case, as it must"

# make signoff: both revisions from their sources to GDS, the sign-off command at every level
# of both revisions, then the project's own checks on the routed databases. A failing step
# does not stop the others; the summary lists each step's verdict.
SIGNOFF_REVISIONS ?= base final
SIGNOFF_JOBS ?= 3
SIGNOFF_SUMMARY = $(SIGNOFF_RUNS)/summary.txt
signoff_step = { echo "== $(1)"; if $(2); then echo "PASS $(1)" >> $(or $(3),$(SIGNOFF_SUMMARY)); \
	else echo "FAIL $(1)" >> $(or $(3),$(SIGNOFF_SUMMARY)); fi; }

# The whole runs go in rounds, each run at its own core count: the SFU column's two runs
# side by side, then each quadrant run alone, then each top alone. A quadrant's run and a
# top's each hold one process of 16 to 24 GB while they stream and trace the GDS, so two
# of them side by side do not fit the machine's 47 GB (Physical flow, "Whole sign-off
# runs"). The top's levels check reads the partitions' reports, so the tops come last.
SIGNOFF_JOBS_smrf_quad ?= 8
SIGNOFF_JOBS_smrf_sfu ?= 4
SIGNOFF_JOBS_smrf ?= 12
SIGNOFF_ROUNDS ?= smrf_sfu-base+smrf_sfu-final smrf_quad-base smrf_quad-final smrf-base smrf-final
# the layouts are built on more threads than a working build, since no run is beside them
SIGNOFF_BUILD_THREADS ?= 12
# SIGNOFF_ONLY=lock runs a few quick checks in place of the whole runs, to try the schedule
SIGNOFF_ONLY ?=
# layouts of each revision, or still copies of them (LAYOUT_ROOT_base=..., LAYOUT_ROOT_final=...)
layout_root = $(or $(LAYOUT_ROOT_$(1)),$(abspath $(BUILD)/$(1)))

# $(1) level, $(2) revision, $(3) layouts, $(4) cores; a whole run writes its figures to
# runs/signoff.csv
signoff_level_run = signoff run signoff/$(1).toml -D variant=$(2) -D layout=$(3) -j $(4) \
	$(if $(filter final,$(2)),-D start_layout=$(BASE_LAYOUT_ROOT)) \
	$(if $(SIGNOFF_ONLY),--only $(SIGNOFF_ONLY),--record) --out $(SIGNOFF_RUNS)/$(1)-$(2) > $(SIGNOFF_RUNS)/$(1)-$(2).log 2>&1

# a run's level and revision, and the runs of each round that belong to SIGNOFF_REVISIONS
run_level = $(firstword $(subst -, ,$(1)))
run_revision = $(lastword $(subst -, ,$(1)))
round_runs = $(foreach run,$(subst +, ,$(1)),$(if $(filter $(call run_revision,$(run)),$(SIGNOFF_REVISIONS)),$(run)))
SIGNOFF_LEVEL_RUNS = $(foreach round,$(SIGNOFF_ROUNDS),$(call round_runs,$(round)))

.PHONY: signoff signoff-build signoff-levels signoff-levels-side signoff-own $(addprefix signoff-run-,$(SIGNOFF_LEVEL_RUNS))
signoff:
	mkdir -p $(SIGNOFF_RUNS)
	: > $(SIGNOFF_SUMMARY)
	for revision in $(SIGNOFF_REVISIONS); do \
		$(MAKE) --no-print-directory signoff-build REVISION=$$revision \
			PNR_THREADS=$(SIGNOFF_BUILD_THREADS) SYNTH_THREADS=$(SIGNOFF_BUILD_THREADS); \
	done
	$(MAKE) --no-print-directory signoff-levels-side
	for revision in $(SIGNOFF_REVISIONS); do \
		$(MAKE) --no-print-directory signoff-own REVISION=$$revision CHECK_STAGE=6_final; \
	done
	cat $(SIGNOFF_SUMMARY)
	! grep -q '^FAIL' $(SIGNOFF_SUMMARY)

signoff-build:
	$(call signoff_step,synthesis $(REVISION),$(MAKE) --no-print-directory synth)
	$(call signoff_step,layout to GDS $(REVISION),$(MAKE) --no-print-directory gds)

# one revision, one level at a time
signoff-levels:
	mkdir -p $(SIGNOFF_RUNS)
	for level in smrf_quad smrf_sfu smrf; do \
		$(call signoff_step,sign-off $$level $(REVISION),$(call signoff_level_run,$$level,$(REVISION),$(LAYOUT_ROOT),$(SIGNOFF_JOBS))); \
		tail -n 1 $(SIGNOFF_RUNS)/$$level-$(REVISION).log; \
	done

# Every revision's levels in the rounds above. Each run writes its verdict to a file of its own,
# and the summary takes them in a fixed order; a run that left none counts as failed.
signoff-levels-side:
	mkdir -p $(SIGNOFF_RUNS)
	rm -f $(foreach run,$(SIGNOFF_LEVEL_RUNS),$(SIGNOFF_RUNS)/$(run).verdict)
	$(foreach round,$(SIGNOFF_ROUNDS),$(if $(call round_runs,$(round)),\
		$(MAKE) --no-print-directory -j $(words $(call round_runs,$(round))) -O $(addprefix signoff-run-,$(call round_runs,$(round)));))
	for run in $(SIGNOFF_LEVEL_RUNS); do \
		cat $(SIGNOFF_RUNS)/$$run.verdict 2>/dev/null || echo "FAIL sign-off $$run, no verdict"; \
	done >> $(SIGNOFF_SUMMARY)

$(addprefix signoff-run-,$(SIGNOFF_LEVEL_RUNS)): signoff-run-%:
	@date '+%F %T $* started'
	$(call signoff_step,sign-off $(call run_level,$*) $(call run_revision,$*),$(call signoff_level_run,$(call run_level,$*),$(call run_revision,$*),$(call layout_root,$(call run_revision,$*)),$(SIGNOFF_JOBS_$(call run_level,$*))),$(SIGNOFF_RUNS)/$*.verdict)
	tail -n 1 $(SIGNOFF_RUNS)/$*.log
	@date '+%F %T $* ended'

signoff-own: $(CELL_MODELS)
	$(call signoff_step,netlists $(REVISION),$(MAKE) --no-print-directory own-netlists)
	$(call signoff_step,scan shift $(REVISION),$(MAKE) --no-print-directory scan-shift)
	$(call signoff_step,four-state reset $(REVISION),$(MAKE) --no-print-directory xcheck)
	$(call signoff_step,timing of each level $(REVISION),$(MAKE) --no-print-directory timing-levels)
	$(call signoff_step,flat timing $(REVISION),$(MAKE) --no-print-directory timing-flat)
	$(call signoff_step,flat slack $(REVISION),$(MAKE) --no-print-directory flat-slack)
	$(call signoff_step,idle power $(REVISION),$(MAKE) --no-print-directory power)
	$(call signoff_step,targets $(REVISION),$(MAKE) --no-print-directory own-targets)
	$(call signoff_step,top IR drop $(REVISION),$(MAKE) --no-print-directory top-ir)
	$(call signoff_step,flow check $(REVISION),$(MAKE) --no-print-directory flow-check)
	$(call signoff_step,floorplan check $(REVISION),$(MAKE) --no-print-directory check_floorplan)
	$(if $(filter final,$(REVISION)),$(call signoff_step,macro placement against the base $(REVISION),$(MAKE) --no-print-directory macro-placement))

# flat slack: negative setup, negative hold and a missing mode must each fail
.PHONY: flat-slack flat-slack-bad
flat-slack:
	python3 scripts/check_slack.py $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(OWN_DIR)/timing/flat_$(mode)_$(corner).txt))
flat-slack-bad:
	if python3 scripts/check_slack.py $(wildcard tests/cases/slack_bad/*.txt); then \
		echo "flat-slack-bad: the slack check passed negative slack"; exit 1; fi
	@echo "flat-slack-bad: the slack check failed on the bad case, as it must"

# Static IR drop of the top's M5 to M7 grid, each partition's current spread over its own
# M5 supply pins under the M6 straps. It stands in for the sign-off command's ir check at
# the top, which puts a partition's whole current on one terminal at its centre.
IR_TOP_RUN ?= $(SIGNOFF_RUNS)/smrf-$(REVISION)
IR_KIT = --tech-lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	--rc-rules $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules --via-rc $(FLOW_HOME)/platforms/asap7/setRC.tcl
IR_BAD = tests/cases/ir_bad

# $(1) DEF, $(2) report with the partition's power
ir_bad_run = python3 scripts/ir_top.py --def $(1) --lef $(IR_BAD)/partition.lef $(IR_KIT) \
	--partition-power partition=$(IR_BAD)/$(2) --cells $(IR_BAD)/instances.tsv \
	--top-report $(IR_BAD)/top_report.json --limits signoff/smrf.limits.toml

.PHONY: top-ir top-ir-bad
top-ir:
	python3 scripts/ir_top.py --def $(call stage_def,smrf) \
		--lef $(SIGNOFF_ABSTRACTS)/smrf_quad.lef --lef $(SIGNOFF_ABSTRACTS)/smrf_sfu.lef $(IR_KIT) \
		$(foreach level,smrf_quad smrf_sfu,--partition-power $(level)=$(SIGNOFF_RUNS)/$(level)-$(REVISION)/report.json) \
		--cells $(IR_TOP_RUN)/power/instances.tsv --top-report $(IR_TOP_RUN)/report.json \
		--limits signoff/smrf.limits.toml

# The small grid passes as drawn. It must fail with the partition's M5-M6 vias removed,
# and with ten times the partition's current.
top-ir-bad:
	mkdir -p $(SIGNOFF_OWN)/bad/ir
	$(call ir_bad_run,$(IR_BAD)/grid.def,partition_report.json)
	sed '/via5_6/d' $(IR_BAD)/grid.def > $(SIGNOFF_OWN)/bad/ir/no_vias.def
	if $(call ir_bad_run,$(SIGNOFF_OWN)/bad/ir/no_vias.def,partition_report.json); then \
		echo "top-ir-bad: the IR check passed a partition without vias"; exit 1; fi
	$(call ir_bad_run,$(IR_BAD)/grid.def,partition_report_x10.json); \
		if [ $$? -ne 1 ]; then echo "top-ir-bad: the IR check did not fail ten times the current"; exit 1; fi
	@echo "top-ir-bad: the IR check failed on both bad cases, as it must"

# Macro placement of the final revision against the base revision, level by level: every
# bank, FIFO macro and partition keeps its name, place and orientation. The sign-off
# command's frozen check keeps the pins and the outline, but its placement kind also
# covers the standard cells, which the reuse latch moves. make signoff runs it with the
# final revision, after the base revision is laid out. LAYOUT_ROOT_base, or BASE_LAYOUT_ROOT, may name a still
# copy of the base layouts, as LAYOUT_ROOT does for the final ones.
BASE_LAYOUT_ROOT ?= $(call layout_root,base)
macro_cells_smrf_quad = fakeram_256x128
macro_cells_smrf_sfu = fakeregfile_64x64
macro_cells_smrf = smrf_quad smrf_sfu
macro_def = $(1)/$(2)/$(if $(placed),place,final).def
# The SFU column's final layout is the base one byte for byte, which the frozen check
# refuses as its own start (a tool: row), so this step compares its outline, rows and
# pins as well.
macro_boundary_smrf_sfu = --boundary
MACROS_BAD = tests/cases/macros_bad

.PHONY: macro-placement macro-placement-bad $(addprefix macro-placement-,smrf_quad smrf_sfu smrf)
macro-placement: $(addprefix macro-placement-,smrf_quad smrf_sfu smrf)
$(addprefix macro-placement-,smrf_quad smrf_sfu smrf): macro-placement-%:
	python3 scripts/check_macros.py --level $* --base $(call macro_def,$(BASE_LAYOUT_ROOT),$*) \
		--final $(call macro_def,$(LAYOUT_ROOT),$*) $(addprefix --macro ,$(macro_cells_$*)) $(macro_boundary_$*)

# standard cells that move must pass, and one bank moved by a single site or one pin moved
# by a track must fail
macro-placement-bad:
	python3 scripts/check_macros.py --level macros_bad --base $(MACROS_BAD)/base.def \
		--final $(MACROS_BAD)/cells_moved.def --macro fakeram_256x128 --boundary
	if python3 scripts/check_macros.py --level macros_bad --base $(MACROS_BAD)/base.def \
		--final $(MACROS_BAD)/bank_moved.def --macro fakeram_256x128; then \
		echo "macro-placement-bad: the macro check passed a moved bank"; exit 1; fi
	if python3 scripts/check_macros.py --level macros_bad --base $(MACROS_BAD)/base.def \
		--final $(MACROS_BAD)/pin_moved.def --macro fakeram_256x128 --boundary; then \
		echo "macro-placement-bad: the boundary check passed a moved pin"; exit 1; fi
	@echo "macro-placement-bad: the macro check failed on both bad cases, as it must"
