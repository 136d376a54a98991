# Partition taps and gate feeds balanced on the global route

# The taps and gate feeds are set after the tree with estimated clock wires.
# On the global route the long wires of the trunk and the register tree carry
# 20 to 100% more capacitance than estimated, and the partitions' registers
# moved from within 30 ps of the top's mean to -20.6 to +49.8 ps at SS and
# +6.4 to +73.7 ps at FF (run top-final-13). Here the delay buffers of each tap and each
# gate feed are taken out or added on the global route's parasitics, and the
# register tree's root is delayed where a partition is late without any.
# Both corners are loaded: only the core clock's arrival is read.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

proc arrival {pin min_max} {
  return [get_property [get_pins $pin] arrival_${min_max}_rise]
}

proc output_net {inst} {
  return [[$inst findITerm Y] getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# Partition insertion delay from its views, midway between its earliest and latest register
proc view_insertion {corner} {
  set view [open $::env(LANE_VIEWS)/trg_lane_${corner}.lib]
  set text [read $view]
  close $view
  if {![regexp {pin\("clk"\).*?min_clock_tree_path;.*?values\("([0-9.]+)"\).*?max_clock_tree_path;.*?values\("([0-9.]+)"\)} $text -> earliest latest]} {
    utl::error FLW 941 "No clock tree path in the partition's $corner view"
  }
  return [expr {($earliest + $latest) / 2.0}]
}
set insertion_slow [view_insertion slow]
set insertion_fast [view_insertion fast]

# Registers, split into free-running and gated by the clock net's driver
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]]} {
    lappend registers "[$inst getName]/CLK"
  }
}

proc mean_arrival {pins min_max} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [arrival $pin $min_max]}]
  }
  return [expr {$total / max(1, [llength $pins])}]
}

# Registers behind a clock gate, through its branch's buffers
proc gated_clock_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^SDF} [[$inst getMaster] getName]]} {
      lappend pins "[$inst getName]/CLK"
    } elseif {[regexp {^BUF} [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
      lappend pins {*}[gated_clock_pins [[$inst findITerm Y] getNet]]
    }
  }
  return $pins
}

# The last delay buffer ahead of a pin, named after its tap or feed buffer
proc last_delay {iterm prefix} {
  set net [$iterm getNet]
  set driver [driver_of $net]
  if {$driver ne "NULL" && [string match "${prefix}_delay_*" [$driver getName]] && [llength [$net getITerms]] == 2} {
    return $driver
  }
  return ""
}

proc remove_delay {iterm delay} {
  set input_net [[$delay findITerm A] getNet]
  set output [output_net $delay]
  $iterm disconnect
  $iterm connect $input_net
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $output
}

proc add_delay {iterm name} {
  global block
  set net [$iterm getNet]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_TAP_CELL)] $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  lassign [$iterm getAvgXY] found x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  $iterm disconnect
  $iterm connect $output
}

proc next_free_name {prefix} {
  global block
  set index 0
  while {[$block findInst "${prefix}_delay_$index"] ne "NULL"} {
    incr index
  }
  return "${prefix}_delay_$index"
}

# Partitions with their tap buffers, and gates with their feed buffers
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "trg_lane"} {
    set pin [$inst findITerm clk]
    lappend taps [list $inst [driver_of [$pin getNet]]]
  }
}
set gates {}
foreach inst [$block getInsts] {
  if {![regexp {^ICG} [[$inst getMaster] getName]]} {
    continue
  }
  set driver [driver_of [[$inst findITerm CLK] getNet]]
  set feed [$block findInst [regsub {_delay_[0-9]+$} [$driver getName] {}]]
  if {$feed ne "NULL" && [string match clock_gate_feed_* [$feed getName]]} {
    lappend gates [list $inst $feed [gated_clock_pins [[$inst findITerm GCLK] getNet]]]
  }
}
set gated_pins {}
foreach entry $gates {
  lappend gated_pins {*}[lindex $entry 2]
}
set gated_pins [lsort $gated_pins]
set free_pins [lmap pin $registers {expr {[lsearch -exact -sorted $gated_pins $pin] >= 0 ? [continue] : $pin}}]
puts "retap_route: [llength $taps] partition taps, [llength $gates] gates fed from the trunk, [llength $free_pins] registers off those gates"

# Delay the register tree at its root: the clock port's loads but the trunk move behind a buffer
proc add_root_delay {} {
  global block
  set port_net [[$block findBTerm clk] getNet]
  set loads {}
  foreach iterm [$port_net getITerms] {
    if {[[$iterm getInst] getName] ne "clock_trunk_root"} {
      lappend loads $iterm
    }
  }
  set name [next_free_name clock_register_root]
  set first [lindex $loads 0]
  add_delay $first $name
  set output [[$first getNet] getName]
  foreach iterm [lrange $loads 1 end] {
    $iterm disconnect
    $iterm connect [$block findNet $output]
  }
}

proc report_offsets {label} {
  global taps gates registers free_pins insertion_slow insertion_fast
  set mean_slow [mean_arrival $registers max]
  set mean_fast [mean_arrival $registers min]
  set result {}
  foreach entry $taps {
    lassign $entry inst tap
    set pin "[$inst getName]/clk"
    set slow [expr {[arrival $pin max] + $insertion_slow - $mean_slow}]
    set fast [expr {[arrival $pin min] + $insertion_fast - $mean_fast}]
    puts [format "retap_route: %s %s registers %+.1f ps slow, %+.1f ps fast from the top's mean" $label [$inst getName] $slow $fast]
    lappend result [list $inst $tap $slow $fast]
  }
  set free_slow [mean_arrival $free_pins max]
  set free_fast [mean_arrival $free_pins min]
  set worst 0.0
  foreach entry $gates {
    lassign $entry inst feed pins
    set off [expr {([mean_arrival $pins max] - $free_slow + [mean_arrival $pins min] - $free_fast) / 2.0}]
    if {abs($off) > abs($worst)} {
      set worst $off
    }
  }
  puts [format "retap_route: %s mean %.1f ps slow, %.1f ps fast; gated branches at most %+.1f ps from the free-running registers" $label $mean_slow $mean_fast $worst]
  return $result
}

# Take out or add one delay buffer a pass where the mean of the two corners'
# offsets is more than half a step off. While a partition is late with no
# delay buffer left, the pass instead delays the register tree's root and
# changes nothing else, because the root delay moves every offset at once.
set half_step [expr {$::env(CLOCK_DELAY_STEP) / 2.0}]
for {set pass 0} {$pass < $::env(CLOCK_TAP_PASSES)} {incr pass} {
  set offsets [report_offsets "pass $pass"]
  set changes 0
  global_route -start_incremental
  set root 0
  foreach entry $offsets {
    lassign $entry inst tap slow fast
    set input [$tap findITerm A]
    if {($slow + $fast) / 2.0 > $half_step && [last_delay $input [$tap getName]] eq ""} {
      set root 1
    }
  }
  if {$root} {
    add_root_delay
    incr changes
  } else {
    foreach entry $offsets {
      lassign $entry inst tap slow fast
      set off [expr {($slow + $fast) / 2.0}]
      set input [$tap findITerm A]
      set delay [last_delay $input [$tap getName]]
      if {$off > $half_step} {
        remove_delay $input $delay
        incr changes
      } elseif {$off < -$half_step} {
        add_delay $input [next_free_name [$tap getName]]
        incr changes
      }
    }
    set free_slow [mean_arrival $free_pins max]
    set free_fast [mean_arrival $free_pins min]
    foreach entry $gates {
      lassign $entry inst feed pins
      set off [expr {([mean_arrival $pins max] - $free_slow + [mean_arrival $pins min] - $free_fast) / 2.0}]
      set input [$inst findITerm CLK]
      set delay [last_delay $input [$feed getName]]
      if {$off > $half_step && $delay ne ""} {
        remove_delay $input $delay
        incr changes
      } elseif {$off < -$half_step} {
        add_delay $input [next_free_name [$feed getName]]
        incr changes
      }
    }
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  puts "retap_route: pass $pass made $changes changes[expr {$root ? ", a root delay" : ""}]"
  if {$changes == 0} {
    break
  }
}
report_offsets final
check_placement -verbose
report_worst_slack -max
report_worst_slack -min

write_db $::env(RESULTS_DIR)/5_1_grt.odb
