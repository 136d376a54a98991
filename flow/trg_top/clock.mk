# trg_top clock tree, hold and global-route balance settings

# Clock tree
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/clock.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
# Leave out the insertion delays. With them, on top-s1's placement, the tree builder added 75 delay
# buffers, took the free-running registers from 396.1 to 668.0 ps at SS, and still left the gated
# branches from 636.5 to 934.6 ps. The gates and partitions are hung on the register tree after it
# is built (clock_taps.tcl).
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
# route (retap_route.tcl), to offset the derates on the clock path that they do not share with them.
# That is about a tenth of the unshared path's mean over SS and FF, which on top-s1's global route
# was 644 and 336 ps with the gates fed from the trunk, and 225 and 114 ps with the gate taps on
# the register tree.
export CLOCK_GATE_BIAS = 15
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
# Clock gate taps take their feed from the register tree within this distance (um). At 40 um the
# gated branches' means spread from 332 to 489 ps at SS against a free-running mean of 378 ps
# (run top-final-4), and scan paths between the branches took 7,033 hold buffers, most of them
# around the global sequencer, where global routing then overflowed.
export CLOCK_GATE_RADIUS = 100
# Neighbouring gates share a tap buffer: at most this many within this span (um) of the first
export CLOCK_GATE_GROUP_SIZE = 8
export CLOCK_GATE_GROUP_SPAN = 20
# Taps on one net of the register tree, so that their wires do not slow one subtree
export CLOCK_GATE_TAPS_PER_NET = 2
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

# Hold on the global route: hold_route.tcl, at a smaller margin than after the tree, since the
# clock wires are routed by then
export HOLD_ROUTE_MARGIN = 5

# Slew and capacitance repair on the global route (hold_route.tcl, core step) to this many percent
# under the limits
export ROUTE_SLEW_MARGIN = 20
# Register clock pins' slew at SS on the global route, above which retap_route.tcl splits a leaf net
# (sign-off's limit is 60 ps at TT; pins over it read 70.5 ps and more at SS in top-final-13)
export CLOCK_LEAF_SLEW = 60
