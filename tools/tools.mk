# Tool invocations, included by the top Makefile

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
SYNTH_THREADS ?= 4
EQ_WALL_S ?= 3600
ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# RTL of a revision: base reads rtl/, final reads a patched copy
ifeq ($(REVISION),final)
RTL_ROOT := $(BUILD)/final/rtl
else
RTL_ROOT := rtl
endif

sources = $(shell python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(1) \
	| sed -e 's|^rtl/|$(RTL_ROOT)/|')

# FINAL_BASE may name a clean export of a commit's rtl/ when the work tree differs
FINAL_BASE ?= rtl

.PHONY: final-rtl
# The copy is patched aside and replaces the old one only where they differ, so that a
# run that reads the old copy meanwhile never finds it gone.
final-rtl:
	mkdir -p $(BUILD)/final
	work=$$(mktemp -d $(BUILD)/final/.rtl-XXXXXX) || exit 1; \
	trap 'rm -rf "$$work"' EXIT; \
	cp -r $(FINAL_BASE) $$work/rtl || exit 1; \
	for patch in eco/*.patch; do \
		[ -e "$$patch" ] || { echo "final-rtl: no patch in eco/"; exit 1; }; \
		patch -d $$work -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done; \
	if diff -rq $$work/rtl $(BUILD)/final/rtl > /dev/null 2>&1; then \
		echo "final-rtl: $(BUILD)/final/rtl is up to date"; \
	else \
		rm -rf $(BUILD)/final/rtl && mv -T $$work/rtl $(BUILD)/final/rtl; \
	fi

ifeq ($(REVISION),final)
SYNTH_RTL := final-rtl
endif

#----------------------------------------------------------------------------
# Synthesis (gatesyn)
#   make synth-quad synth-sfu synth-top [REVISION=base|final]
#   make synth-quad-trial NUM_COLLECTORS=2
#----------------------------------------------------------------------------

.PHONY: synth synth-quad synth-sfu synth-top synth-quad-trial
synth: synth-quad synth-sfu synth-top

# $(1) top, $(2) output folder, $(3) design JSON, $(4) further words for tools/synth.tcl
define run_gatesyn
	mkdir -p $(2)
	printf '%s\n' $(call sources,$(3)) > $(2)/sources.txt
	set -o pipefail; $(GATESYN) tools/synth.tcl top=$(1) out=$(2) sdc=constraints/$(1).sdc \
		sources=$(2)/sources.txt threads=$(SYNTH_THREADS) $(4) 2>&1 | tee $(2)/synth.log
endef

synth-quad: $(SYNTH_RTL)
	$(call run_gatesyn,smrf_quad,$(BUILD)/$(REVISION)/smrf_quad,designs/base/smrf_quad.json)

synth-sfu: $(SYNTH_RTL)
	$(call run_gatesyn,smrf_sfu,$(BUILD)/$(REVISION)/smrf_sfu,designs/base/smrf_sfu.json)

# The top is built for 75% of the period: at 100% its issue counters' read path met by 1.4 ps
# in synthesis and missed by 126 ps at sign-off, behind the wires between its registers.
SYNTH_AIM_TOP ?= 0.75
synth-top: $(SYNTH_RTL)
	$(call run_gatesyn,smrf,$(BUILD)/$(REVISION)/smrf,designs/base/smrf.json,blackbox=smrf_quad blackbox=smrf_sfu aim=$(SYNTH_AIM_TOP))

NUM_COLLECTORS ?= 2
synth-quad-trial: $(SYNTH_RTL)
	$(call run_gatesyn,smrf_quad,$(BUILD)/trial/smrf_quad_nc$(NUM_COLLECTORS),designs/base/smrf_quad.json,parameter=NUM_COLLECTORS=$(NUM_COLLECTORS))

#----------------------------------------------------------------------------
# Equivalence of each synthesized level with its RTL (eqcheck)
#   make eq-quad eq-sfu eq-top [REVISION=base|final]
# eqcheck refuses links and inputs in its working folder, so it runs in the
# real build folder with its inputs one level below. Scan outputs are taken off
# both sides and scan_en is held at 0.
#----------------------------------------------------------------------------

EQ_LIBS := $(foreach flavour,LVT SLVT,$(ASAP7_LIB)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib \
	$(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(flavour)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_AO_$(flavour)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_OA_$(flavour)_SS_nldm_211120.lib.gz) \
	$(ASAP7_LIB)/fakeram_256x128.lib $(ASAP7_LIB)/fakeregfile_64x64.lib

.PHONY: eq-quad eq-sfu eq-top

# clocks of a level, clk unless named
EQ_CLOCKS = $(or $(EQ_CLOCKS_$(1)),clk)

# The top keeps both partitions as black boxes, compared at their pins. The
# reference is written with them as boxes, and the netlist reads their
# instances as cells of ref.v.boxes.
EQ_REF_ARGS_smrf = --blackbox smrf_quad --blackbox smrf_sfu
# The top's two clocks (clk and ring_clk) need the control rule off. Pulses on
# clocks, clears and wired ports, and the crossings between the two clocks, are
# then not checked by this step.
EQ_CLOCKS_smrf = clk ring_clk
EQ_JOB_smrf = 'control_rule: off'

# $(1) top, $(2) synthesis folder, $(3) design JSON
define run_eqcheck
	rm -rf $(2)/eq
	mkdir -p $(2)/eq/in
	set -o pipefail; $(GATESYN) ref --top $(1) $(foreach lib,$(EQ_LIBS),--lib $(realpath $(lib))) --remove-port scan_out \
		$(EQ_REF_ARGS_$(1)) --findings $(2)/eq/in/findings.txt -o $(2)/eq/in/ref.v $(call sources,$(3)) 2>&1 | tee $(2)/eq/ref.log
	python3 tools/remove_ports.py $(1) scan_out < $(2)/synth.v > $(2)/eq/in/net.v
	cp -r $(2)/hints $(2)/eq/in/hints
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(foreach lib,$(EQ_LIBS),'$(realpath $(lib))')))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(foreach clock,$(EQ_CLOCKS),'$(clock)'))]"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/hints']"; \
	  echo "threads: $(SYNTH_THREADS)"; \
	  echo "budget_wall_s: $(EQ_WALL_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	  $(if $(EQ_JOB_$(1)),printf '%s\n' $(EQ_JOB_$(1));) \
	} > $(2)/eq/job.yaml
	sed -n 's/^# the job needs //p' $(2)/hints/hints.lec >> $(2)/eq/job.yaml
	cd "$$(realpath $(2)/eq)" && $(EQCHECK) --config job.yaml
endef
comma := ,
space := $(subst ,, )

eq-quad:
	$(call run_eqcheck,smrf_quad,$(BUILD)/$(REVISION)/smrf_quad,designs/base/smrf_quad.json)

eq-sfu:
	$(call run_eqcheck,smrf_sfu,$(BUILD)/$(REVISION)/smrf_sfu,designs/base/smrf_sfu.json)

eq-top:
	$(call run_eqcheck,smrf,$(BUILD)/$(REVISION)/smrf,designs/base/smrf.json)

# The top's check must find the difference in a copy of its netlist whose first
# XOR2x2 is an XNOR2x2. Only exit 1 (not equivalent) counts, since a run without
# an answer says nothing of the check.
EQ_BAD = $(BUILD)/$(REVISION)/smrf/eq_bad
.PHONY: eq-top-bad eq-top-bad-run
eq-top-bad:
	rm -rf $(EQ_BAD)
	mkdir -p $(EQ_BAD)
	cp -r $(BUILD)/$(REVISION)/smrf/hints $(EQ_BAD)/hints
	sed -e '0,/^\( *\)XOR2x2_ASAP7_75t_L /s//\1XNOR2x2_ASAP7_75t_L /' $(BUILD)/$(REVISION)/smrf/synth.v > $(EQ_BAD)/synth.v
	! cmp -s $(BUILD)/$(REVISION)/smrf/synth.v $(EQ_BAD)/synth.v \
		|| { echo "eq-top-bad: the netlist has no XOR2x2 to invert"; exit 1; }
	if $(MAKE) --no-print-directory eq-top-bad-run > $(EQ_BAD)/run.log 2>&1; then \
		echo "eq-top-bad: the check passed a top with an inverted gate"; exit 1; fi
	python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["exit_code"] != 1)' $(EQ_BAD)/eq/report.json \
		|| { echo "eq-top-bad: the check ended without finding the difference"; exit 1; }
	@echo "eq-top-bad: the check failed on the bad case, as it must"

eq-top-bad-run:
	$(call run_eqcheck,smrf,$(EQ_BAD),designs/base/smrf.json)

#----------------------------------------------------------------------------
# Place and route (laypnr)
#   PNR_FLOW runs a stage of the stock flow; PNR_SHELL runs one of the flow's
#   own scripts. Both run on PNR_THREADS threads. PNR_FLOW_THREADS and
#   PNR_SHELL_THREADS are the words that carry the count, which the stage
#   keys leave out.
#----------------------------------------------------------------------------

LAYPNR ?= /usr/local/bin/laypnr
PNR_THREADS ?= 4
PNR_FLOW_THREADS = NUM_CORES=$(PNR_THREADS)
PNR_SHELL_THREADS = -threads $(PNR_THREADS)
PNR_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(LAYPNR) $(PNR_FLOW_THREADS)
PNR_SHELL = $(LAYPNR) $(PNR_SHELL_THREADS) -no_splash -exit

# Clock tree: laypnr copies clock gates next to their registers and aims its
# leaves at 50 ps of slew at the slow corner, which keeps the typical corner
# well inside sign-off's 60 ps.
PNR_CTS_ARGS = -clone_clock_gates -max_slew 50
# The partitions' leaves take a clock gate's 64 registers at once, within 80
# um, and their trees are built of the three largest SLVT buffers. The builder
# joins its upper levels in twos, so what a level costs sets the insertion:
# this took the placed final quadrant from 423-448 to 328-362 ps at SS and the
# SFU column from 355-395 to 316-344 ps.
PNR_CTS_ARGS_PARTITION = $(PNR_CTS_ARGS) -sink_clustering_size 64 -sink_clustering_max_diameter 80 \
	-buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
# The quadrant's paths to its edge registers lose about 56 ps at global route
# with these options (runs CQ1 and CQ2), but the routed quadrant meets timing
# after its ECO (crossing runs C5 and C6). The SFU column's credit inputs miss
# hold by 4.2 ps at sign-off with them (S12), and by 16.4 ps in the flow with the
# builder's own leaves on the same constraints (S13).
PNR_CTS_ARGS_smrf_quad = $(PNR_CTS_ARGS_PARTITION)
PNR_CTS_ARGS_smrf_sfu = $(PNR_CTS_ARGS_PARTITION)
# The top's tree is built by the partitions' insertion delays alone: timed, the
# builder read the top's inputs against the ideal clock, since their budgets follow
# the tree only after it, and spent 110 to 170 ps of skew delaying the top's
# registers past the partitions'.
PNR_CTS_ARGS_smrf = $(PNR_CTS_ARGS) -no_timing

# Reports time a routed level even where the router left shorts, which stand
# in the router's report and fail the flow's checks on their own.
PNR_EXTRACT_ARGS = -allow_connection_faults

# ECO on the routed database: laypnr's own repair on extracted wires
PNR_ECO_HOOK = $(CURDIR)/tools/hooks/eco_repair.tcl

# The quadrant's rows start near 30%, so its repairs price area low. At the
# default price the routed quadrant stopped 62 ps short with 32,000 um2 free
# (RSZ-9933).
PNR_ENV_smrf_quad = PNR_AREA_PER_PERIOD=20
