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

# Clock tree
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/clock.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
# Leave out the insertion delays: the tree builder would pad the clock gates' branches with
# delay buffers. The gates and partitions are hung on the register tree after it is built.
# Leaf clusters of at most 10 sinks within 20 um: with the builder's own sizes the free-running
# registers spread over 301 to 341 ps at FF (5th to 95th percentile) and the global sequencer's
# table-read registers up to 356.5 ps, which set hold against setup there; with these, 313 to 333
# ps and at most 342.4 ps (runs top-cluster-1 and -2, on top-final-10's placement)
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 10 -sink_clustering_max_diameter 20 -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} -no_insertion_delay
# Partition trunk and taps: a buffer every 60 um along the band, and taps padded one tap buffer
# a pass (25 to 35 ps each at the slow corner, read in the scratch run top-dev-cts) while the
# partition's pin is more than half a step before the target
export CLOCK_TRUNK_CELL = BUFx16f_ASAP7_75t_L
export CLOCK_TRUNK_PITCH = 60
export CLOCK_TAP_CELL = BUFx4_ASAP7_75t_L
# The partitions' registers sat 60 to 70 ps earlier against the top's mean at SS than at FF on the
# global route once the root carried eight LVT delay buffers (scratch retap on top-final-13's global
# route): each buffer at the root adds about 13 ps more at SS than at FF to the top's mean, and
# the partitions' path has fewer gates. A BUFx4 adds 10 ps (SLVT), 13 ps (LVT) or 19 ps (RVT) more
# at SS than at FF at light loads (the kit's Liberty), so the taps' delay buffers are RVT and the
# root's SLVT.
export CLOCK_TAP_DELAY_CELL = BUFx4_ASAP7_75t_R
# On the global route, retap_route.tcl also trims each tap with SLVT buffers, whose SS to FF
# difference is about half the RVT one's, so that a partition's offsets at both corners can meet
export CLOCK_TAP_TRIM_CELL = BUFx4_ASAP7_75t_SL
# Gated branches aim this many ps (mean of SS and FF) after the free-running registers on the global
# route (retap_route.tcl), to offset the derates on their clock paths, which part at the clock port
export CLOCK_GATE_BIAS = 40
export CLOCK_ROOT_DELAY_CELL = BUFx4_ASAP7_75t_SL
export CLOCK_DELAY_STEP = 30
export CLOCK_TAP_PASSES = 12
# Where the trunk reaches the outer partitions after the tap target, the top's register tree
# is delayed at its root until the target lies CLOCK_TAP_LEAD ps before the latest partition (at
# most so many buffers). The partitions' registers sit 16 to 28 ps later against the top's mean
# at FF than at SS (runs top-final-2 and -3), so taps aim CLOCK_TAP_BIAS ps before the mean at SS.
# A negative lead leaves the latest partition room for a delay buffer: at 0, with the gates fed
# from the trunk, the east partition kept no delay and ended 31.8 ps after the mean at FF
# (run top-gates-2).
export CLOCK_TAP_LEAD = -10
export CLOCK_TAP_BIAS = 12
export CLOCK_ROOT_MAX_DELAYS = 10
# Clock gates take their feed from the register tree within this distance (um). At 40 um the
# gated branches' means spread from 332 to 489 ps at SS against a free-running mean of 378 ps
# (run top-final-4), and scan paths between the branches took 7,033 hold buffers, most of them
# around the global sequencer, where global routing then overflowed.
export CLOCK_GATE_RADIUS = 100
export MIN_CLK_ROUTING_LAYER = M4
export SKIP_CTS_REPAIR_TIMING = 1
export TIMING_SDC = $(SDC_FILE)
export POST_CTS_TCL = $(TOP_FLOW_DIR)/repair.tcl
# The flow's sessions load both corners, and the generated AXI clock then takes the slow
# corner's latency in the fast analysis too. Hold is repaired by hold_fast.tcl in a session of
# the fast corner alone, to HOLD_FAST_MARGIN; the margin below keeps the flow's own repair after
# global routing from acting on those false misses.
export HOLD_SLACK_MARGIN = -1000
# 10 ps: at 20 ps the hold step added about 7,000 buffers, most on scan hops between neighbours
# whose slack at FF is 10 to 20 ps, and global routing overflowed around the global sequencer
export HOLD_FAST_MARGIN = 10

# GDS: the lane's own layout goes into the top's
LANE_GDS ?= $(PROJECT_DIR)/build/trg_lane/results/asap7/trg_lane/base/6_final.gds
export ADDITIONAL_GDS = $(LANE_GDS)

# Final report
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/layer_rc.tcl

# Detailed routing: a database after each iteration (make top-route-resume goes on from the last)
export PRE_DETAIL_ROUTE_TCL = $(TOP_FLOW_DIR)/route_snapshots.tcl

# Hold on the global route: hold_route.tcl, at a smaller margin than after the tree, since the
# clock wires are routed by then
export HOLD_ROUTE_MARGIN = 5

# Slew and capacitance repair on the global route (hold_route.tcl, core step) to this many percent
# under the limits
export ROUTE_SLEW_MARGIN = 20
# Register clock pins' slew at SS on the global route, above which retap_route.tcl splits a leaf net
# (sign-off's limit is 60 ps at TT; pins over it read 70.5 ps and more at SS in top-final-13)
export CLOCK_LEAF_SLEW = 60

# ECO on the routed database (eco.tcl, make top-eco): hold margin in ps, and slew and capacitance
# repair to this many percent under the limits
export ECO_HOLD_MARGIN = 5
# and more on the paths from the partitions' outputs, whose views read hold better than flat timing
export ECO_LANE_HOLD_MARGIN = 6
export ECO_SLEW_MARGIN = 5
# Register clock pins over this many ps at SS move to a nearer leaf whose registers' late arrival
# lies within ECO_CLOCK_MATCH ps of their driver's output (sign-off's limit is 60 ps at TT; pins
# over it read 70.5 ps and more at SS in top-final-13)
export ECO_CLOCK_SLEW = 68
export ECO_CLOCK_MATCH = 20
# The top's registers on its ports further than this many ps from the core clock's mean at either
# corner after the Vt swaps move to a leaf within ECO_PORT_RADIUS um, or to the net above their leaf
# driver, whose registers lie nearer the mean, or get a larger leaf driver where that helps (the
# port registers are to lie within 30 ps; sign-off's port skew limit is 62.5 ps at SS)
export ECO_PORT_SKEW = 26
export ECO_PORT_RADIUS = 30
# Port-register balance (eco.tcl): a lane's port registers lie this many times the midpoint of its
# view's clock insertion after its clock pin (top-final-20, flat timing: 1.059 at SS, 1.043 at FF),
# and leaves whose port registers lie further than ECO_PORT_AIM ps from the top's mean at SS or FF
# get their driver's Vt flavour changed where that brings them nearer
export ECO_LANE_PORT_FACTOR = 1.05
export ECO_PORT_AIM = 24
