# Liberty views of trg_top against flat timing

set check_start [clock milliseconds]

proc check_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc check_step {text} {
  puts [format "\[%6.1f s\] %s" [expr {([clock milliseconds] - $::check_start) / 1000.0}] $text]
  flush stdout
}

proc check_abort {reason} {
  puts "FAIL: $reason"
  exit 1
}

set check_views [check_setting LIBCHECK_VIEWS build/trg_top/views]
set check_lane_views [check_setting LIBCHECK_LANE_VIEWS build/trg_lane/views]
set check_sdc [check_setting LIBCHECK_SDC flow/trg_top/views.sdc]
set check_reports [check_setting LIBCHECK_REPORTS build/liberty_check]
set check_threads [check_setting LIBCHECK_THREADS 2]
set check_tolerance [check_setting LIBCHECK_TOLERANCE 5.0]
set check_period 1250.0

# Port groups, in the order of the tables
set check_groups {
  lane          {lane_data* lane_valid*}
  trigger_in    {trig_arm trig_qualify}
  axi_in        {s_axi_*}
  axi_out       {s_axi_*}
  trig_out      {trig_out}
  axi_phase     {axi_phase}
  reset         {rst_n axi_rst_n}
  scan_in       {scan_in*}
  scan_out      {scan_out*}
}

proc port_group {name direction} {
  foreach {group patterns} $::check_groups {
    if {($direction eq "input") != ($group ni {axi_out trig_out axi_phase scan_out})} continue
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $group
      }
    }
  }
  return ""
}

proc model_library {corner} {
  return [check_setting LIBCHECK_MODEL_LIB $::check_views/trg_top_$corner.lib]
}

# Nearest index of the output tables to a wanted load
proc nearest_index {text wanted} {
  if {![regexp {lu_table_template\([^)]*\)\s*\{\s*variable_1\s*:\s*total_output_net_capacitance;\s*index_1\("([^"]+)"\)} $text -> values]} {
    check_abort "no load index in the view"
  }
  set best ""
  foreach value [split $values ,] {
    set value [string trim $value]
    if {$best eq "" || abs($value - $wanted) < abs($best - $wanted)} {
      set best $value
    }
  }
  return $best
}

# Write the external load of every output, so that its net totals exactly a table index
# The view gives each output pin the capacitance of its own net, and the table axis is
# the total net capacitance, so the load set on the port is the index less that pin
# capacitance in both sessions.
proc write_loads {library path} {
  set channel [open $library]
  set text [read $channel]
  close $channel
  set load [nearest_index $text 10]
  set trigger_load [nearest_index $text 20]
  set loads {}
  foreach {-> name capacitance} [regexp -all -inline {pin\("(\w+(?:\[\d+\])?)"\)\s*\{\s*direction\s*:\s*output;\s*capacitance\s*:\s*([-0-9.eE]+);} $text] {
    set index [expr {$name eq "trig_out" ? $trigger_load : $load}]
    lappend loads "$name $index [format %.4f [expr {$index - $capacitance}]]"
  }
  if {![llength $loads]} {
    check_abort "no output pins in $library"
  }
  set channel [open $path w]
  puts $channel [join $loads "\n"]
  close $channel
  check_step "loads written to $path: index $load fF, $trigger_load fF on trig_out, less each pin's own capacitance"
}

# Worst requirement of one input, in ps
# The requirement is the data delay from the port less the capture clock's latency
# from clk, plus the library check (the hold sign reversed). This is what
# write_timing_model writes for setup_rising and hold_rising, and on core_clk it
# equals the period less the setup slack and the negative hold slack. The data delay
# is taken from the port rather than from the slack, because an input delay on the
# propagated axi_clk counts from that clock's own latency at the clock gate.
proc input_requirement {port path_delay} {
  set worst ""
  foreach path_end [find_timing_paths -from $port -path_delay $path_delay \
                      -group_path_count 100 -endpoint_path_count 1] {
    if {![$path_end is_check]} continue
    set points [get_property $path_end points]
    set data_delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    set latency [expr {[$path_end target_clk_delay] * 1e12}]
    set margin [expr {[$path_end margin] * 1e12}]
    if {$path_delay eq "max"} {
      set value [expr {$data_delay - $latency + $margin}]
    } else {
      set value [expr {$latency - $data_delay + $margin}]
    }
    if {$worst eq "" || $value > $worst} {
      set worst $value
    }
  }
  return $worst
}

# Clock-to-output arrival of one output from the clk edge, in ps
# Both clocks rise at 0 ps, where every launch of the first period starts.
proc output_arrival {port path_delay} {
  set path_end [find_timing_paths -to $port -path_delay $path_delay]
  if {$path_end eq "" || [$path_end is_unconstrained]} {
    return ""
  }
  return [expr {[$path_end data_arrival_time] * 1e12}]
}

# Constrain the ports of the session and measure every one of them
proc measure_ports {corner session clock_of_input} {
  set channel [open $::check_reports/${corner}_loads.txt]
  set loads [dict create]
  while {[gets $channel line] >= 0} {
    dict set loads [lindex $line 0] [lindex $line 2]
  }
  close $channel

  # Apply the view's input transition and the table loads
  set inputs {}
  set outputs {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    set group [port_group $name $direction]
    if {$group eq ""} continue
    if {$direction eq "input"} {
      set_input_transition 0 $port
      set_input_delay 0 -clock [$clock_of_input $name] $port
      lappend inputs [list $port $name $group]
    } else {
      set_output_delay 0 -clock core_clk $port
      if {![dict exists $loads $name]} {
        check_abort "no load for $name"
      }
      set_load [dict get $loads $name] $port
      lappend outputs [list $port $name $group]
    }
  }
  check_step "$session $corner: [llength $inputs] inputs and [llength $outputs] outputs constrained"

  # Measure inputs and outputs
  set results {}
  set count 0
  foreach entry $inputs {
    lassign $entry port name group
    lappend results [list $name $group [input_requirement $port max] [input_requirement $port min] "" ""]
    if {[incr count] % 200 == 0} {
      check_step "$session $corner: $count of [llength $inputs] inputs measured"
    }
  }
  foreach entry $outputs {
    lassign $entry port name group
    lappend results [list $name $group "" "" [output_arrival $port max] [output_arrival $port min]]
  }
  check_step "$session $corner: [llength $results] ports measured"

  # Write one line per port
  file mkdir $::check_reports
  set path $::check_reports/${corner}_$session.txt
  set channel [open $path w]
  foreach result $results {
    set line {}
    foreach value $result {
      if {$value eq ""} {
        lappend line -
      } elseif {[string is double $value]} {
        lappend line [format %.3f $value]
      } else {
        lappend line $value
      }
    }
    puts $channel [join $line " "]
  }
  close $channel
  check_step "$session $corner: written to $path"
}

proc clock_of_flat_input {name} {
  if {[string match s_axi_* $name] && [llength [get_clocks -quiet axi_clk]]} {
    return axi_clk
  }
  return core_clk
}

proc clock_of_model_input {name} {
  return core_clk
}

# Session on the flat design: the top and its eight lanes from their gate netlists and parasitics
proc flat_session {corner} {
  # Point the flat timing loader at the hand-off views and the view constraints
  # The loader also derates the SRAM delays, which the views were written without. No path
  # from or to a port runs through an SRAM, because every port meets a register first.
  array set ::env [list \
    FLAT_CORNER $corner \
    FLAT_MODE func \
    FLAT_FUNC_SDC $::check_sdc \
    FLAT_TOP_NETLIST $::check_views/trg_top.v \
    FLAT_TOP_SPEF $::check_views/trg_top.spef \
    FLAT_LANE_NETLIST $::check_lane_views/trg_lane.v \
    FLAT_LANE_SPEF $::check_lane_views/trg_lane.spef \
    FLAT_REPORTS $::check_reports \
    FLAT_PARASITICS extracted]
  uplevel #0 [list source [file join [file dirname [info script]] flat_design.tcl]]

  # Load the flat design
  set lanes [flat_load_design]
  check_step "flat $corner: trg_top linked flat with [llength $lanes] lanes, SPEF of the top and of every lane and [file tail $::check_sdc] read"

  measure_ports $corner flat clock_of_flat_input
}

# Session on the Liberty view alone, as an instance in a wrapper
proc model_session {corner} {
  set library [model_library $corner]
  if {![file readable $library]} {
    check_abort "missing $library"
  }
  read_liberty $library
  set cells [get_lib_cells */trg_top]
  if {[llength $cells] != 1} {
    check_abort "$library holds no single trg_top cell"
  }
  set library_name [get_name [get_property $cells library]]

  # Write a wrapper with one port per port of the view
  set widths [dict create]
  foreach pin [get_lib_pins $library_name/trg_top/*] {
    set name [get_name $pin]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus index]} {
      set width [expr {[dict exists $widths $bus] ? [dict get $widths $bus] : 0}]
      dict set widths $bus [expr {max($index + 1, $width)}]
    } else {
      if {![dict exists $widths $name]} {
        dict set widths $name 0
      }
      dict set directions $name [get_property $pin direction]
    }
  }
  set declarations {}
  set connections {}
  dict for {name width} $widths {
    set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
    lappend declarations "  [dict get $directions $name] $range$name;"
    lappend connections "    .$name\($name\)"
  }
  set wrapper $::check_reports/${corner}_wrapper.v
  file mkdir $::check_reports
  set channel [open $wrapper w]
  puts $channel "module liberty_wrapper ([join [dict keys $widths] {, }]);"
  puts $channel [join $declarations "\n"]
  puts $channel "  trg_top u_top (\n[join $connections ",\n"]\n  );"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  if {![link_design liberty_wrapper]} {
    check_abort "link_design liberty_wrapper failed"
  }
  check_step "model $corner: [file tail $library] ($library_name) linked in a wrapper of [dict size $widths] ports"

  # Define core_clk only, because axi_clk is generated on a pin inside the block that the view hides
  create_clock -name core_clk -period $::check_period [get_ports clk]
  set_case_analysis 0 [get_ports scan_en]
  set_propagated_clock [all_clocks]

  measure_ports $corner model clock_of_model_input
}

# Read one session's results as a dictionary by port
proc read_results {path} {
  if {![file readable $path]} {
    check_abort "missing results $path"
  }
  set channel [open $path]
  set results [dict create]
  while {[gets $channel line] >= 0} {
    dict set results [lindex $line 0] [lrange $line 1 end]
  }
  close $channel
  return $results
}

proc show {value} {
  return [expr {$value eq "-" ? "-" : [format %.1f $value]}]
}

# Compare the two sessions of one corner, and return the failures
proc compare_corner {corner} {
  set flat [read_results $::check_reports/${corner}_flat.txt]
  set model [read_results $::check_reports/${corner}_model.txt]
  set quantities {setup hold output_max output_min}

  # Collect the worst of each group and every difference
  set failures {}
  set worst [dict create]
  dict for {port values} $flat {
    set group [lindex $values 0]
    if {![dict exists $model $port]} {
      lappend failures [list $group "$port: not a pin of the view"]
      continue
    }
    set other [dict get $model $port]
    foreach quantity $quantities a [lrange $values 1 end] b [lrange $other 1 end] {
      if {$a eq "-" && $b eq "-"} continue
      set key [list $group $quantity]
      if {![dict exists $worst $key]} {
        dict set worst $key [list - - 0 "" 0]
      }
      lassign [dict get $worst $key] worst_a worst_b worst_difference worst_port missing
      if {$quantity eq "output_min"} {
        set pick [list tcl::mathfunc::min]
      } else {
        set pick [list tcl::mathfunc::max]
      }
      if {$a ne "-"} {
        set worst_a [expr {$worst_a eq "-" ? $a : [{*}$pick $worst_a $a]}]
      }
      if {$b ne "-"} {
        set worst_b [expr {$worst_b eq "-" ? $b : [{*}$pick $worst_b $b]}]
      }
      if {$a eq "-" || $b eq "-"} {
        incr missing
        lappend failures [list $group "$port $quantity: flat [show $a], view [show $b]"]
      } else {
        set difference [expr {$b - $a}]
        if {$worst_port eq "" || abs($difference) > abs($worst_difference)} {
          set worst_difference $difference
          set worst_port $port
        }
        if {abs($difference) > $::check_tolerance} {
          lappend failures [list $group "$port $quantity: flat [show $a], view [show $b], difference [format %+.1f $difference] ps"]
        }
      }
      dict set worst $key [list $worst_a $worst_b $worst_difference $worst_port $missing]
    }
  }

  # Print the table of the corner
  puts ""
  puts "Corner $corner: flat timing ($::check_views/trg_top.v with $::check_lane_views/trg_lane.v and their SPEF) against view [model_library $corner] (ps)"
  puts [format "%-11s %-10s %9s %9s %8s  %s" group quantity flat view difference "worst port"]
  foreach {group patterns} $::check_groups {
    foreach quantity $quantities {
      if {![dict exists $worst [list $group $quantity]]} continue
      lassign [dict get $worst [list $group $quantity]] a b difference port missing
      set note $port
      if {$missing} {
        set note "$missing ports without a value on one side"
      }
      puts [format "%-11s %-10s %9s %9s %8s  %s" $group $quantity [show $a] [show $b] \
              [format %+.1f $difference] $note]
    }
  }
  return $failures
}

# Run the sessions of every corner and compare them
proc run_check {} {
  set corners [check_setting LIBCHECK_CORNERS "slow fast"]
  set script [file normalize [info script]]
  foreach corner $corners {
    if {$corner ni {slow fast}} {
      check_abort "LIBCHECK_CORNERS takes slow and fast, not $corner"
    }

    file mkdir $::check_reports
    write_loads [model_library $corner] $::check_reports/${corner}_loads.txt
    foreach session {flat model} {
      set ::env(LIBCHECK_SESSION) $session
      set ::env(LIBCHECK_CORNER) $corner
      check_step "== $session session at $corner"
      if {[catch {exec sta -no_splash -threads $::check_threads -exit $script >@ stdout 2>@ stderr}]} {
        check_abort "$session session at $corner failed"
      }
    }
  }

  set failures {}
  foreach corner $corners {
    foreach failure [compare_corner $corner] {
      lappend failures [list $corner {*}$failure]
    }
  }

  # List the first few mismatches of each group and keep them all in a file
  puts ""
  if {[llength $failures]} {
    set shown [dict create]
    foreach failure $failures {
      lassign $failure corner group text
      dict incr shown "$corner $group"
      if {[dict get $shown "$corner $group"] <= 3} {
        puts "MISMATCH: $corner $group $text"
      }
    }
    dict for {key count} $shown {
      if {$count > 3} {
        puts "MISMATCH: $key has $count mismatches in all"
      }
    }
    set channel [open $::check_reports/mismatches.txt w]
    foreach failure $failures {
      puts $channel [join $failure " "]
    }
    close $channel
    puts "FAIL: [llength $failures] port values differ by more than $::check_tolerance ps or are missing from one side, listed in $::check_reports/mismatches.txt"
    exit 1
  }
  puts "PASS: the views agree with flat timing within $::check_tolerance ps at [join $corners { and }]"
  exit 0
}

set session [check_setting LIBCHECK_SESSION ""]
if {$session eq "flat"} {
  flat_session $::env(LIBCHECK_CORNER)
} elseif {$session eq "model"} {
  model_session $::env(LIBCHECK_CORNER)
} else {
  run_check
}
