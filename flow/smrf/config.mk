# Top: four quadrants and the SFU column placed from their abstracts
export DESIGN_NAME = smrf
export DESIGN_NICKNAME = smrf
include $(PROJECT_DIR)/flow/common.mk

export ADDITIONAL_LEFS = $(ABSTRACT_DIR)/smrf_quad.lef $(ABSTRACT_DIR)/smrf_sfu.lef
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ABSTRACT_DIR)/smrf_quad_slow.lib $(ABSTRACT_DIR)/smrf_sfu_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ABSTRACT_DIR)/smrf_quad_fast.lib $(ABSTRACT_DIR)/smrf_sfu_fast.lib

export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pins_top.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_top.tcl
export SCAN_CHAINS = clk {36 37 38} ring_clk {39}
export SCAN_FIRST_STAGE = _sync\.first_stage

export PLACE_DENSITY = 0.60
export MAX_ROUTING_LAYER = M7

# clock roots at the foot of the top region
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/top_pre_place.tcl
export CLOCK_ROOT_PATTERN = u_clock_root_*

# clock tree: after it, delay cells bring each partition's registers, by its
# view's clock tree delay, and the top's own registers to the later of the two
export CTS_OFFSET_VIEWS = $(ABSTRACT_DIR)/smrf_quad_slow.lib $(ABSTRACT_DIR)/smrf_sfu_slow.lib
export CTS_OFFSET_CELL = BUFx3_ASAP7_75t_L
export CTS_OFFSET_STEP = 25
# On P21 every partition's inputs missed setup at the top (the lower quadrants'
# scheduler fields by up to 46 ps, the south-edge responses into u_sfu by 19)
# while their outputs kept 87 ps or more and their inputs' hold at FF 15 ps or
# more, which a clock cell gives back at under half its SS delay. Their
# registers are therefore clocked later than the top's: the lower quadrants
# by two cells, the others by one.
export CTS_OFFSET_LATER = u_quad0 25 u_quad2 25 u_quad1 50 u_quad3 50 u_sfu 25

# after global placement: the lower quadrants' scheduler nets are kept from buffering
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/top_post_global_place.tcl

# The lower quadrants' scheduler nets end within a picosecond of the quadrant
# pins' 320 ps slew limit, so repair keeps 10% below every limit.
export SLEW_MARGIN = 10

# The top has few registers, in two groups about 40 ps apart, so the register
# nearest the mean arrival, from which the port budgets count, moves with the
# wires: the routed ECO reads the SDC again once they are extracted.
export SDC_AFTER_EXTRACTION = 1
# Hold repair before routing counted from the earlier pick and padded the
# inputs for it; a hold buffer whose output keeps 20 ps of hold (about twice
# its delay at FF) comes out in the ECO where its path misses setup.
export ECO_HOLD_ROOM = 20
# The top's worst ends start at its input ports, whose buffers the routed
# repair may resize, and no repair has taken one out here.
export ECO_HOLD_PORT_BUFFERS = 0

# routing: the lower quadrants' scheduler nets are widened over the upper ones
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/top_wide_nets.tcl

# the partitions' finished layouts go into the merged GDS
export ADDITIONAL_GDS = $(ABSTRACT_DIR)/../smrf_quad/final.gds $(ABSTRACT_DIR)/../smrf_sfu/final.gds
