# Top hold fix, second round

# After the first round (eco_hold.tcl) gave global arc 41 a faster leaf clock driver, sign-off's
# timing read hold at FF of -0.1 ps and +3.4 ps on the two scan hops below, out of arc 27, where
# the layout before it had read more than +4.4 ps. Both now lie under the ECO's 5 ps aim. One more
# hold buffer goes in front of each pin, and only the nets that it touches are routed again. A pin
# whose driver is already such a buffer is left as it is, so the step can run twice.
set hold_pins {
  {u_global_sequencer.gen_arc\[41\].arc_register\[26\]$_DFF_P_} SI
  {u_global_sequencer.gen_arc\[41\].arc_register\[6\]$_DFF_P_} SI
}
set hold_cell BUFx2_ASAP7_75t_R

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set block [ord::get_db_block]
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_dont_use $::env(DONT_USE_CELLS)

# Note each cell's place
set before_status {}
foreach inst [$block getInsts] {
  dict set before_status [$inst getName] [$inst getPlacementStatus]
}

global_route -start_incremental

# Insert the buffers
set inserted {}
foreach {name pin_name} $hold_pins {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco hold 2: no instance $name"
  }
  set iterm [$inst findITerm $pin_name]
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match eco_hold2_* [[$driver getInst] getName]]} {
    puts "eco hold 2: $name/$pin_name already has [[$driver getInst] getName] in front"
    continue
  }
  set dbu [$block getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  set old_net [$net getName]
  set load_pin [get_pins -quiet $name/$pin_name]
  if {$load_pin eq ""} {
    error "eco hold 2: no timing pin $name/$pin_name"
  }
  insert_buffer -buffer_cell $hold_cell -load_pins $load_pin \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_hold2_ -net_name eco_hold2_net_
  set buffer [[[$iterm getNet] getFirstOutput] getInst]
  if {![string match eco_hold2_* [$buffer getName]]} {
    error "eco hold 2: $name/$pin_name is driven by [$buffer getName] after the insertion"
  }
  lappend inserted [$buffer getName] $old_net
  puts "eco hold 2: [$buffer getName] ($hold_cell) in front of $name/$pin_name"
}

if {[llength $inserted]} {
  # Legalise the new buffers with every other cell held where it is
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_hold2_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $before_status $name]} {
      $inst setPlacementStatus [dict get $before_status $name]
    }
  }
  check_placement -verbose

  # Take out the wires of the nets on both sides of each new buffer
  foreach {buffer old_net} $inserted {
    set nets [list [$block findNet $old_net]]
    foreach terminal {A Y} {
      lappend nets [[[$block findInst $buffer] findITerm $terminal] getNet]
    }
    foreach net $nets {
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
global_route -end_incremental

# Route the touched nets
if {[llength $inserted]} {
  set_propagated_clock [all_clocks]
  set drc_file $::env(REPORTS_DIR)/5_2_eco_hold2_drc.rpt
  detailed_route -output_drc $drc_file -output_maze $::env(RESULTS_DIR)/maze.log \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  if {![design_is_routed]} {
    error "eco hold 2: the design has unrouted nets"
  }
  set channel [open $drc_file]
  set violations [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  puts "eco hold 2: $violations router violations left"
  if {$violations > 0} {
    error "eco hold 2: $violations router violations left (see $drc_file)"
  }
}
puts "eco hold 2: [expr {[llength $inserted] / 2}] buffers inserted"
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
puts "eco hold 2: done"
