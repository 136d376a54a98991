# Top hold and clock slew fix on the ECO's routed database

# Sign-off of run signoff-clean-3 read hold -3.2 ps at SS (-1.6 ps at FF) in func and shift on
# one endpoint, the SI pin below, from scan_in[34] through two hold buffers. Its register sits
# behind a clock gate, 86 ps after the mean arrival that the port's input delay counts from,
# and the ECO's sessions read that path at +5.3 ps, so their repair left it. One more hold
# buffer goes in front of each listed pin, and only the nets that it touches are routed again.
# A pin whose driver is already such a buffer is left as it is, so the step can run twice.
set hold_pins {
  {u_global_sequencer.gen_arc\[60\].arc_register\[13\]$_DFF_P_} SI
}
set hold_cell BUFx2_ASAP7_75t_R

# The same sign-off read 64.4 ps of clock slew at TT (limit 60 ps) at the three registers below,
# behind the clock gate of global arc 41, 30 to 40 um from their leaf driver, where the ECO had
# found no nearer leaf. Their leaf driver becomes a BUFx16f in SLVT and the buffer before it
# goes to SLVT. A swap to SLVT alone took the slew at SS on the ECO's extraction only from 71.6
# to 68.0 ps. The resized driver is legalised and its nets are routed again.
set slew_leaf BUFx16f_ASAP7_75t_SL
set slew_pins {
  {u_global_sequencer.gen_arc\[41\].arc_register\[21\]$_DFF_P_} CLK
  {u_global_sequencer.gen_arc\[41\].arc_register\[25\]$_DFF_P_} CLK
  {u_global_sequencer.gen_arc\[41\].arc_register\[20\]$_DFF_P_} CLK
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set block [ord::get_db_block]
read_spef $::env(RESULTS_DIR)/5_2_eco.spef
set_propagated_clock [all_clocks]
proc report_slews {label} {
  foreach {name pin_name} $::slew_pins {
    set pin [get_pins $name/$pin_name]
    puts [format "eco hold: %s, slew at SS %.1f ps at %s" $label [get_property $pin slew_max] [get_full_name $pin]]
  }
}
report_slews "before"
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_dont_use $::env(DONT_USE_CELLS)

# Note each cell's place
set before_status {}
foreach inst [$block getInsts] {
  dict set before_status [$inst getName] [$inst getPlacementStatus]
}

global_route -start_incremental

# Resize the leaf clock drivers of the slow clock pins and swap the buffers before them to SLVT
proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [set output [$net getFirstOutput]] eq "NULL"} {
    return NULL
  }
  return [$output getInst]
}
set swapped {}
foreach {name pin_name} $slew_pins {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco hold: no instance $name"
  }
  set driver [driver_of [$inst findITerm $pin_name]]
  foreach level {leaf parent} {
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      if {$level eq "leaf"} {
        error "eco hold: the leaf driver of $name/$pin_name is no buffer"
      }
      break
    }
    set master [[$driver getMaster] getName]
    regsub {_ASAP7_75t_(L|R|SL)$} $master {_ASAP7_75t_SL} faster
    if {$level eq "leaf"} {
      set faster $slew_leaf
    }
    if {$faster ne $master && ![dict exists $swapped [$driver getName]]} {
      $driver swapMaster [[ord::get_db] findMaster $faster]
      dict set swapped [$driver getName] $faster
      puts "eco hold: [$driver getName] $master to $faster, $level driver of $name/$pin_name"
    }
    set driver [driver_of [$driver findITerm A]]
  }
}

report_slews "after the swaps, on the earlier extraction"

# Insert the buffers
set inserted {}
foreach {name pin_name} $hold_pins {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco hold: no instance $name"
  }
  set iterm [$inst findITerm $pin_name]
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match eco_hold_* [[$driver getInst] getName]]} {
    puts "eco hold: $name/$pin_name already has [[$driver getInst] getName] in front"
    continue
  }
  set dbu [$block getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  set old_net [$net getName]
  set load_pin [get_pins -quiet $name/$pin_name]
  if {$load_pin eq ""} {
    error "eco hold: no timing pin $name/$pin_name"
  }
  insert_buffer -buffer_cell $hold_cell -load_pins $load_pin \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_hold_ -net_name eco_hold_net_
  set buffer [[[$iterm getNet] getFirstOutput] getInst]
  if {![string match eco_hold_* [$buffer getName]]} {
    error "eco hold: $name/$pin_name is driven by [$buffer getName] after the insertion"
  }
  lappend inserted [$buffer getName] $old_net
  puts "eco hold: [$buffer getName] ($hold_cell) in front of $name/$pin_name"
}

set resized [dict keys [dict filter $swapped value $slew_leaf]]
if {[llength $inserted] || [llength $resized]} {
  # Legalise the new buffers with every other cell held where it is
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_hold_* [$inst getName]]
        && !([dict exists $swapped [$inst getName]] && [dict get $swapped [$inst getName]] eq $slew_leaf)} {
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

  # Take out the wires of the nets on both sides of each new or resized buffer
  set buffers $resized
  foreach {buffer old_net} $inserted {
    lappend buffers $buffer
    set net [$block findNet $old_net]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  foreach buffer $buffers {
    foreach terminal {A Y} {
      set net [[[$block findInst $buffer] findITerm $terminal] getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
global_route -end_incremental

# Route the touched nets
if {[llength $inserted] || [llength $resized]} {
  set_propagated_clock [all_clocks]
  set drc_file $::env(REPORTS_DIR)/5_2_eco_hold_drc.rpt
  detailed_route -output_drc $drc_file -output_maze $::env(RESULTS_DIR)/maze.log \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  if {![design_is_routed]} {
    error "eco hold: the design has unrouted nets"
  }
  set channel [open $drc_file]
  set violations [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  puts "eco hold: $violations router violations left"
  if {$violations > 0} {
    error "eco hold: $violations router violations left (see $drc_file)"
  }
}
puts "eco hold: [expr {[llength $inserted] / 2}] buffers inserted, [dict size $swapped] clock buffers swapped to SLVT"
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
puts "eco hold: done"
