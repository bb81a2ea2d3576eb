# SFU partition: a column of 16 FIFO macros between the quadrant rows
export DESIGN_NAME = smrf_sfu
export DESIGN_NICKNAME = smrf_sfu
include $(PROJECT_DIR)/flow/common.mk

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pins_sfu.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_partition.tcl
export SCAN_CHAINS = clk {0 1 2 3}
export CTS_LEAD_MACROS = fakeregfile_64x64

export PLACE_DENSITY = 0.45

# The wakes are decoded from the response tag at the south edge in the cycle it
# arrives, so their registers stay beside the tag's pins and the 400 um to their
# own pins on the north edge runs in the output's outside budget.
export PORT_REGISTERS_SKIP = q*_res_wake
export MAX_ROUTING_LAYER = M5

# Sign-off reads the column's setup about 3 ps worse than the routed ECO's
# extraction, and S15 missed by 0.1 ps through three hold buffers on the
# response tag, so hold buffers on paths within 6 ps of setup come out where
# their hold keeps 40 ps without them.
export ECO_SETUP_ROOM = 6

# before global placement: port registers, and the result credits at the south end
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/sfu_pre_place.tcl
