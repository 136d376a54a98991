# Top hold repair at the fast corner alone, after the clock tree
#
# With both corners in one session, the generated AXI clock takes the slow
# corner's latency up to its clock gate in the fast analysis as well, and the
# flow then sees hold misses of about 200 ps into the AXI registers that a
# session with the fast corner alone does not show. The flow's own sessions
# therefore repair setup only, and hold is repaired here, in a session of the
# fast corner alone, as the sign-off times it. The make target runs this with
# CORNERS = BC on the database after the tree and writes it back.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
# Legalise with the flow's padding (CELL_PAD_IN_SITES_DETAIL_PLACEMENT), which a session of its own does not keep
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
# Repair with the flow's cells only, since a session of its own does not set the dont_use list
# (top-final-20 carried 3,820 HB4xp67, which the platform's *xp* pattern bars)
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# Estimate clock wires on M5, as the tree step does
# With the platform's clock figure this session read +10.0 ps at FF where global routing then
# showed -8.0 ps, and the M5 figure -9.7 ps (run top-final-12).
set_wire_rc -clock -layer M5
estimate_parasitics -placement

puts "hold_fast: before repair"
report_worst_slack -min
report_tns -min
repair_timing -hold -hold_margin $::env(HOLD_FAST_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "hold_fast: after repair"
report_worst_slack -min
report_tns -min
report_checks -path_delay min -group_path_count 3 -format end

write_db $::env(RESULTS_DIR)/4_cts.odb
