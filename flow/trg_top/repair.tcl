# Top timing repair after the clock tree

source $::env(TOP_FLOW_DIR)/clock_taps.tcl

# Read the constraints again against the built tree, so that port budgets count from the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
estimate_parasitics -placement

# Setup only: hold is repaired at the fast corner alone by hold_fast.tcl
repair_timing_helper -setup
detailed_placement
check_placement -verbose
report_tns
report_worst_slack -max
report_worst_slack -min
