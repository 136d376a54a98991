# trg_top flow settings

export DESIGN_NAME = trg_top
export DESIGN_NICKNAME = trg_top
export PLATFORM = asap7

export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export TOP_FLOW_DIR := $(PROJECT_DIR)/flow/trg_top
export COMMON_FLOW_DIR := $(PROJECT_DIR)/flow/common

# Lane abstract, from the lane's build unless LANE_VIEWS names another copy
LANE_VIEWS ?= $(PROJECT_DIR)/build/trg_lane/views
export LANE_VIEWS

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/rtl/, \
  trg_pkg.sv clock_gate.sv reset_sync.sv clock_reset.sv axi_slave.sv cfg_hub.sv \
  timestamp.sv lane_gather.sv xlane_compare.sv global_sequencer.sv trigger_io.sv trg_top.sv)
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_CANONICALIZE_TCL = $(TOP_FLOW_DIR)/synth_keep.tcl
export ADDITIONAL_LEFS = $(LANE_VIEWS)/trg_lane.lef
export ADDITIONAL_LIBS = $(LANE_VIEWS)/trg_lane_slow.lib

# DFFHQx4 and DFFLQx4 have no scan twin, and the platform's own assignment would drop them from the list.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*

# Constraints and corners
export SDC_FILE = $(TOP_FLOW_DIR)/func.sdc
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LANE_VIEWS)/trg_lane_slow.lib
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LANE_VIEWS)/trg_lane_fast.lib

# Floorplan
export TOP_MARGIN_X = 1.728
export TOP_MARGIN_Y = 1.08
export FEED_ROWS_HEIGHT = 2.16
export LANE_CHANNEL = 10
# Partition pitch grid in database units (0.576 um, common to the M1 to M7 tracks)
export PARTITION_GRID = 576
# The band carries every horizontal wire of the top, since the partitions block M1 to M6. On
# top-final-16's global route (35 um band), the wires crossing a column near the global sequencer
# (x = 400 to 420 um) took 63% of the band's M2 tracks, 62% of M4 and 55% of M6, about 83% of what
# the global router may use there, and the detailed router's first iteration met 25,950
# violations, most of them M2 pin access. With half of M2 and M3 held back the global route
# overflowed at that column (top-final-17). 50 um brings that column to about 43% of M2 and 58%
# of the usable tracks. A 25 um band overflowed with 4,428 hold buffers in (top-final-8).
export BAND_HEIGHT = 50
export CENTRE_PIN_SPAN = 80
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/die_area.tcl
export POST_FLOORPLAN_TCL = $(COMMON_FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/partitions.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW_DIR)/pins.tcl
export MACRO_ROWS_HALO_X = 5.4
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
# The band's rows hold the top's cells at about 21%, but the placer packs them at its centre to the
# target density, and the hold and repair buffers then bring 20 by 5 um windows there to 60 to 77%
# (top-final-9), where detailed routing met 25,519 violations in its first iteration. A lower
# target spreads the centre towards the band's empty ends.
export PLACE_DENSITY = 0.45
# One free site on each side of every cell, in global and in detailed placement (and in the own
# scripts' legalisation after the tree and on the global route). In top-final-15, 20 by 5 um
# windows at the band's centre held 50 to 71% cells after hold repair (x = 220 to 500 um), and the
# router's first iteration met 23,221 violations, most of them on M2 (5,856 end-of-line keep-outs,
# 3,085 shorts): pin access between abutting cells. 2,733 of the 5,333 left after two iterations
# lay between x = 400 and 440 um, where the global sequencer's cells and 182 um2 of hold buffers stand.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export PORT_REGISTER_ROWS = 4
# Gather centre registers: every second row from the band's middle, one column of this width per lane
export CENTRE_REGISTER_ROWS = 8
export CENTRE_REGISTER_PITCH = 12
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/port_registers.tcl
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW_DIR)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(TOP_FLOW_DIR)/release_registers.tcl

# Clock tree, hold repair and the global route's balance (their own stages' settings)
include $(TOP_FLOW_DIR)/clock.mk

# GDS: the lane's own layout goes into the top's
LANE_GDS ?= $(PROJECT_DIR)/build/trg_lane/results/asap7/trg_lane/base/6_final.gds
export ADDITIONAL_GDS = $(LANE_GDS)

# Final report
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/layer_rc.tcl

# Detailed routing: a database after each iteration (make top-route-resume goes on from the last)
export PRE_DETAIL_ROUTE_TCL = $(TOP_FLOW_DIR)/route_snapshots.tcl

# ECO on the routed database
include $(TOP_FLOW_DIR)/eco.mk
