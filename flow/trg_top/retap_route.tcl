# Partition taps and gate feeds balanced on the global route

# The taps and gate feeds are set after the tree with estimated clock wires.
# On the global route the long wires of the trunk and the register tree carry
# 20 to 100% more capacitance than estimated, and the partitions' registers
# moved from within 30 ps of the top's mean to -20.6 to +49.8 ps at SS and
# +6.4 to +73.7 ps at FF (run top-final-13). Here the delay buffers of each tap and each
# gate feed are taken out or added on the global route's parasitics, and the
# register tree's root is delayed where a partition is late without any.
# Leaf nets of the register tree whose clock slew is too high are split first.
# The gated branches aim CLOCK_GATE_BIAS ps (the mean of SS and FF) after the
# free-running registers. The SDC's 5% early and late derates cost a hold check
# between them about a tenth of the clock path that they do not share: on
# top-final-13's global route, with the gates on the trunk and balanced to the
# mean, the global sequencer's table reads (gated arc registers into
# free-running evaluation words) missed hold by up to 29.7 ps at FF after the
# repair, which could not add delay there without breaking setup elsewhere,
# while their setup paths kept 71.7 ps. The gate taps now hang on the register
# tree, which leaves a far shorter path unshared, so the bias is smaller.
# Both corners are loaded: only the core clock's arrival is read.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt_global.odb 5_1_grt.sdc
# Repair with the flow's cells only, since a session of its own does not set the dont_use list
# (top-final-20 carried 3,820 HB4xp67, which the platform's *xp* pattern bars)
set_dont_use $::env(DONT_USE_CELLS)
# Legalise with the flow's padding (CELL_PAD_IN_SITES_DETAIL_PLACEMENT), which a session of its own does not keep
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# Read the clock wires with layer RC fitted to extraction: with the platform's figures the global
# route put the top's registers 25.5 ps later at SS than extraction did (run clock-rc-1)
source $::env(TOP_FLOW_DIR)/clock_rc.tcl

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
# The top's arrivals here are late at SS and early at FF, with the SDC's cell
# and net derates on them, while the views' insertion delay has none. On
# top-final-15's global route that put the partitions about 10 ps earlier at SS
# against the top's mean than with both sides underated (the port-register
# check counts midway between early and late), so the views' figures take the
# same derate as the top's arrivals.
proc sdc_derate {kind} {
  set sdc [open $::env(TIMING_SDC)]
  set text [read $sdc]
  close $sdc
  if {![regexp "set_timing_derate -$kind -cell_delay (\[0-9.\]+)" $text -> factor]} {
    utl::error FLW 942 "No -$kind -cell_delay derate in $::env(TIMING_SDC)"
  }
  return $factor
}
set insertion_slow [expr {[view_insertion slow] * [sdc_derate late]}]
set insertion_fast [expr {[view_insertion fast] * [sdc_derate early]}]
puts [format "retap_route: partition insertion %.1f ps slow, %.1f ps fast, derated" $insertion_slow $insertion_fast]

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

proc add_delay {iterm name {cell ""} {place ""}} {
  global block
  if {$cell eq ""} {
    set cell $::env(CLOCK_TAP_CELL)
  }
  if {$place eq ""} {
    set place $iterm
  }
  set net [$iterm getNet]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  lassign [$place getAvgXY] found x y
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

# Partitions with their tap buffers, and gates with their taps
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
  set tap [driver_of [[$inst findITerm CLK] getNet]]
  if {$tap ne "NULL" && [string match clock_gate_tap_* [$tap getName]]} {
    lappend gates [list $inst $tap [gated_clock_pins [[$inst findITerm GCLK] getNet]]]
  }
}
set gated_pins {}
foreach entry $gates {
  lappend gated_pins {*}[lindex $entry 2]
}
set gated_pins [lsort $gated_pins]
set free_pins [lmap pin $registers {expr {[lsearch -exact -sorted $gated_pins $pin] >= 0 ? [continue] : $pin}}]
puts "retap_route: [llength $taps] partition taps, [llength $gates] gates on gate taps, [llength $free_pins] registers off those gates"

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
  add_delay $first $name $::env(CLOCK_ROOT_DELAY_CELL)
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
    set off [expr {([mean_arrival $pins max] - $free_slow + [mean_arrival $pins min] - $free_fast) / 2.0 - $::env(CLOCK_GATE_BIAS)}]
    if {abs($off) > abs($worst)} {
      set worst $off
    }
  }
  puts [format "retap_route: %s mean %.1f ps slow, %.1f ps fast; gated branches at most %+.1f ps from their aim, %s ps after the free-running registers"  $label $mean_slow $mean_fast $worst $::env(CLOCK_GATE_BIAS)]
  return $result
}

# Split the register tree's leaf nets whose registers see a clock slew over
# CLOCK_LEAF_SLEW ps at SS on the global route: a second buffer of the same
# size, fed from the same net, takes the half of the registers that lies
# further from the driver. Sign-off read 94 register clock pins over the 60 ps
# limit at TT (81.7 ps at worst, 96.1 ps at SS), all on leaf nets that spread
# 16 registers of the global sequencer's gated branches over about 50 by 28 um
# (run top-final-13). Those pins read 70.5 ps or more at SS.
proc leaf_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^SDF} [[[$iterm getInst] getMaster] getName]]} {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set worst [expr {max($worst, [get_property $pin slew_max_rise] , [get_property $pin slew_max_fall])}]
    }
  }
  return $worst
}
proc centre {group} {
  set count [llength $group]
  return [list [expr {double([::tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]]) / $count}] \
               [expr {double([::tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]]) / $count}]]
}
proc split_leaf {net} {
  global block
  set driver [driver_of $net]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  set low [lrange $sorted 0 [expr {$half - 1}]]
  set high [lrange $sorted $half end]
  lassign [[$driver findITerm Y] getAvgXY] found driver_x driver_y
  lassign [centre $low] low_x low_y
  lassign [centre $high] high_x high_y
  if {abs($low_x - $driver_x) + abs($low_y - $driver_y) > abs($high_x - $driver_x) + abs($high_y - $driver_y)} {
    set far $low
    set x $low_x
    set y $low_y
  } else {
    set far $high
    set x $high_x
    set y $high_y
  }
  set name [$driver getName]_split
  set index 0
  while {[$block findInst "${name}_$index"] ne "NULL"} {
    incr index
  }
  set name "${name}_$index"
  set inst [odb::dbInst_create $block [$driver getMaster] $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$inst findITerm A] connect [[$driver findITerm A] getNet]
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  foreach sink $far {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $output
  }
}
for {set round 0} {$round < 3} {incr round} {
  set over {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      continue
    }
    if {[llength [$net getITerms]] < 5} {
      continue
    }
    set slew [leaf_slew $net]
    if {$slew > $::env(CLOCK_LEAF_SLEW)} {
      lappend over [list $net $slew]
    }
  }
  puts [format "retap_route: leaf round %d, %d leaf nets over %s ps at SS%s" $round [llength $over] $::env(CLOCK_LEAF_SLEW) \
    [expr {[llength $over] ? [format ", worst %.1f ps" [tcl::mathfunc::max {*}[lmap entry $over {lindex $entry 1}]]] : ""}]]
  if {[llength $over] == 0} {
    break
  }
  global_route -start_incremental
  foreach entry $over {
    split_leaf [lindex $entry 0]
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# Delay buffers of the taps and of the register tree's root in the Vt that the
# configuration names (CLOCK_TAP_DELAY_CELL, CLOCK_ROOT_DELAY_CELL), where the
# tree step placed others
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match clock_tap_*_delay_* $name]} {
    if {[[$inst getMaster] getName] eq $::env(CLOCK_TAP_TRIM_CELL)} {
      continue
    }
    set cell $::env(CLOCK_TAP_DELAY_CELL)
  } elseif {[string match clock_register_root_delay_* $name]} {
    set cell $::env(CLOCK_ROOT_DELAY_CELL)
  } else {
    continue
  }
  if {[[$inst getMaster] getName] ne $cell} {
    $inst swapMaster [[ord::get_db] findMaster $cell]
    incr swapped
  }
}
puts "retap_route: $swapped tap and root delay buffers given their configured cells"
estimate_parasitics -global_routing

# Each pass plans the root's and the taps' delay buffers together. A buffer
# adds a different delay at SS and at FF (an RVT tap buffer about 35 and 16 ps,
# an SLVT one 24 and 13 ps, as a root buffer), so a partition's offsets at the
# two corners move apart as buffers go in at the root or come out of its tap.
# With the root delayed a buffer a pass while any partition was late, and the
# taps set on the mean of the two offsets, the partitions stood 60 to 71 ps
# further from the mean at SS than at FF after five passes (scratch retap with
# LVT buffers on top-final-13's global route); with RVT tap buffers alone and
# the plan below, up to 44 ps apart and 31.4 ps off at worst; with both kinds
# of tap buffer, 18.5 ps off at worst. The
# plan takes the per-buffer delays measured in the database, tries every count
# of root buffers up to CLOCK_ROOT_MAX_DELAYS, and for each partition the
# counts of RVT (CLOCK_TAP_DELAY_CELL) and SLVT (CLOCK_TAP_TRIM_CELL) tap
# buffers that bring the larger of its two offsets nearest zero. The plan with
# the least worst offset is applied where it gains more than 5 ps on the
# present one: the gate taps, which follow in passes without a root change,
# move the mean by a few ps, and with a 2 ps threshold the root went in and
# out by turns.
proc tap_chain {tap} {
  set chain {}
  set net [[$tap findITerm A] getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match "[$tap getName]_delay_*" [$driver getName]]} {
      return $chain
    }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
}
proc chain_of_cell {tap cell} {
  return [lmap inst [tap_chain $tap] {expr {[[$inst getMaster] getName] eq $cell ? $inst : [continue]}}]
}
# Take a buffer out of a chain: its loads go to its input net
proc remove_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [output_net $inst]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
proc root_delays {} {
  global block
  set delays {}
  foreach inst [$block getInsts] {
    if {[string match clock_register_root_delay_* [$inst getName]]} {
      lappend delays $inst
    }
  }
  return $delays
}
# Mean delay of the given buffers at SS and FF, or the default where there are none
proc buffer_delays {insts default_slow default_fast} {
  if {[llength $insts] == 0} {
    return [list $default_slow $default_fast]
  }
  set slow 0.0
  set fast 0.0
  foreach inst $insts {
    set name [$inst getName]
    set slow [expr {$slow + [arrival $name/Y max] - [arrival $name/A max]}]
    set fast [expr {$fast + [arrival $name/Y min] - [arrival $name/A min]}]
  }
  return [list [expr {$slow / [llength $insts]}] [expr {$fast / [llength $insts]}]]
}
proc plan_offsets {offsets delay trim root_delay root_count} {
  lassign $delay delay_slow delay_fast
  lassign $trim trim_slow trim_fast
  lassign $root_delay root_slow root_fast
  set best_worst 1e9
  set best_plan {}
  set best_root 0
  for {set root [expr {-$root_count}]} {$root_count + $root <= $::env(CLOCK_ROOT_MAX_DELAYS)} {incr root} {
    set worst 0.0
    set plan {}
    foreach entry $offsets {
      lassign $entry inst tap slow fast
      set delays [llength [chain_of_cell $tap $::env(CLOCK_TAP_DELAY_CELL)]]
      set trims [llength [chain_of_cell $tap $::env(CLOCK_TAP_TRIM_CELL)]]
      set lane_best 1e9
      set lane_change {0 0}
      for {set change [expr {-$delays}]} {$change <= 6} {incr change} {
        for {set trim_change [expr {-$trims}]} {$trim_change <= 6} {incr trim_change} {
          set off_slow [expr {$slow + $change * $delay_slow + $trim_change * $trim_slow - $root * $root_slow}]
          set off_fast [expr {$fast + $change * $delay_fast + $trim_change * $trim_fast - $root * $root_fast}]
          set error [expr {max(abs($off_slow), abs($off_fast))}]
          set moves [expr {abs($change) + abs($trim_change)}]
          if {$error < $lane_best - 0.01 || ($error < $lane_best + 0.01 && $moves < abs([lindex $lane_change 0]) + abs([lindex $lane_change 1]))} {
            set lane_best $error
            set lane_change [list $change $trim_change]
          }
        }
      }
      set worst [expr {max($worst, $lane_best)}]
      lappend plan $lane_change
    }
    if {$worst < $best_worst - 0.01 || ($worst < $best_worst + 0.01 && abs($root) < abs($best_root))} {
      set best_worst $worst
      set best_plan $plan
      set best_root $root
    }
  }
  return [list $best_worst $best_root $best_plan]
}

# Gate taps. Each tap drives a group of neighbouring gates and hangs on the
# register tree through a chain of delay buffers of its own (clock_taps.tcl).
# A pass adds a buffer to a tap whose group is more than half a step early on
# the mean of its gates' offsets, and takes one out where it is as late.
proc tap_delays {tap} {
  set chain {}
  set net [[$tap findITerm A] getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match "[$tap getName]_delay_*" [$driver getName]]} {
      return $chain
    }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
}
proc tap_groups {gates} {
  set groups [dict create]
  foreach entry $gates {
    dict lappend groups [[lindex $entry 1] getName] $entry
  }
  return $groups
}
proc balance_gates {gates free_pins half_step} {
  global block
  set free_slow [mean_arrival $free_pins max]
  set free_fast [mean_arrival $free_pins min]
  set changes 0
  dict for {name entries} [tap_groups $gates] {
    set tap [$block findInst $name]
    set offsets {}
    foreach entry $entries {
      set pins [lindex $entry 2]
      lappend offsets [expr {([mean_arrival $pins max] - $free_slow + [mean_arrival $pins min] - $free_fast) / 2.0 - $::env(CLOCK_GATE_BIAS)}]
    }
    set off [expr {[::tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
    set chain [tap_delays $tap]
    if {$off < -$half_step} {
      add_delay [$tap findITerm A] [next_free_name $name]
      incr changes
    } elseif {$off > $half_step && [llength $chain] > 0} {
      remove_buffer [lindex $chain 0]
      incr changes
    }
  }
  return $changes
}

set half_step [expr {$::env(CLOCK_DELAY_STEP) / 2.0}]
for {set pass 0} {$pass < $::env(CLOCK_TAP_PASSES)} {incr pass} {
  set offsets [report_offsets "pass $pass"]
  set present 0.0
  foreach entry $offsets {
    lassign $entry inst tap slow fast
    set present [expr {max($present, abs($slow), abs($fast))}]
  }
  set delays {}
  set trims {}
  foreach entry $offsets {
    lappend delays {*}[chain_of_cell [lindex $entry 1] $::env(CLOCK_TAP_DELAY_CELL)]
    lappend trims {*}[chain_of_cell [lindex $entry 1] $::env(CLOCK_TAP_TRIM_CELL)]
  }
  set delay [buffer_delays $delays 35.0 16.5]
  set trim [buffer_delays $trims 23.5 13.0]
  set root_delay [buffer_delays [root_delays] 23.5 13.0]
  lassign [plan_offsets $offsets $delay $trim $root_delay [llength [root_delays]]] planned root plan
  puts [format "retap_route: pass %d tap buffers %.1f/%.1f and %.1f/%.1f ps, root buffer %.1f/%.1f ps (SS/FF); worst offset %.1f ps now, %.1f ps planned with %+d root buffers and tap changes %s" \
    $pass {*}$delay {*}$trim {*}$root_delay $present $planned $root $plan]
  set changes 0
  global_route -start_incremental
  if {$planned < $present - 5.0} {
    # The gate taps hang on the register tree, so they move with the root
    for {set count 0} {$count < $root} {incr count} {
      add_root_delay
      incr changes
    }
    for {set count 0} {$count < -$root} {incr count} {
      remove_buffer [lindex [root_delays] 0]
      incr changes
    }
    foreach entry $offsets change $plan {
      lassign $entry inst tap slow fast
      set input [$tap findITerm A]
      foreach cell [list $::env(CLOCK_TAP_DELAY_CELL) $::env(CLOCK_TAP_TRIM_CELL)] count [lrange $change 0 1] {
        for {set index 0} {$index < $count} {incr index} {
          add_delay $input [next_free_name [$tap getName]] $cell
          incr changes
        }
        for {set index 0} {$index < -$count} {incr index} {
          remove_buffer [lindex [chain_of_cell $tap $cell] 0]
          incr changes
        }
      }
    }
  } else {
    set root 0
  }
  if {$root == 0} {
    incr changes [balance_gates $gates $free_pins $half_step]
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  puts "retap_route: pass $pass made $changes changes"
  if {$changes == 0} {
    break
  }
}
# Gate taps alone until they settle
for {set pass 0} {$pass < $::env(CLOCK_TAP_PASSES)} {incr pass} {
  global_route -start_incremental
  set changes [balance_gates $gates $free_pins $half_step]
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  puts "retap_route: gate pass $pass made $changes changes"
  if {$changes == 0} {
    break
  }
}
report_offsets final
check_placement -verbose
report_worst_slack -max
report_worst_slack -min

write_db $::env(RESULTS_DIR)/5_1_retap.odb
