# Quadrant partition: 16 banks in two rows of four lane columns
export DESIGN_NAME = smrf_quad
export DESIGN_NICKNAME = smrf_quad
include $(PROJECT_DIR)/flow/common.mk

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pins_quad.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_partition.tcl
export SCAN_CHAINS = clk {0 1 2 3 4 5 6 7}
export CTS_LEAD_MACROS = fakeram_256x128

export PLACE_DENSITY = 0.70

# The ready registers behind op_valid and op_unit are held at the scheduler pins
# with the port registers, since the quadrant keeps little of the cycle for them.
export PORT_REGISTERS_LOGIC = op_valid op_unit
export PORT_REGISTERS_LOGIC_MAX = 6

# The chains are stitched to the scan inputs after port buffering, and in Q15
# one scan input of each revision reached its first scan flop unbuffered.
export PORT_BUFFERS_AFTER_STITCH = 1

export MAX_ROUTING_LAYER = M5

# Hold repair before routing left four hold buffers on op_src0[0] (Q18, base),
# whose hold at FF keeps 27 ps, while the path missed setup by 1.5 ps. In the
# routed ECO a hold buffer on a path within 3 ps of setup comes out where its
# output keeps 25 ps of hold, about two of its own delays at FF.
export ECO_SETUP_ROOM = 3
export ECO_HOLD_ROOM = 25

# Lane regions: LANE_REGIONS names a file of cells and their lanes (scripts/cut_count.py --labels)
ifneq ($(LANE_REGIONS),)
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/lane_regions.tcl
export LANE_REGION_SHARE ?= 20
endif
