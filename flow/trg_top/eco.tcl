# Top ECO on the routed database: hold at the fast corner alone
#
# The make target runs this in a session of the fast corner alone (CORNERS =
# BC), for the reason given in hold_fast.tcl, on 5_route.odb, and writes it
# back ahead of fill and GDS. Parasitics are extracted from the routed wires;
# new and changed nets are estimated from their global routes. Only new and
# resized cells move, and only the nets whose pins changed are routed again.
# The slow corner is not loaded here: setup after the ECO is read at sign-off.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

puts "top_eco: hold before the ECO, extracted"
report_worst_slack -min
report_tns -min

set block [ord::get_db_block]

# What each net connects, and each cell's master and place, before the repair
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  dict set nets_before [$net getName] [net_pins $net]
}
set cells_before [dict create]
set locked {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $::env(TOP_ECO_HOLD_MARGIN) -verbose
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets to route again: new nets, nets whose pins changed, and the nets of
# cells that were resized or moved
set changed [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set changed $name $net
  }
}
set new_cells 0
set altered_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr new_cells
    continue
  }
  if {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    incr altered_cells
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] $net
      }
    }
  }
}
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "top_eco: $new_cells cells added, $altered_cells resized or moved, [dict size $changed] nets to route again"
global_route -end_incremental

set arguments [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  lappend arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$arguments

set violations 0
if {[file exists $::env(REPORTS_DIR)/5_4_eco_drc.rpt]} {
  set report [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type*" [string trim $line]]} {
      incr violations
    }
  }
  close $report
}
puts "top_eco: $violations routing violations after the ECO"
if {$violations > 0} {
  utl::error FLW 951 "$violations routing violations after the ECO"
}
if {![design_is_routed]} {
  utl::error FLW 952 "Unrouted nets after the ECO"
}

filler_placement $::env(FILL_CELLS)
check_placement

extract_parasitics -ext_model_file $::env(RCX_RULES)
puts "top_eco: hold after the ECO, extracted"
report_worst_slack -min
report_tns -min

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
puts "top_eco: written"
