# Settings shared by every level, by stage of the flow

export PLATFORM = asap7
export FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts
export FLOORPLAN_TCL = $(FLOORPLAN_DIR)/$(DESIGN_NAME).tcl
export LEVEL_SDC = $(PROJECT_DIR)/constraints/$(DESIGN_NAME).sdc
export SDC_FILE = $(LEVEL_SDC)

# libraries: LVT first, as in synthesis, then SLVT
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/parasitics.tcl

# floorplan: outline from the generator, pins and macros from the level's scripts
include $(FLOORPLAN_DIR)/$(DESIGN_NAME).mk
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MACRO_PLACE_HALO = 2 2
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export SCAN_EN_PORT = scan_en
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_FIRST_STAGE =

# placement: port registers held at their pins, timing-driven, chains stitched by the cells' places once it is done
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/port_registers.tcl
export PORT_REGISTERS_MAX = 1
export PORT_REGISTERS_SKIP =
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/post_global_place.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100

# clock tree: sinks counted before it, memories lifted a level once it is built, then the SDC is read again and timing repaired in a stage of its own
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/clock_sinks.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_LEAD_MACROS =
export HOLD_SLACK_MARGIN = 10

# routing
export MIN_ROUTING_LAYER = M2
export SKIP_REPORT_METRICS = 1
# The global route keeps its last overflow and leaves it to the detailed router,
# which then decides; the overflow stands in the stage's log.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose

# finish: the memories have no layout, so the merge lets their cells stay empty
export GDS_ALLOW_EMPTY = fake.*
