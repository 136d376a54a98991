# Fresh global route of the top after the balance and hold steps

# retap_route.tcl and hold_route.tcl route the nets that they touch
# incrementally, 15 to 16 times in all. On top-final-15 that left 474,605 route
# guides, and the router's first iteration met 23,221 violations. A fresh
# global route of the same database gave 433,275 guides and 17,830 violations
# in the first iteration (scratch run top-grt-fresh-1). Here the pins' access
# points and the global route are made again from scratch, with the flow's own
# arguments, and the timing is reported on the new route.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_hold_route.odb 5_1_grt.sdc

set block [ord::get_db_block]
proc guide_count {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    incr count [llength [$net getGuides]]
  }
  return $count
}
puts "route_guides: [guide_count] guides before"

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_guides.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
puts "route_guides: [guide_count] guides after"

set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts "route_guides: timing on the new route"
report_worst_slack -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -violators

write_db $::env(RESULTS_DIR)/5_1_guides.odb
