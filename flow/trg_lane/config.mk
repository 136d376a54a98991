# Lane partition flow settings

export DESIGN_NAME = trg_lane
export PLATFORM = asap7

export LANE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export COMMON_FLOW := $(abspath $(LANE_FLOW)/../common)
export PROJECT_ROOT := $(abspath $(LANE_FLOW)/../..)

# Kit macros less the withdrawn shape (fills ADDITIONAL_LEFS and ADDITIONAL_LIBS)
include $(COMMON_FLOW)/kit_macros.mk

# Libraries
# LVT comes first, so that taps, ties and the flow's own buffers are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The typical corner serves only the typical timing view of the abstract.
export TC_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
# The matcher's compare loops unroll past slang's default limit of 4,000.
export SYNTH_SLANG_ARGS = --unroll-limit=100000
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/designs/trg_lane.json))
export SDC_FILE = $(LANE_FLOW)/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1250
# Keep modules above 400 NAND2 equivalents, so that reports count each unit
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 400
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =

# SDC read again after the clock tree, when SDC_FILE is no longer set
export TIMING_SDC = $(SDC_FILE)

# Floorplan
# The outline is 1:2 and a multiple of 2.16 um high, so that rows (0.27 um),
# sites (0.054 um) and the macros' M4 pin tracks (0.048 um) all meet its edges.
export DIE_AREA = 0 0 79.92 159.84
export CORE_AREA = 0 0 79.92 159.84
export FOOTPRINT_TCL = $(LANE_FLOW)/pins.tcl
# Drop the rows on the die's south and north edges, then swap every DFFHQN or DFFLQN for the LVT SDFH or SDFL of its drive, SE on port scan_en
export POST_FLOORPLAN_TCL = $(LANE_FLOW)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(LANE_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(LANE_FLOW)/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.55
# Scan stitch: each scan_in[k] that drives nothing to scan_out[k] by location, buffered (HOLD_BUF_CELL) at the pins
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW)/scan_stitch.tcl

# Clock tree
export PRE_CTS_TCL = $(LANE_FLOW)/clock.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LANE_FLOW)/repair.tcl
# Repair hold to 20 ps: run lane-final-2 repaired to 10 ps in the flow and missed by 0.3 ps at sign-off
export HOLD_SLACK_MARGIN = 20
