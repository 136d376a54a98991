# Top hold repair of the core clock's paths after the tree, with both corners loaded
#
# A hold step with the fast corner alone cannot see setup at the slow corner:
# in run top-final-10 it put strings of hold buffers (about 100 ps each at SS)
# on the global sequencer's table-read paths, whose other start points were
# short at FF, and a session at SS read -487.6 ps there afterwards against
# +5.0 ps before the step. Here both corners are loaded, so that the repair
# keeps setup at SS. The generated AXI clock takes the slow corner's latency
# in the fast analysis of such a session (see hold_fast.tcl), so its paths
# are left out here by false paths that live only in this session; they, and
# whatever this step leaves, are repaired by hold_fast.tcl with the fast
# corner alone. The make target runs this on the database after the tree and
# writes it back.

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
set_false_path -from [get_clocks axi_clk]
set_false_path -to [get_clocks axi_clk]
estimate_parasitics -placement

puts "hold_core: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns -min
repair_timing -hold -hold_margin $::env(HOLD_FAST_MARGIN) -setup_margin 0 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "hold_core: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns -min

write_db $::env(RESULTS_DIR)/4_cts.odb
