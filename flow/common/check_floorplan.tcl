# Floorplan and scan check

set failures 0

# Print one figure with its verdict
proc report {name value target passed} {
  global failures
  set verdict [expr {$passed ? "pass" : "FAIL"}]
  puts [format "%-4s  %-44s %-22s target %s" $verdict [string map {\\ ""} $name] $value $target]
  if {!$passed} {
    incr failures
  }
}

# Print a figure that has no target here
proc note {name value remark} {
  puts [format "info  %-44s %-22s %s" $name $value $remark]
}

# Follow a net across buffers and inverters to the scan inputs, partition pins and scan outputs it reaches
proc successors {net partition_pins} {
  set reached {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set master_name [$master getName]
      set pin_name [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        if {[string match $partition_pins $pin_name]} {
          lappend reached [list partition $iterm]
        }
      } elseif {[string match SDF* $master_name] && $pin_name eq "SI"} {
        lappend reached [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
    foreach port [$current getBTerms] {
      if {[string match "scan_out*" [$port getName]]} {
        lappend reached [list port $port]
      }
    }
  }
  return $reached
}

# Read the targets, the flow settings and the locked limits
foreach name {CHECK_TARGETS CHECK_ODB FLOW_HOME} {
  if {![info exists ::env($name)]} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
if {[catch {source $::env(CHECK_TARGETS)} message]} {
  puts "FAIL: the targets in $::env(CHECK_TARGETS) could not be read: $message"
  exit 1
}
set config [expr {[info exists ::env(CHECK_CONFIG)] ? $::env(CHECK_CONFIG) : $targets(config)}]
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "placed"}]
if {$stage ni {placed final}} {
  puts "FAIL: CHECK_STAGE is $stage, not placed or final"
  exit 1
}
puts "Checking $::env(CHECK_ODB) ($stage) against $::env(CHECK_TARGETS), flow settings from $config, limits from $targets(limits)"

set names {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y}
if {[catch {exec -ignorestderr make -s -f $::env(FLOW_HOME)/Makefile DESIGN_CONFIG=$config {*}[lmap name $names {string cat print- $name}]} printed]} {
  puts "FAIL: the flow settings could not be printed from $config: $printed"
  exit 1
}
foreach line [split $printed "\n"] {
  if {[regexp {^([A-Z_]+): (.*)$} $line -> name value]} {
    set settings($name) [string trim $value]
  }
}
foreach name $names {
  if {![info exists settings($name)]} {
    puts "FAIL: the flow setting $name could not be read from $config"
    exit 1
  }
}

if {[catch {open $targets(limits)} channel]} {
  puts "FAIL: $channel"
  exit 1
}
set limits_text [read $channel]
close $channel
if {![regexp {\[routing\][^\[]*top_layer\s*=\s*"(\w+)"} $limits_text -> top_layer]
    || ![regexp {\[routing\][^\[]*top_supply_layer\s*=\s*"(\w+)"} $limits_text -> top_supply_layer]} {
  puts "FAIL: $targets(limits) gives no routing top_layer and top_supply_layer"
  exit 1
}

if {![file isfile $::env(CHECK_ODB)]} {
  puts "FAIL: no database $::env(CHECK_ODB)"
  exit 1
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]

# Routed wires, so that a placed database is never taken for a final one
if {$stage eq "final"} {
  set routed 0
  set signal_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    incr signal_nets
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
  }
  report "routed signal nets" "$routed of $signal_nets" "more than 0" [expr {$routed > 0}]
}

# Outline
set width [expr {[$die dx] / $dbu}]
set height [expr {[$die dy] / $dbu}]
set aspect [expr {$width / $height}]
if {[info exists targets(aspect)]} {
  report "outline (um)" [format "%.2f x %.2f" $width $height] "1:[format %g [expr {1 / $targets(aspect)}]]" \
    [expr {abs($aspect - $targets(aspect)) < 0.001}]
} else {
  note "outline (um)" [format "%.2f x %.2f" $width $height] "no target"
}

# Utilization
# Fill and decap cells (class CORE SPACER) count nowhere, taps count in the
# utilization but not in the Vt mix, as in the project's measure after placement.
set cell_area 0.0
set tap_area 0.0
set fill_area 0.0
set macro_area 0.0
set cells 0
set taps 0
set fills 0
set slvt_cells 0
set macros {}
set std_cells {}
set std_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
  switch -glob [$master getType] {
    BLOCK* {
      set macro_area [expr {$macro_area + $area}]
      lappend macros $inst
    }
    CORE_WELLTAP {
      set tap_area [expr {$tap_area + $area}]
      incr taps
      lappend std_cells $inst
      lappend std_boxes [$inst getBBox]
    }
    CORE_SPACER {
      set fill_area [expr {$fill_area + $area}]
      incr fills
    }
    default {
      set cell_area [expr {$cell_area + $area}]
      incr cells
      if {[string match *_SL [$master getName]]} {
        incr slvt_cells
      }
      lappend std_cells $inst
      lappend std_boxes [$inst getBBox]
    }
  }
}
set core_area [expr {[$core dx] * [$core dy] / ($dbu * $dbu)}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
puts [format "      cells %.1f um2, taps %.1f um2, macros %.1f um2, core %.1f um2" $cell_area $tap_area $macro_area $core_area]
puts [format "      %d cells, %d taps, %d macros, %d fill and decap cells (%.1f um2, not counted)" \
  $cells $taps [llength $macros] $fills $fill_area]
if {![info exists targets(utilization_pct)]} {
  note "utilization (%)" [format %.1f $utilization] "no target"
} elseif {$stage eq "placed"} {
  report "utilization (%)" [format %.1f $utilization] "$targets(utilization_pct) +/- $targets(utilization_tolerance_pct)" \
    [expr {abs($utilization - $targets(utilization_pct)) <= $targets(utilization_tolerance_pct)}]
} else {
  note "utilization (%)" [format %.1f $utilization] \
    "target $targets(utilization_pct) +/- $targets(utilization_tolerance_pct) is judged on the placed database"
}

set slvt_pct [expr {$cells > 0 ? 100.0 * $slvt_cells / $cells : 0.0}]
report "SLVT cells (%)" [format "%.1f of %d" $slvt_pct $cells] "at most $targets(slvt_max_pct)" \
  [expr {$cells > 0 && $slvt_pct <= $targets(slvt_max_pct)}]

# Count cells that the flow's dont_use list bars
# Fill and decap cells are left out, and the clock-gate wrapper instantiates its ICG by name,
# which the list bars only from mapping.
if {![info exists ::env(DONT_USE_CELLS)] || [string trim $::env(DONT_USE_CELLS)] eq ""} {
  report "barred cells" "no dont_use list" "DONT_USE_CELLS set" 0
} else {
  set barred {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master getType] eq "CORE_SPACER" || $master_name in $targets(barred_exceptions)} continue
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $master_name]} {
        dict incr barred $master_name
        break
      }
    }
  }
  set barred_count [tcl::mathop::+ 0 {*}[dict values $barred]]
  report "barred cells" $barred_count 0 [expr {$barred_count == 0}]
  dict for {master_name count} $barred {
    puts "      $count $master_name"
  }
}

# Macro orientation and flush placement
dict for {master_name rule} $targets(macros) {
  set placed {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend placed $inst
    }
  }
  report "$master_name count" [llength $placed] [dict get $rule count] [expr {[llength $placed] == [dict get $rule count]}]

  foreach inst $placed {
    set box [$inst getBBox]
    set orientation [$inst getOrient]
    report "[$inst getName] orientation" $orientation [dict get $rule orientation] \
      [expr {$orientation eq [dict get $rule orientation]}]
    foreach edge [expr {[dict exists $rule flush] ? [dict get $rule flush] : {}}] {
      switch $edge {
        west { set gap [expr {[$box xMin] - [$die xMin]}] }
        east { set gap [expr {[$die xMax] - [$box xMax]}] }
        south { set gap [expr {[$box yMin] - [$die yMin]}] }
        north { set gap [expr {[$die yMax] - [$box yMax]}] }
      }
      report "[$inst getName] $edge gap (um)" [format %.3f [expr {$gap / $dbu}]] 0 [expr {$gap == 0}]
    }
  }

  # A column from an edge: the first macro flush with it, then a fixed spacing between neighbours
  if {[dict exists $rule column] && [llength $placed] > 0} {
    set spacing [expr {round([dict get $rule spacing] * $dbu)}]
    set tops [lsort -integer -decreasing [lmap inst $placed {[$inst getBBox] yMax}]]
    set bottoms [lsort -integer -decreasing [lmap inst $placed {[$inst getBBox] yMin}]]
    set edge_gap [expr {[$die yMax] - [lindex $tops 0]}]
    report "$master_name column gap from the [dict get $rule column] edge (um)" [format %.3f [expr {$edge_gap / $dbu}]] 0 \
      [expr {$edge_gap == 0}]
    for {set index 1} {$index < [llength $placed]} {incr index} {
      set gap [expr {[lindex $bottoms [expr {$index - 1}]] - [lindex $tops $index]}]
      report "$master_name column spacing $index (um)" [format %.3f [expr {$gap / $dbu}]] [dict get $rule spacing] \
        [expr {$gap == $spacing}]
    }
  }
}

# Keep-outs: the nearest standard cell or tap to each macro
if {[info exists targets(keepout_um)]} {
  foreach inst $macros {
    set box [$inst getBBox]
    set nearest -1
    foreach cell $std_boxes {
      set dx [expr {max([$box xMin] - [$cell xMax], [$cell xMin] - [$box xMax], 0)}]
      set dy [expr {max([$box yMin] - [$cell yMax], [$cell yMin] - [$box yMax], 0)}]
      set distance [expr {max($dx, $dy)}]
      if {$nearest < 0 || $distance < $nearest} {
        set nearest $distance
      }
    }
    report "[$inst getName] keep-out (um)" [format %.3f [expr {$nearest / $dbu}]] "at least $targets(keepout_um)" \
      [expr {$nearest / $dbu >= $targets(keepout_um) - 0.001}]
  }
  report "macro row halo setting (um)" "$settings(MACRO_ROWS_HALO_X) $settings(MACRO_ROWS_HALO_Y)" "at least $targets(keepout_um)" \
    [expr {$settings(MACRO_ROWS_HALO_X) >= $targets(keepout_um) && $settings(MACRO_ROWS_HALO_Y) >= $targets(keepout_um)}]
} else {
  note "macro row halo setting (um)" "$settings(MACRO_ROWS_HALO_X) $settings(MACRO_ROWS_HALO_Y)" "no keep-out target"
}

# Partition row
if {[info exists targets(partition_master)]} {
  set row {}
  set misnamed {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne $targets(partition_master)} continue
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp $targets(partition_name) $name -> lane]} {
      lappend row [list $lane $inst]
    } else {
      lappend misnamed $name
    }
  }
  report "partitions" [llength $row] $targets(partition_count) \
    [expr {[llength $row] == $targets(partition_count) && [llength $misnamed] == 0}]
  if {[llength $misnamed] > 0} {
    puts "      not named as a lane: $misnamed"
  }

  # One row, numbered from the west
  set row [lsort -integer -index 1 [lmap entry $row {list [lindex $entry 0] [[[lindex $entry 1] getBBox] xMin] [lindex $entry 1]}]]
  set bottoms [lsort -unique [lmap entry $row {[[lindex $entry 2] getBBox] yMin}]]
  report "partition bottom edges (um)" [lmap y $bottoms {format %.3f [expr {$y / $dbu}]}] "one row" \
    [expr {[llength $bottoms] == 1}]
  set order [lmap entry $row {lindex $entry 0}]
  set expected {}
  for {set lane 0} {$lane < [llength $row]} {incr lane} {
    lappend expected $lane
  }
  report "lanes from west to east" $order "lane 0 at the west" [expr {$order eq $expected}]

  # Areas of the partitions and of the band of top logic above the row
  set partition_area 0.0
  set row_top [$core yMin]
  foreach entry $row {
    set box [[lindex $entry 2] getBBox]
    set partition_area [expr {$partition_area + ([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / ($dbu * $dbu)}]
    set row_top [expr {max($row_top, [$box yMax])}]
  }
  set band_area [expr {[$core dx] * ([$core yMax] - $row_top) / ($dbu * $dbu)}]
  set band_used 0.0
  set band_count 0
  set outside_used 0.0
  set outside_count 0
  foreach inst $std_cells {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    if {[[$inst getBBox] yMin] >= $row_top} {
      set band_used [expr {$band_used + $area}]
      incr band_count
    } else {
      set outside_used [expr {$outside_used + $area}]
      incr outside_count
    }
  }
  note "partition area (um2)" [format %.1f $partition_area] \
    [format "%.1f%% of the core, %d partitions" [expr {100.0 * $partition_area / $core_area}] [llength $row]]
  note "band height (um)" [format %.3f [expr {([$core yMax] - $row_top) / $dbu}]] "from the row to the core's north edge"
  note "band utilization (%)" [format %.1f [expr {$band_area > 0 ? 100.0 * $band_used / $band_area : 0.0}]] \
    [format "cells and taps %.1f of %.1f um2, %d instances" $band_used $band_area $band_count]
  note "cells and taps outside the band (um2)" [format %.1f $outside_used] \
    [format "%d instances below the band" $outside_count]

  # Channels: the planned width rounded up to the track grid of the partition pitch, and never above the limit
  set channel_low [expr {round($targets(channel_um) * $dbu)}]
  set channel_high [expr {round(($targets(channel_um) + $targets(channel_grid_um)) * $dbu)}]
  set channel_max [expr {round($targets(channel_max_um) * $dbu)}]
  for {set index 1} {$index < [llength $row]} {incr index} {
    set west [[lindex $row [expr {$index - 1}] 2] getBBox]
    set east [[lindex $row $index 2] getBBox]
    set gap [expr {[$east xMin] - [$west xMax]}]
    report "channel [lindex $row [expr {$index - 1}] 0] to [lindex $row $index 0] (um)" [format %.3f [expr {$gap / $dbu}]] \
      "$targets(channel_um) + [format %g $targets(channel_grid_um)] grid, at most $targets(channel_max_um)" \
      [expr {$gap >= $channel_low && $gap < $channel_high && $gap <= $channel_max}]
  }

  # Lane pins: each top lane port feeds its own partition's pin, through its port buffer, from straight below
  set lane_of {}
  foreach entry $row {
    dict set lane_of [lindex $entry 2] [lindex $entry 0]
  }
  set checked 0
  set misplaced {}
  set worst 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set matched 0
    dict for {port bits} $targets(lane_ports) {
      if {[regexp "^${port}\\\[(\[0-9\]+)\\\]\$" $name -> bit]} {
        set matched 1
        break
      }
    }
    if {!$matched} continue
    incr checked
    set lane [expr {$bit / $bits}]
    set pin_name [expr {$bits > 1 ? "$port\[[expr {$bit % $bits}]\]" : $port}]
    set sinks {}
    foreach item [successors [$bterm getNet] lane_*] {
      if {[lindex $item 0] eq "partition"} {
        lappend sinks [lindex $item 1]
      }
    }
    if {[llength $sinks] != 1} {
      lappend misplaced "$name ([llength $sinks] partition pins on its net)"
      continue
    }
    set iterm [lindex $sinks 0]
    set inst [$iterm getInst]
    if {[dict get $lane_of $inst] != $lane || [[$iterm getMTerm] getName] ne $pin_name} {
      lappend misplaced "$name (feeds [string map {\\ ""} [$inst getName]] [[$iterm getMTerm] getName])"
      continue
    }
    set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set partition_box [$iterm getBBox]
    set offset [expr {abs(([$pin_box xMin] + [$pin_box xMax]) - ([$partition_box xMin] + [$partition_box xMax])) / 2.0}]
    set worst [expr {max($worst, $offset)}]
    if {$offset / $dbu > $targets(lane_pin_offset_um) || [$partition_box yMin] != [[$inst getBBox] yMin]} {
      lappend misplaced [format "%s (%.3f um off, partition pin %s)" $name [expr {$offset / $dbu}] \
        [expr {[$partition_box yMin] == [[$inst getBBox] yMin] ? "on the south edge" : "off the south edge"}]]
    }
  }
  report "lane pins under their partition pins" "[expr {$checked - [llength $misplaced]}] of $checked" \
    "all, within $targets(lane_pin_offset_um) um" [expr {$checked > 0 && [llength $misplaced] == 0}]
  puts [format "      largest offset %.3f um" [expr {$worst / $dbu}]]
  if {[llength $misplaced] > 0} {
    puts "      for example: [lrange $misplaced 0 9]"
  }
}

# Pin sides and layers
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set wrong_side {}
set too_high {}
set sides {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  foreach {pattern side} $targets(pin_sides) {
    if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} break
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box yMin] == [$die yMin]} {
        set edge south
      } elseif {[$box yMax] == [$die yMax]} {
        set edge north
      } elseif {[$box xMin] == [$die xMin]} {
        set edge west
      } elseif {[$box xMax] == [$die xMax]} {
        set edge east
      } else {
        set edge inside
      }
      if {$edge ne $side} {
        lappend wrong_side "$name ($edge)"
      }
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend too_high "$name ([[$box getTechLayer] getName])"
      }
      dict incr sides $edge
    }
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend wrong_side "$name (no pin)"
  }
}
report "pins per edge" $sides "as the pin sides" [expr {[llength $wrong_side] == 0}]
if {[llength $wrong_side] > 0} {
  puts "      on the wrong side: [lrange $wrong_side 0 19]"
}
report "pins above $top_layer" [llength $too_high] 0 [expr {[llength $too_high] == 0}]

foreach {name side} $targets(centre_pins) {
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  set offset [expr {(([$box xMin] + [$box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0) / $dbu}]
  report "$name offset from the centre (um)" [format %.3f $offset] "within $targets(centre_tolerance_um)" \
    [expr {abs($offset) <= $targets(centre_tolerance_um)}]
}

# Routing layers
report "MAX_ROUTING_LAYER" $settings(MAX_ROUTING_LAYER) "$top_layer (limits)" [expr {$settings(MAX_ROUTING_LAYER) eq $top_layer}]
report "MIN_ROUTING_LAYER" $settings(MIN_ROUTING_LAYER) "below $top_layer" \
  [expr {[[$tech findLayer $settings(MIN_ROUTING_LAYER)] getRoutingLevel] < $top_level}]
set supply_layers {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {![info exists highest([$bterm getName])] || $level > $highest([$bterm getName])} {
        set highest([$bterm getName]) $level
        set supply_top([$bterm getName]) [[$box getTechLayer] getName]
      }
    }
  }
}
foreach net {VDD VSS} {
  set layer [expr {[info exists supply_top($net)] ? $supply_top($net) : "none"}]
  report "$net pins, top layer" $layer "$top_supply_layer (limits)" [expr {$layer eq $top_supply_layer}]
}

# Scan chains: follow each from scan_in through SI pins, across buffers and inverters, to scan_out
set on_chain {}
set chain_count 0
set partition_chains 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} continue
  set net [$bterm getNet]

  # A chain that enters a hardened block must leave it on the same chain's scan_out
  set first [successors $net scan_in*]
  if {[llength $first] == 1 && [lindex $first 0 0] eq "partition"} {
    set entry [lindex $first 0 1]
    set inst [$entry getInst]
    set inst_name [string map {\\ ""} [$inst getName]]
    set pin [[$entry getMTerm] getName]
    set end ok
    if {![info exists targets(partition_master)] || ![dict exists $lane_of $inst]} {
      set end "enters $inst_name, which is no partition"
    } else {
      set lane [dict get $lane_of $inst]
      set width [llength [lsearch -all [lmap mterm [[$inst getMaster] getMTerms] {$mterm getName}] {scan_in\[*\]}]]
      set expected_pin "scan_in\[[expr {$index % $width}]\]"
      if {$lane != $index / $width || $pin ne $expected_pin} {
        set end "enters lane $lane at $pin, not lane [expr {$index / $width}] at $expected_pin"
      } else {
        set exit_pin "scan_out\[[expr {$index % $width}]\]"
        set exit_net [[$inst findITerm $exit_pin] getNet]
        set reached [expr {$exit_net eq "NULL" ? {} : [successors $exit_net scan_in*]}]
        if {[llength $reached] != 1 || [lindex $reached 0 0] ne "port" || [[lindex $reached 0 1] getName] ne "scan_out\[$index\]"} {
          set end "leaves $exit_pin to [llength $reached] successors, not to scan_out\[$index\]"
        }
      }
    }
    incr partition_chains
    report "chain $index" "through $inst_name" "scan_in to scan_out" [expr {$end eq "ok"}]
    if {$end ne "ok"} {
      puts "      $end"
    }
    continue
  }

  set length 0
  set last ""
  set end ""
  while {$end eq ""} {
    set reached [successors $net scan_in*]
    lassign [lindex $reached 0] kind object
    if {[llength $reached] != 1} {
      set end "broken after [expr {$last eq "" ? [$bterm getName] : [$last getName]}] ([llength $reached] successors)"
    } elseif {$kind eq "partition"} {
      set end "enters [[$object getInst] getName] after [expr {$last eq "" ? [$bterm getName] : [$last getName]}]"
    } elseif {$kind eq "port" && [$object getName] ne "scan_out\[$index\]"} {
      set end "crosses to [$object getName]"
    } elseif {$kind eq "port"} {
      set end ok
    } else {
      set last $object
      if {[dict exists $on_chain $last]} {
        set end "loops at [$last getName]"
      } else {
        dict set on_chain $last $index
        incr length
        set net [[$last findITerm QN] getNet]
      }
    }
  }
  incr chain_count
  set first_stage_end [expr {$last ne "" && [string match $targets(first_stage_pattern) [$last getName]]}]
  report "chain $index" "$length flops" "scan_in to scan_out" [expr {$end eq "ok" && !$first_stage_end}]
  if {$end ne "ok"} {
    puts "      $end"
  } elseif {$first_stage_end} {
    puts "      ends on the synchronizer first stage [$last getName]"
  }
}
report "chains" $chain_count $targets(chains) [expr {$chain_count == $targets(chains)}]
set expected_partition_chains [expr {[info exists targets(partition_chains)] ? $targets(partition_chains) : 0}]
if {$expected_partition_chains > 0 || $partition_chains > 0} {
  report "chains through partitions" $partition_chains $expected_partition_chains \
    [expr {$partition_chains == $expected_partition_chains}]
}

set off_chain {}
set flops 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    lappend off_chain "[$inst getName] ($master_name)"
  } elseif {[string match SDF* $master_name]} {
    incr flops
    if {![dict exists $on_chain $inst]} {
      lappend off_chain [$inst getName]
    }
  }
}
report "flops off every chain" "[llength $off_chain] of $flops" 0 [expr {[llength $off_chain] == 0}]
if {[llength $off_chain] > 0} {
  puts "      for example: [lrange $off_chain 0 9]"
}

if {$failures > 0} {
  puts "FAIL: $failures check(s) missed their target"
  exit 1
}
puts "PASS: floorplan and scan targets met"
