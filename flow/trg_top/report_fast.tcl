# Top timing at the fast corner alone

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# Read the constraints against the built tree and the final extraction
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

# Report hold and setup
puts "report_fast: FF alone, extracted"
report_worst_slack -min
report_tns -min
report_worst_slack -max
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay min -format full_clock_expanded -fields {slew capacitance} -digits 1
puts "report_fast: done"
