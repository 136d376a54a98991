# Lane timing repair after the clock tree

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Find the leaf nets that reach the clock root through buffers and inverters
# only. A leaf behind a clock gate stops while its gate is closed, and an SRAM
# hung on it would miss its reads.
proc free_running {net root} {
  while {[$net getName] ne $root} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return 1
}

# Hang each SRAM clock pin on the free-running leaf net of the nearest register
# whose leaf carries no other SRAM clock pin. An SRAM clock pin takes 25 fF:
# two table macros 24 um apart on one BUFx8 leaf with nine registers gave
# 94.8 ps of clock slew at TT against the 60 ps limit (run lane-final-4).
set sram_leaves [dict create]
foreach entry $::sram_clock_pins {
  lassign $entry name root
  set pin [[$block findInst $name] findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best_distance -1
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set clock [$inst findITerm CLK]
    lassign [$clock getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_distance >= 0 && $distance >= $best_distance} continue
    if {[dict exists $sram_leaves [[$clock getNet] getName]]} continue
    if {![free_running [$clock getNet] $root]} continue
    set best_distance $distance
    set leaf [$clock getNet]
  }
  if {$best_distance < 0} {
    utl::error FLW 921 "No free-running register leaf without an SRAM clock pin for $name"
  }
  $pin connect $leaf
  dict set sram_leaves [$leaf getName] $name
  puts "Clocked $name from [$leaf getName], [format %.1f [expr {$best_distance / $dbu}]] um away"
}

# Read the constraints again against the built tree, so that port budgets count from the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
report_tns
report_worst_slack -max
report_worst_slack -min
