# Cells by unit

set source $::env(UNIT_SOURCE)

# Read a database, or link a netlist on the kit's and the levels' abstracts
if {[string match *.odb $source]} {
  read_db $source
} else {
  set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeram7_128x64 fakeram_256x128} {
    read_lef $lef_dir/$macro.lef
  }
  foreach lef [expr {[info exists ::env(UNIT_LEFS)] ? $::env(UNIT_LEFS) : ""}] {
    read_lef $lef
  }
  suppress_message ORD 2011
  read_verilog $source
  link_design $::env(UNIT_LEVEL)
}
set block [ord::get_db_block]
puts "unit_cells: [$block getName] from $source"

# Name the unit that an instance name carries, if any
# Generate indices are dropped, so that the eight lane_gather slices count as one unit.
proc named_unit {name} {
  if {[regexp {^(?:gen_lane\\?\[\d+\\?\]\.)?(u_[A-Za-z0-9_]+)[/.]} $name -> unit]} {
    return $unit
  }
  if {[regexp {^_\d+_$} $name] || [regexp {^(place|input|output|wire|load_slew|rebuffer|split|max_cap|max_length|fanout|clone)\d+} $name]} {
    return ""
  }
  return own
}

# Give an unnamed cell the unit that most of its loads belong to, or else its driver's
# Memoized, because the cones of synthesis's anonymous cells overlap.
array set unit_of {}
proc unit {inst} {
  global unit_of
  set name [$inst getName]
  if {[info exists unit_of($name)]} {
    return $unit_of($name)
  }
  set unit [named_unit $name]
  if {$unit ne ""} {
    set unit_of($name) $unit
    return $unit
  }
  set unit_of($name) own
  set votes [dict create]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [$load getInst] ne $inst} {
        dict incr votes [unit [$load getInst]]
      }
    }
  }
  if {[dict size $votes] == 0} {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal]} {
          dict incr votes [unit [$driver getInst]]
        }
      }
    }
  }
  if {[dict size $votes] > 0} {
    set unit [lindex [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $votes]] 0]
  } else {
    set unit own
  }
  set unit_of($name) $unit
  return $unit
}

# Count cells by unit, with taps, macros and partitions apart
set cells [dict create]
set named [dict create]
set taps 0
set macros 0
set partitions 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "trg_lane"} {
    incr partitions
  } elseif {[$master isBlock]} {
    incr macros
  } elseif {[string match TAPCELL* [$master getName]]} {
    incr taps
  } else {
    set unit [unit $inst]
    dict incr cells $unit
    if {[named_unit [$inst getName]] ne ""} {
      dict incr named $unit
    }
  }
}

# Report the counts
set total 0
foreach unit [lsort [dict keys $cells]] {
  set count [dict get $cells $unit]
  set by_name [expr {[dict exists $named $unit] ? [dict get $named $unit] : 0}]
  puts [format "unit_cells: %-22s %7d cells (%d by name, %d by load)" $unit $count $by_name [expr {$count - $by_name}]]
  incr total $count
}
puts [format "unit_cells: %-22s %7d cells" total $total]
puts [format "unit_cells: %-22s %7d" taps $taps]
puts [format "unit_cells: %-22s %7d" macros $macros]
puts [format "unit_cells: %-22s %7d" partitions $partitions]
puts [format "unit_cells: %-22s %7d" instances [expr {$total + $taps + $macros + $partitions}]]
