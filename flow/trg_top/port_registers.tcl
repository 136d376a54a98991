# Port register placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set lane_master [[ord::get_db] findMaster trg_lane]

proc is_flop {inst} {
  regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

# Follow a net to the flops that it feeds, through at most two cells of logic
proc loads_of {net levels} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_flop $inst]} {
      lappend found $inst
    } elseif {$levels > 0 && ![[$inst getMaster] isBlock]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[loads_of [$output getNet] [expr {$levels - 1}]]
        }
      }
    }
  }
  return $found
}

# Follow a net back to the flop that drives it, through buffers and inverters
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_flop $inst]} {
      return $inst
    }
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          return [driver_of [$input getNet]]
        }
      }
    }
  }
  return ""
}

# Pair each register with the x of the pin that it serves, once, nearest pin first
proc register_targets {pairs} {
  set seen {}
  set targets {}
  foreach pair [lsort -integer -index 1 $pairs] {
    lassign $pair flop x
    if {![dict exists $seen $flop]} {
      dict set seen $flop 1
      lappend targets [list $flop $x]
    }
  }
  return $targets
}

# Mark the taps and end caps of every row as taken, in a global because ORFS sources hooks inside a procedure
set ::taken {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    dict lappend ::taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# Put each register in the first free sites of the given rows, at or after its target x and before the limit
proc settle {targets rows limit} {
  set placed 0
  foreach target $targets {
    lassign $target flop x
    if {[$flop getPlacementStatus] eq "FIRM"} {
      puts "port_registers: [$flop getName] serves more than one pin group and stays where it was first put"
      continue
    }
    set width [[$flop getMaster] getWidth]
    foreach row $rows {
      set box [$row getBBox]
      set site [[$row getSite] getWidth]
      set start [expr {[$box xMin] + max(0, ($x - $width / 2 - [$box xMin] + $site - 1) / $site) * $site}]
      set intervals [expr {[dict exists $::taken [$box yMin]] ? [lsort -integer -index 0 [dict get $::taken [$box yMin]]] : {}}]
      foreach interval $intervals {
        lassign $interval from to
        if {$start < $to && $start + $width > $from} {
          set start [expr {[$box xMin] + (($to - [$box xMin] + $site - 1) / $site) * $site}]
        }
      }
      if {$start + $width <= min($limit, [$box xMax])} {
        $flop setOrient [$row getOrient]
        $flop setLocation $start [$box yMin]
        $flop setPlacementStatus FIRM
        dict lappend ::taken [$box yMin] [list $start [expr {$start + $width}]]
        incr placed
        break
      }
    }
  }
  return $placed
}

# Rows of the band above a box, nearest first
proc rows_above {box} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] >= [$box yMax] && [$row_box xMin] <= [$box xMin] && [$row_box xMax] >= [$box xMax]} {
      lappend rows [list $row [$row_box yMin]]
    }
  }
  return [lmap entry [lsort -integer -index 1 $rows] {lindex $entry 0}]
}

# Place each partition's port registers in the band rows just above its pins
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $lane_master} {
    continue
  }
  set pairs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $pin in {clk scan_en} || [regexp {^(lane|scan)_} $pin]} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[$iterm isInputSignal]} {
      set flops [list [driver_of $net]]
    } else {
      set flops [loads_of $net 2]
    }
    foreach flop $flops {
      if {$flop ne ""} {
        lappend pairs [list $flop $x]
      }
    }
  }
  set targets [register_targets $pairs]
  set box [$inst getBBox]
  set placed [settle $targets [lrange [rows_above $box] 0 $::env(PORT_REGISTER_ROWS)-1] [$box xMax]]
  puts "port_registers: $placed of [llength $targets] registers of [$inst getName] above its pins"
}

# Place the trigger pin registers in the top rows under the trigger pins
set pairs {}
foreach bterm [$block getBTerms] {
  if {![string match {trig_*} [$bterm getName]]} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[$bterm getIoType] eq "INPUT"} {
    set flops [loads_of [$bterm getNet] 2]
  } else {
    set flops [list [driver_of [$bterm getNet]]]
  }
  foreach flop $flops {
    lappend pairs [list $flop $x]
  }
}
set top_rows {}
foreach row [$block getRows] {
  lappend top_rows [list $row [[$row getBBox] yMin]]
}
set top_rows [lmap entry [lrange [lsort -integer -decreasing -index 1 $top_rows] 0 $::env(PORT_REGISTER_ROWS)-1] {lindex $entry 0}]
set targets [register_targets $pairs]
set placed [settle $targets $top_rows [$core xMax]]
puts "port_registers: $placed of [llength $targets] trigger registers under the trigger pins"

# Place the gather's centre registers in the middle of the band at the die's centre, lane 0 at the west.
# Left to the placer, they drift towards their lanes and pull the global sequencer's held pulses and the
# cross-lane compare apart, so that one cycle crosses the band twice.
set dbu [$block getDbUnitsPerMicron]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set pitch [expr {round($::env(CENTRE_REGISTER_PITCH) * $dbu)}]
set band_bottom 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $lane_master} {
    set band_bottom [expr {max($band_bottom, [[$inst getBBox] yMax])}]
  }
}
set band_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $band_bottom && [$box xMin] <= $centre_x - 4 * $pitch && [$box xMax] >= $centre_x + 4 * $pitch} {
    lappend band_rows [list $row [$box yMin]]
  }
}
set band_rows [lmap entry [lsort -integer -index 1 $band_rows] {lindex $entry 0}]
set middle [expr {[llength $band_rows] / 2 - $::env(CENTRE_REGISTER_ROWS)}]
set centre_rows {}
for {set index 0} {$index < $::env(CENTRE_REGISTER_ROWS)} {incr index} {
  lappend centre_rows [lindex $band_rows [expr {$middle + 2 * $index}]]
}

# Find the centre registers by name, lane by lane
set centre_pattern {u_lane_gather/(flags|hits|record_valid|record_slot|record_link|record_preset|record_lane_ok|record_tag)(\\?\[|\$)}
set centre_flops {}
foreach inst [$block getInsts] {
  if {[is_flop $inst] && [regexp $centre_pattern [$inst getName]] && [regexp {gen_lane\\?\[([0-9]+)\\?\]} [$inst getName] -> lane]} {
    dict lappend centre_flops $lane $inst
  }
}
foreach lane [lsort -integer [dict keys $centre_flops]] {
  set x [expr {$centre_x + ($lane - 4) * $pitch}]
  set targets [lmap flop [dict get $centre_flops $lane] {list $flop $x}]
  set placed [settle $targets $centre_rows [expr {$x + $pitch}]]
  puts "port_registers: $placed of [llength $targets] centre registers of lane $lane at the centre"
  if {$placed != [llength $targets]} {
    utl::error FLW 921 "Lane $lane has centre registers that do not fit in [llength $centre_rows] rows of [expr {double($pitch) / $dbu}] um"
  }
}
if {[dict size $centre_flops] != 8} {
  utl::error FLW 922 "Found centre registers of [dict size $centre_flops] lanes, expected 8"
}
