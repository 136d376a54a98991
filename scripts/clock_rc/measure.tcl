# Clock arrival at the top's registers and the lanes' clock pins, one corner

source $::env(SCRIPTS_DIR)/load.tcl

proc wire_cap {net} {
  return [$net wire_capacitance [sta::cmd_scene] max]
}

set case $::env(MEASURE_CASE)
set corner $::env(CORNERS)
set out $::env(MEASURE_OUT)_$corner
if {$case eq "spef"} {
  load_design 6_final.odb 6_final.sdc
} else {
  load_design 5_1_grt.odb 5_1_grt.sdc
}
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
puts "measure: clk wire cap [wire_cap [get_nets clk]]"

# Walk each clock sink back to the port, noting the nets and any clock gate
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}
set net_class [dict create]
proc classify {net} {
  global net_class clock_nets
  set name [$net getName]
  if {[dict exists $net_class $name]} {
    return [dict get $net_class $name]
  }
  dict set clock_nets $name 1
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    set class free
  } else {
    set master [[$driver getMaster] getName]
    if {[regexp {^ICG} $master]} {
      classify [[$driver findITerm CLK] getNet]
      set class gated
    } else {
      set class [classify [[$driver findITerm A] getNet]]
    }
  }
  dict set net_class $name $class
  return $class
}
set clock_nets [dict create]
set sinks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^SDF} $master]} {
    set iterm [$inst findITerm CLK]
    lappend sinks [list "[$inst getName]/CLK" [classify [$iterm getNet]]]
  } elseif {$master eq "trg_lane"} {
    set iterm [$inst findITerm clk]
    classify [$iterm getNet]
    lappend sinks [list "[$inst getName]/clk" lane]
  }
}
puts "measure: [llength $sinks] clock sinks, [dict size $clock_nets] clock nets"
set file [open $out.clock_nets w]
foreach name [dict keys $clock_nets] {
  puts $file $name
}
close $file

# Partition insertion from its views, derated as in retap_route.tcl
proc view_insertion {corner} {
  set view [open $::env(LANE_VIEWS)/trg_lane_${corner}.lib]
  set text [read $view]
  close $view
  regexp {pin\("clk"\).*?min_clock_tree_path;.*?values\("([0-9.]+)"\).*?max_clock_tree_path;.*?values\("([0-9.]+)"\)} $text -> earliest latest
  return [expr {($earliest + $latest) / 2.0}]
}
if {$corner eq "WC"} {
  set insertion [expr {[view_insertion slow] * 1.05}]
  set min_max max
} else {
  set insertion [expr {[view_insertion fast] * 0.95}]
  set min_max min
}

proc report_arrivals {label} {
  global sinks out corner insertion min_max clock_nets
  set totals [dict create]
  set file [open $out.$label.arrivals w]
  foreach sink $sinks {
    lassign $sink pin class
    set arrival [get_property [get_pins $pin] arrival_${min_max}_rise]
    puts $file "$pin $class $arrival"
    foreach group [list $class [expr {$class eq "lane" ? "lane" : "top"}]] {
      dict incr totals "$group count"
      if {![dict exists $totals "$group sum"]} {
        dict set totals "$group sum" 0.0
      }
      dict set totals "$group sum" [expr {[dict get $totals "$group sum"] + $arrival}]
    }
    if {$class eq "lane"} {
      set lane_arrival([lindex [split $pin /] 0]) $arrival
    }
  }
  close $file
  set means {}
  foreach group {top free gated lane} {
    set mean [expr {[dict get $totals "$group sum"] / [dict get $totals "$group count"]}]
    dict set means $group $mean
  }
  puts [format "measure: %s %s %s mean arrival top %.1f (free %.1f, gated %.1f, %d registers), lane clk pins %.1f ps" \
    $label $corner $min_max [dict get $means top] [dict get $means free] [dict get $means gated] [dict get $totals "top count"] [dict get $means lane]]
  foreach lane [lsort [array names lane_arrival]] {
    puts [format "measure: %s %s %s registers %+.1f ps from the top's mean" $label $corner $lane \
      [expr {$lane_arrival($lane) + $insertion - [dict get $means top]}]]
  }
  puts "measure: $label $corner slack"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_tns -min
  set file [open $out.$label.net_caps w]
  foreach name [dict keys $clock_nets] {
    set net [get_nets $name]
    puts $file "$name [format %.3f [expr {[wire_cap $net] * 1e15}]] [llength [get_pins -of_objects $net]]"
  }
  close $file
  if {[info exists ::env(MEASURE_ENDPOINTS)]} {
    set file [open $out.$label.endpoints w]
    set pins [concat [all_registers -data_pins] [get_pins -of_objects [get_cells -filter "ref_name == trg_lane"] -filter "direction == input"]]
    foreach pin $pins {
      set name [get_full_name $pin]
      puts $file "$name [get_property $pin slack_max] [get_property $pin slack_min]"
    }
    close $file
    puts "measure: $label $corner [llength $pins] endpoints written"
  }
  if {[info exists ::env(MEASURE_SIGNALS)]} {
    set file [open $out.$label.signal_caps w]
    foreach net [$::block getNets] {
      if {[$net getSigType] ne "SIGNAL" || [dict exists $clock_nets [$net getName]]} {
        continue
      }
      set sta_net [sta::find_net [$net getName]]
      if {$sta_net eq "NULL" || $sta_net eq ""} {
        continue
      }
      puts $file "[$net getName] [format %.3f [expr {[wire_cap $sta_net] * 1e15}]]"
    }
    close $file
  }
}

if {$case eq "spef"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
  report_arrivals extracted
} else {
  estimate_parasitics -global_routing
  report_arrivals platform
  if {[info exists ::env(MEASURE_RC)]} {
    source $::env(MEASURE_RC)
    report_layer_rc
    estimate_parasitics -global_routing
    report_arrivals [file rootname [file tail $::env(MEASURE_RC)]]
  }

  # Clock nets alone with the layer values, the rest with the platform's
  if {[info exists ::env(MEASURE_OVERLAY)]} {
    source $::env(MEASURE_OVERLAY)
    estimate_parasitics -global_routing -spef_file $out.overlay_all.spef
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -global_routing -spef_file $out.overlay_platform.spef
    exec python3 [file dirname [info script]]/spef_merge.py $out.overlay_platform.spef $out.overlay_all.spef $out.clock_nets $out.overlay_merged.spef >@ stdout
    read_spef $out.overlay_platform.spef
    report_arrivals platform_spef
    read_spef $out.overlay_merged.spef
    report_arrivals overlay
  }

  # Global-route length per layer of every clock net: each layer alone carries 1 fF/um in turn
  if {[info exists ::env(MEASURE_LAYERS)]} {
    set file [open $out.grt_layers w]
    set lengths [dict create]
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
      foreach other {M1 M2 M3 M4 M5 M6 M7} {
        set_layer_rc -layer $other -capacitance [expr {$other eq $layer ? 1.0 : 1e-10}]
      }
      estimate_parasitics -global_routing
          foreach name [dict keys $clock_nets] {
        dict lappend lengths $name $layer [format %.3f [expr {[wire_cap [get_nets $name]] * 1e15}]]
      }
      if {[info exists ::env(MEASURE_SIGNALS)]} {
        foreach net [$block getNets] {
          if {[$net getSigType] ne "SIGNAL" || [dict exists $clock_nets [$net getName]]} {
            continue
          }
          set sta_net [sta::find_net [$net getName]]
          if {$sta_net ne "NULL" && $sta_net ne ""} {
            dict lappend lengths [$net getName] $layer [format %.3f [expr {[wire_cap $sta_net] * 1e15}]]
          }
        }
      }
      puts "measure: lengths on $layer"
    }
    dict for {name values} $lengths {
      puts $file "$name $values"
    }
    close $file
  }
}
puts "measure: done"
