# Clock gate and partition taps

# The tree builder puts each clock gate on a leaf of the register tree, and the
# gate and its branch's buffers then bring its registers well after the
# free-running ones. Neighbouring gates are grouped behind a tap buffer, and
# each tap hangs on the register tree's buffer output whose arrival, with the
# tap, the gate and its branch, lands the group's registers at the free-running
# mean. The gated registers so share the register tree down to that buffer. The
# partitions hang on a trunk of their own along the band, each through a tap
# with delay buffers that line its registers up with the top's mean arrival.

# The flow sources this inside a procedure, so what the procedures share lives in the global namespace
set ::block [ord::get_db_block]
set block $::block
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc driver_of_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Tell whether a net reaches the clock port through buffers and inverters only
proc free_running {net} {
  global free_nets
  set name [$net getName]
  if {[dict exists $free_nets $name]} {
    return [dict get $free_nets $name]
  }
  set result 0
  if {[llength [$net getBTerms]] > 0} {
    set result 1
  } else {
    set driver [driver_of_net $net]
    if {$driver ne "NULL" && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set result [free_running [$iterm getNet]]
        }
      }
    }
  }
  dict set free_nets $name $result
  return $result
}

proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

proc arrival {pin_name min_max} {
  return [get_property [get_pins $pin_name] arrival_${min_max}_rise]
}

# Place a buffer of the trunk or a tap and join its input and output nets
proc add_clock_buffer {name master x y input} {
  global block
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc output_net {inst} {
  return [[$inst findITerm Y] getNet]
}

# Registers on the free-running tree, with their clock pins
set ::free_nets {}
set flops {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]]} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {[free_running [$clock getNet]]} {
    lappend flops [list $inst {*}[location $clock]]
  }
}
puts "clock_taps: [llength $flops] registers on the free-running tree"
set ::free_pins [lmap entry $flops {string cat [[lindex $entry 0] getName] /CLK}]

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

proc mean_arrival {pins min_max} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [arrival $pin $min_max]}]
  }
  return [expr {$total / max(1, [llength $pins])}]
}

# Mean slow arrival of the free-running registers, where the gated branches are aimed
proc free_mean {} {
  return [mean_arrival $::free_pins max]
}

# Outputs of the free-running tree's buffers, with their slow arrival and place
proc tree_feeds {} {
  global block
  set feeds {}
  foreach inst [$block getInsts] {
    if {![regexp {^BUF} [[$inst getMaster] getName]] || [string match clock_gate_tap_* [$inst getName]]} {
      continue
    }
    set output [output_of $inst]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
      continue
    }
    if {[free_running [$output getNet]]} {
      lappend feeds [list [$output getNet] [arrival "[$inst getName]/Y" max] {*}[location $output]]
    }
  }
  return $feeds
}

# Gates with their registers and the place of their clock pins
set gates {}
foreach inst [$block getInsts] {
  if {[regexp {^ICG} [[$inst getMaster] getName]]} {
    lappend gates [list $inst [gated_clock_pins [[$inst findITerm GCLK] getNet]] {*}[location [$inst findITerm CLK]]]
  }
}
set branches {}
foreach entry $gates {
  lassign $entry inst pins
  lappend branches [expr {[mean_arrival $pins max] - [arrival "[$inst getName]/CLK" max]}]
}
set branches [lsort -real $branches]
puts [format "clock_taps: %d clock gates, %.1f to %.1f ps slow from the gate's clock pin to its registers' mean" [llength $gates] [lindex $branches 0] [lindex $branches end]]

# Group neighbouring gates, sweeping from the west: the nearest ones within
# CLOCK_GATE_GROUP_SPAN um of the first gate left, at most CLOCK_GATE_GROUP_SIZE
set span [expr {$::env(CLOCK_GATE_GROUP_SPAN) * $dbu}]
set left [lsort -integer -index 2 $gates]
set groups {}
while {[llength $left] > 0} {
  lassign [lindex $left 0] seed pins seed_x seed_y
  set near {}
  foreach entry $left {
    lassign $entry inst pins x y
    set distance [expr {abs($x - $seed_x) + abs($y - $seed_y)}]
    if {$distance <= $span} {
      lappend near [list $distance $entry]
    }
  }
  set near [lrange [lsort -real -index 0 $near] 0 [expr {$::env(CLOCK_GATE_GROUP_SIZE) - 1}]]
  set members [lmap item $near {lindex $item 1}]
  lappend groups $members
  set taken [lmap member $members {[lindex $member 0] getName}]
  set left [lmap entry $left {expr {[[lindex $entry 0] getName] in $taken ? [continue] : $entry}}]
}

proc group_pins {members} {
  set pins {}
  foreach member $members {
    lappend pins {*}[lindex $member 1]
  }
  return $pins
}

# Drive each group from a tap buffer at its centre, fed for now from its first gate's leaf
set gate_taps {}
foreach members $groups {
  set x [expr {[::tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / double([llength $members])}]
  set y [expr {[::tcl::mathop::+ {*}[lmap member $members {lindex $member 3}]] / double([llength $members])}]
  set leaf [[[lindex $members 0 0] findITerm CLK] getNet]
  set tap [add_clock_buffer "clock_gate_tap_[llength $gate_taps]" $::env(CLOCK_TAP_CELL) $x $y $leaf]
  foreach member $members {
    set pin [[lindex $member 0] findITerm CLK]
    $pin disconnect
    $pin connect [output_net $tap]
  }
  lappend gate_taps [list $tap $members 0]
}
puts "clock_taps: [llength $gates] clock gates in [llength $gate_taps] groups of at most $::env(CLOCK_GATE_GROUP_SIZE) within $::env(CLOCK_GATE_GROUP_SPAN) um"

# Hang each tap on the latest buffer output of the register tree within
# CLOCK_GATE_RADIUS um that lands its group's registers no more than half a
# delay step after the free-running mean, at most CLOCK_GATE_TAPS_PER_NET taps
# on a net. Delay buffers ahead of the tap make up the rest below. With each
# gate fed straight from the tree's buffers, the free-running mean moved from
# 396.1 to 430.5 ps under the gates' load, so the gates share a few taps and
# the taps are spread over several nets.
estimate_parasitics -placement
set mean_free [free_mean]
set feeds [tree_feeds]
set radius [expr {$::env(CLOCK_GATE_RADIUS) * $dbu}]
set half_step [expr {$::env(CLOCK_DELAY_STEP) / 2.0}]
set used [dict create]
foreach entry $gate_taps {
  lassign $entry tap members
  set input [$tap findITerm A]
  set depth [expr {[mean_arrival [group_pins $members] max] - [arrival "[$tap getName]/A" max]}]
  set wanted [expr {$mean_free - $depth}]
  lassign [location $input] tap_x tap_y
  set best ""
  set earliest ""
  foreach feed $feeds {
    lassign $feed net feed_arrival x y
    if {abs($x - $tap_x) + abs($y - $tap_y) > $radius} {
      continue
    }
    if {[dict exists $used [$net getName]] && [dict get $used [$net getName]] >= $::env(CLOCK_GATE_TAPS_PER_NET)} {
      continue
    }
    if {$earliest eq "" || $feed_arrival < [lindex $earliest 1]} {
      set earliest $feed
    }
    if {$feed_arrival <= $wanted + $half_step && ($best eq "" || $feed_arrival > [lindex $best 1])} {
      set best $feed
    }
  }
  if {$best eq ""} {
    set best $earliest
  }
  if {$best eq ""} {
    utl::error FLW 933 "No register tree feed within $::env(CLOCK_GATE_RADIUS) um of [$tap getName]"
  }
  lassign $best net feed_arrival
  $input disconnect
  $input connect $net
  dict incr used [$net getName]
  puts [format "clock_taps: %s drives %d gates, %.1f ps to their registers, on %s at %.1f ps for %.1f ps" \
    [$tap getName] [llength $members] $depth [$net getName] $feed_arrival $wanted]
}
estimate_parasitics -placement
set mean_free [free_mean]
set gated [lsort -real [lmap entry $gate_taps {mean_arrival [group_pins [lindex $entry 1]] max}]]
puts [format "clock_taps: free-running mean %.1f ps slow; gate groups' means from %.1f to %.1f ps" $mean_free [lindex $gated 0] [lindex $gated end]]

# Mean register arrival at the slow and fast corners
estimate_parasitics -placement
set total_slow 0.0
set total_fast 0.0
set count 0
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]]} {
    set name "[$inst getName]/CLK"
    set total_slow [expr {$total_slow + [arrival $name max]}]
    set total_fast [expr {$total_fast + [arrival $name min]}]
    incr count
  }
}
set mean_slow [expr {$total_slow / $count}]
set mean_fast [expr {$total_fast / $count}]
puts [format "clock_taps: mean register arrival %.1f ps slow, %.1f ps fast, over %d registers" $mean_slow $mean_fast $count]

# Partition insertion delay from its views, midway between its earliest and latest register
proc view_insertion {corner} {
  set view [open $::env(LANE_VIEWS)/trg_lane_${corner}.lib]
  set text [read $view]
  close $view
  if {![regexp {pin\("clk"\).*?min_clock_tree_path;.*?values\("([0-9.]+)"\).*?max_clock_tree_path;.*?values\("([0-9.]+)"\)} $text -> earliest latest]} {
    utl::error FLW 931 "No clock tree path in the partition's $corner view"
  }
  return [list $earliest $latest [expr {($earliest + $latest) / 2.0}]]
}
lassign [view_insertion slow] lane_min lane_max lane_insertion
lassign [view_insertion fast] lane_min_fast lane_max_fast lane_insertion_fast
# The gated branches are brought to the free-running mean below, so the top's
# mean settles there: the tap target and the root delays count from it.
set target [expr {[free_mean] - $lane_insertion - $::env(CLOCK_TAP_BIAS)}]
puts [format "clock_taps: partition insertion %.1f to %.1f ps, tap target %.1f ps at the partition pin" $lane_min $lane_max $target]

# Partitions from west to east, and the trunk's row just north of them
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "trg_lane"} {
    lappend lanes [list $inst [[$inst getBBox] xMin]]
  }
}
set lanes [lmap entry [lsort -integer -index 1 $lanes] {lindex $entry 0}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set trunk_y [expr {[[[lindex $lanes 0] getBBox] yMax] + 2 * $row_height}]
set core [$block getCoreArea]
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set pitch [expr {round($::env(CLOCK_TRUNK_PITCH) * $dbu)}]

# Build the trunk from the clock port at the centre, one chain of buffers to each end
set port_net [[$block findBTerm clk] getNet]
set root [add_clock_buffer clock_trunk_root $::env(CLOCK_TRUNK_CELL) $centre $trunk_y $port_net]
set stages [list [list $centre [output_net $root]]]
set far [expr {max($centre - [[[lindex $lanes 0] getBBox] xMin], [[[lindex $lanes end] getBBox] xMax] - $centre)}]
foreach side {west east} sign {-1 1} {
  set previous [output_net $root]
  for {set index 1} {$index * $pitch < $far} {incr index} {
    set x [expr {$centre + $sign * $index * $pitch}]
    set stage [add_clock_buffer clock_trunk_${side}_$index $::env(CLOCK_TRUNK_CELL) $x $trunk_y $previous]
    set previous [output_net $stage]
    lappend stages [list $x $previous]
  }
}
puts "clock_taps: trunk of [llength $stages] buffers at a pitch of $::env(CLOCK_TRUNK_PITCH) um"

# Hang each partition on a tap buffer fed from the nearest trunk stage
set taps {}
foreach inst $lanes {
  set pin [$inst findITerm clk]
  lassign [location $pin] pin_x pin_y
  set best -1
  foreach stage $stages {
    lassign $stage x net
    if {$best < 0 || abs($x - $pin_x) < $best} {
      set best [expr {abs($x - $pin_x)}]
      set feed $net
    }
  }
  set name "clock_tap_[lsearch $lanes $inst]"
  set tap [add_clock_buffer $name $::env(CLOCK_TAP_CELL) $pin_x $trunk_y $feed]
  $pin disconnect
  $pin connect [output_net $tap]
  lappend taps [list $inst $tap $feed 0]
}

# The trunk reaches the outer partitions' taps later than the target that the
# top's mean sets, and taps can only add delay. Where it does, delay the top's
# own register tree at its root, a buffer at a time, until the target lies
# CLOCK_TAP_LEAD ps before the latest partition's arrival without delay buffers.
# The gate taps hang on the register tree, so they move with it.
proc register_mean {} {
  global block
  set total 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[regexp {^SDF} [[$inst getMaster] getName]]} {
      set total [expr {$total + [arrival "[$inst getName]/CLK" max]}]
      incr count
    }
  }
  return [expr {$total / $count}]
}
estimate_parasitics -placement
set latest -1e9
foreach entry $taps {
  set latest [expr {max($latest, [arrival "[[lindex $entry 0] getName]/clk" max])}]
}
set wanted [expr {$latest - $::env(CLOCK_TAP_LEAD)}]
set root_delays 0
while {$target < $wanted && $root_delays < $::env(CLOCK_ROOT_MAX_DELAYS)} {
  set loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm getInst] ne $root} {
      lappend loads $iterm
    }
  }
  lassign [location [lindex $loads 0]] x y
  set delay [add_clock_buffer "clock_register_root_delay_$root_delays" $::env(CLOCK_ROOT_DELAY_CELL) $x $y $port_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect [output_net $delay]
  }
  incr root_delays
  estimate_parasitics -placement
  set target [expr {[free_mean] - $lane_insertion - $::env(CLOCK_TAP_BIAS)}]
}
if {$target < $wanted} {
  utl::error FLW 932 [format "Register tree root delayed by %d buffers and the tap target %.1f ps is still before %.1f ps" $root_delays $target $wanted]
}
set mean_slow [register_mean]
set total_fast 0.0
set count 0
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]]} {
    set total_fast [expr {$total_fast + [arrival "[$inst getName]/CLK" min]}]
    incr count
  }
}
set mean_fast [expr {$total_fast / $count}]
puts [format "clock_taps: latest partition pin %.1f ps without delays; register tree root delayed by %d buffers; mean register arrival %.1f ps slow, %.1f ps fast; tap target %.1f ps" $latest $root_delays $mean_slow $mean_fast $target]

# Add delay buffers ahead of each partition tap until its registers meet the
# mean, and ahead of each gate tap until its group meets the free-running mean
for {set pass 0} {$pass < $::env(CLOCK_TAP_PASSES)} {incr pass} {
  estimate_parasitics -placement
  set changed 0
  set updated {}
  set target [expr {[register_mean] - $lane_insertion - $::env(CLOCK_TAP_BIAS)}]
  set mean_free [free_mean]
  # A pass adds as many whole steps as the group is short, and takes one out
  # where it is more than half a step late
  set gates_updated {}
  foreach entry $gate_taps {
    lassign $entry tap members delays
    set short [expr {$mean_free - [mean_arrival [group_pins $members] max]}]
    set input [$tap findITerm A]
    if {$short > $half_step} {
      set add [expr {max(1, int($short / $::env(CLOCK_DELAY_STEP)))}]
      set net [$input getNet]
      lassign [location $input] x y
      for {set count 0} {$count < $add} {incr count} {
        set delay [add_clock_buffer "[$tap getName]_delay_$delays" $::env(CLOCK_TAP_CELL) $x $y $net]
        set net [output_net $delay]
        incr delays
      }
      $input disconnect
      $input connect $net
      incr changed
    } elseif {$short < -$half_step && $delays > 0} {
      set delay [[driver_of_net [$input getNet]] getInst]
      set net [[$delay findITerm A] getNet]
      set output [output_net $delay]
      $input disconnect
      $input connect $net
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $output
      incr delays -1
      incr changed
    }
    lappend gates_updated [list $tap $members $delays]
  }
  set gate_taps $gates_updated
  foreach entry $taps {
    lassign $entry inst tap feed delays
    set measured [arrival "[$inst getName]/clk" max]
    # One buffer a pass, while the pin is more than half a buffer's delay early:
    # a buffer's delay grows with the wire it drives, so the count is not known ahead
    set short [expr {$target - $measured}]
    set add [expr {$short > $::env(CLOCK_DELAY_STEP) / 2.0 ? 1 : 0}]
    if {$add > 0} {
      set input [$tap findITerm A]
      set net [$input getNet]
      lassign [location $input] x y
      for {set count 0} {$count < $add} {incr count} {
        set delay [add_clock_buffer "[$tap getName]_delay_[expr {$delays + $count}]" $::env(CLOCK_TAP_DELAY_CELL) $x $y $net]
        set net [output_net $delay]
      }
      $input disconnect
      $input connect $net
      incr delays $add
      incr changed
    }
    lappend updated [list $inst $tap $feed $delays]
    puts [format "clock_taps: pass %d %s pin %.1f ps against %.1f, %d delay buffers added, %d in all" $pass [$inst getName] $measured $target [expr {max($add, 0)}] $delays]
  }
  set taps $updated
  if {$changed == 0} {
    break
  }
}

# Remove the clock buffers that are left without loads
set removed 1
set total_removed 0
while {$removed > 0} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      continue
    }
    set output [output_of $inst]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
      continue
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
  incr total_removed $removed
}
puts "clock_taps: removed $total_removed clock buffers without loads"

# Report where each partition's registers and each gated branch sit against the top's mean
estimate_parasitics -placement
set gated {}
set gated_fast {}
foreach entry $gates {
  lappend gated [mean_arrival [lindex $entry 1] max]
  lappend gated_fast [mean_arrival [lindex $entry 1] min]
}
set gated [lsort -real $gated]
set gated_fast [lsort -real $gated_fast]
set mean_free [free_mean]
set mean_free_fast [mean_arrival $::free_pins min]
set off_mean [llength [lmap mean $gated {expr {abs($mean - $mean_free) > 30 ? $mean : [continue]}}]]
set off_fast [llength [lmap mean $gated_fast {expr {abs($mean - $mean_free_fast) > 30 ? $mean : [continue]}}]]
set tap_delays [::tcl::mathop::+ 0 {*}[lmap entry $gate_taps {lindex $entry 2}]]
puts [format "clock_taps: after the taps, free-running mean %.1f ps slow; gated branches' means from %.1f to %.1f ps, %d of %d more than 30 ps off; %d gate taps with %d delay buffers" $mean_free [lindex $gated 0] [lindex $gated end] $off_mean [llength $gated] [llength $gate_taps] $tap_delays]
puts [format "clock_taps: after the taps, free-running mean %.1f ps fast; gated branches' means from %.1f to %.1f ps, %d of %d more than 30 ps off" $mean_free_fast [lindex $gated_fast 0] [lindex $gated_fast end] $off_fast [llength $gated_fast]]

# Report the clock path that each group shares with the free-running registers,
# up to the tree net that feeds its tap's delay chain
foreach entry $gate_taps {
  lassign $entry tap members delays
  set net [[$tap findITerm A] getNet]
  set driver [driver_of_net $net]
  while {$driver ne "NULL" && [string match "[$tap getName]_delay_*" [[$driver getInst] getName]]} {
    set net [[[$driver getInst] findITerm A] getNet]
    set driver [driver_of_net $net]
  }
  if {$driver eq "NULL"} {
    continue
  }
  set pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
  puts [format "clock_taps: %s shares %.1f ps slow, %.1f ps fast of its path (%s); its registers %+.1f ps slow, %+.1f ps fast from the free-running mean" \
    [$tap getName] [arrival $pin max] [arrival $pin min] [$net getName] \
    [expr {[mean_arrival [group_pins $members] max] - $mean_free}] [expr {[mean_arrival [group_pins $members] min] - $mean_free_fast}]]
}

set mean_slow [register_mean]
set total_fast 0.0
set count 0
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]]} {
    set total_fast [expr {$total_fast + [arrival "[$inst getName]/CLK" min]}]
    incr count
  }
}
set mean_fast [expr {$total_fast / $count}]
puts [format "clock_taps: mean register arrival %.1f ps slow, %.1f ps fast, after the taps" $mean_slow $mean_fast]
foreach inst $lanes {
  set pin "[$inst getName]/clk"
  set slow [expr {[arrival $pin max] + $lane_insertion - $mean_slow}]
  set fast [expr {[arrival $pin min] + $lane_insertion_fast - $mean_fast}]
  puts [format "clock_taps: %s registers %+.1f ps slow, %+.1f ps fast from the top's mean" [$inst getName] $slow $fast]
}
