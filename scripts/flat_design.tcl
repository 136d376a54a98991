# Flat trg_top with its eight lanes

set flat_failures {}
set flat_start [clock milliseconds]
set lane_count 8

# Inputs and their defaults
proc flat_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set top_results build/trg_top/results/asap7/trg_top/base
set lane_results build/trg_lane/results/asap7/trg_lane/base
set top_netlist [flat_setting FLAT_TOP_NETLIST $top_results/6_final.v]
set top_spef [flat_setting FLAT_TOP_SPEF $top_results/6_final.spef]
set lane_netlist [flat_setting FLAT_LANE_NETLIST $lane_results/6_final.v]
set lane_spef [flat_setting FLAT_LANE_SPEF $lane_results/6_final.spef]
set report_dir [flat_setting FLAT_REPORTS build/flat_timing]
set parasitics [flat_setting FLAT_PARASITICS extracted]
set platform_dir [flat_setting PLATFORM_DIR [flat_setting FLOW_HOME /opt/orfs/flow]/platforms/asap7]
set threads [flat_setting FLAT_THREADS 2]

proc flat_elapsed {} {
  return [format "%.1f s" [expr {([clock milliseconds] - $::flat_start) / 1000.0}]]
}

proc flat_step {text} {
  puts "\[[flat_elapsed]\] $text"
  flush stdout
}

proc flat_fail {reason} {
  lappend ::flat_failures $reason
  puts "FAILED: $reason"
}

# Stop the session on something that can't be read
proc flat_abort {reason} {
  flat_fail $reason
  puts "FAIL: the session stopped after [flat_elapsed] ([llength $::flat_failures] failures)"
  exit 1
}

# Run one reading step, print what it said, and stop on an error or a warning
proc flat_read {what script} {
  sta::redirect_string_begin
  set status [catch {uplevel #0 $script} result]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$status} {
    flat_abort "$what: $result"
  }
  if {[regexp -line {^(Warning|Error).*$} $text line]} {
    flat_abort "$what: $line"
  }
  flat_step "$what done"
}

proc flat_check_file {path} {
  if {![file readable $path]} {
    flat_abort "missing file $path"
  }
  puts [format "  %-70s %10d bytes  %s" $path [file size $path] \
    [clock format [file mtime $path] -format "%Y-%m-%d %H:%M:%S" -gmt 1]]
}

# Kit Liberty of one corner, as the platform lists it for WC and BC
proc flat_liberty_files {corner} {
  set process [dict get {slow SS fast FF} $corner]
  set files {}
  foreach vt {L R SL} {
    foreach pattern {
      asap7sc7p5t_AO_%sVT_%s_nldm_211120.lib.gz
      asap7sc7p5t_INVBUF_%sVT_%s_nldm_220122.lib.gz
      asap7sc7p5t_OA_%sVT_%s_nldm_211120.lib.gz
      asap7sc7p5t_SEQ_%sVT_%s_nldm_220123.lib
      asap7sc7p5t_SIMPLE_%sVT_%s_nldm_211120.lib.gz
    } {
      lappend files $::platform_dir/lib/NLDM/[format $pattern $vt $process]
    }
  }

  # SRAM views have one corner only. The withdrawn shape stays out, as in the flow.
  foreach lef [lsort [glob $::platform_dir/lef/fakeram*.lef]] {
    set macro [file rootname [file tail $lef]]
    if {$macro eq "fakeram7_64x256"} continue
    lappend files $::platform_dir/lib/NLDM/$macro.lib
  }
  return $files
}

# Constraints of the top in one mode
proc flat_sdc_file {mode} {
  return [flat_setting FLAT_[string toupper $mode]_SDC flow/trg_top/$mode.sdc]
}

proc flat_in_session {} {
  return [info exists ::env(FLAT_CORNER)]
}

# Development inputs: netlists and estimated parasitics written from placed databases
proc flat_estimate {script} {
  set estimated $::report_dir/estimated
  file mkdir $estimated
  set databases [list \
    top [flat_setting FLAT_TOP_ODB $::top_results/3_place.odb] \
    lane [flat_setting FLAT_LANE_ODB $::lane_results/4_cts.odb]]
  foreach {level odb} $databases {
    set ::env(ESTIMATE_ODB) $odb
    set ::env(ESTIMATE_VERILOG) $estimated/$level.v
    set ::env(ESTIMATE_SPEF) $estimated/$level.spef
    flat_step "estimating parasitics of $odb"
    if {[catch {exec openroad -no_splash -threads $::threads -exit $script >@ stdout 2>@ stderr}]} {
      puts "FAIL: no estimated parasitics for $odb"
      exit 1
    }
  }
  set ::env(FLAT_TOP_NETLIST) $estimated/top.v
  set ::env(FLAT_TOP_SPEF) $estimated/top.spef
  set ::env(FLAT_LANE_NETLIST) $estimated/lane.v
  set ::env(FLAT_LANE_SPEF) $estimated/lane.spef
}

# Run the script once per mode and corner, each in a session of its own, and give one verdict
proc flat_run_sessions {script modes corners} {
  set modes [flat_setting FLAT_MODES $modes]
  set corners [flat_setting FLAT_CORNERS $corners]
  if {$::parasitics eq "estimated"} {
    puts "DEVELOPMENT RUN: parasitics are estimated from placement. This is not a sign-off result."
    flat_estimate [file join [file dirname $script] estimated_parasitics.tcl]
  } elseif {$::parasitics ne "extracted"} {
    puts "FAIL: FLAT_PARASITICS must be extracted or estimated, not $::parasitics"
    exit 1
  }
  file mkdir $::report_dir

  set results {}
  foreach corner $corners {
    foreach mode $modes {
      set ::env(FLAT_MODE) $mode
      set ::env(FLAT_CORNER) $corner
      puts "== [file tail $script] $mode $corner"
      flush stdout
      set start [clock milliseconds]
      set status [catch {exec sta -no_splash -threads $::threads -exit $script >@ stdout 2>@ stderr}]
      set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
      lappend results [list $mode $corner $seconds [expr {$status ? "FAIL" : "PASS"}]]
    }
  }

  # Summary
  puts ""
  puts [format "%-8s %-6s %10s  %s" mode corner "run time" result]
  set failed 0
  foreach result $results {
    lassign $result mode corner seconds verdict
    puts [format "%-8s %-6s %8.0f s  %s" $mode $corner $seconds $verdict]
    if {$verdict ne "PASS"} {
      incr failed
    }
  }
  if {$::parasitics eq "estimated"} {
    puts "FAIL: development run on estimated parasitics, not a sign-off result ($failed of [llength $results] sessions failed their checks)"
    exit 1
  }
  set checks [llength $::flat_failures]
  if {$failed || $checks} {
    puts "FAIL: $failed of [llength $results] sessions failed, and $checks checks before them"
    exit 1
  }
  puts "PASS: [llength $results] sessions"
  exit 0
}

# Load the flat design of one mode and corner, with parasitics and constraints
proc flat_load_design {} {
  global top_netlist top_spef lane_netlist lane_spef
  set mode [flat_setting FLAT_MODE func]
  set corner $::env(FLAT_CORNER)
  if {$corner ni {slow fast}} {
    flat_abort "FLAT_CORNER must be slow or fast, not $corner"
  }
  set sdc_file [flat_sdc_file $mode]
  puts "Session: mode $mode, corner $corner, parasitics $::parasitics"
  if {$::parasitics ne "extracted"} {
    puts "DEVELOPMENT RUN: parasitics are estimated from placement. This is not a sign-off result."
  }

  # Check every input
  puts "Inputs:"
  set liberty [flat_liberty_files $corner]
  foreach path [concat $liberty [list $top_netlist $lane_netlist $top_spef $lane_spef $sdc_file]] {
    flat_check_file $path
  }

  # Read the cells, both netlists and link the top
  foreach path $liberty {
    if {[catch {read_liberty $path} result]} {
      flat_abort "read_liberty $path: $result"
    }
  }
  flat_step "Liberty read ([llength $liberty] files)"
  flat_read "read_verilog $top_netlist" [list read_verilog $top_netlist]
  flat_read "read_verilog $lane_netlist" [list read_verilog $lane_netlist]
  flat_read "link_design trg_top" {
    if {![link_design trg_top]} {
      error "link failed"
    }
  }

  # Find the lanes, each timed from the lane's gate netlist
  set lanes [get_cells -quiet -filter "ref_name == trg_lane" *]
  if {[llength $lanes] != $::lane_count} {
    flat_abort "found [llength $lanes] trg_lane instances, not $::lane_count"
  }
  foreach lane $lanes {
    if {![get_property $lane is_hierarchical]} {
      flat_abort "[get_full_name $lane] is not linked to the lane's netlist"
    }
  }

  # Read the top's parasitics and the lane's once per instance
  flat_read "read_spef $top_spef" [list read_spef $top_spef]
  foreach lane $lanes {
    set path [get_full_name $lane]
    flat_read "read_spef -path $path" [list read_spef -path $path $lane_spef]
  }

  # Require every driver with a load to be annotated
  # Outputs left open (the clock tree's dummy loads) and inputs that feed
  # nothing have no net to extract, so they are counted apart.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    flat_abort "report_parasitic_annotation: unparsed report"
  }
  set listed [lindex [regexp -inline {unannotated drivers\.\n(.*)Found \d+ partially} $annotation] 1]
  set missing {}
  set open_drivers 0
  foreach line [split $listed "\n"] {
    set name [string trim $line]
    if {$name eq ""} continue
    if {[string first / $name] >= 0} {
      set driver [get_pins -quiet $name]
    } else {
      set driver [get_ports -quiet $name]
    }
    if {[llength $driver] == 1 && [llength [get_fanout -from $driver -flat -pin_levels 1]] == 1} {
      incr open_drivers
    } else {
      lappend missing $name
    }
  }
  if {$open_drivers + [llength $missing] != $unannotated} {
    flat_abort "report_parasitic_annotation: listed [expr {$open_drivers + [llength $missing]}] of $unannotated unannotated drivers"
  }
  puts "Parasitics: $unannotated drivers unannotated, of which $open_drivers drive nothing, and $partial partially annotated"
  if {[llength $missing] || $partial} {
    file mkdir $::report_dir
    set listing $::report_dir/[flat_session_name]_unannotated.rpt
    set channel [open $listing w]
    puts $channel $annotation
    close $channel
    flat_abort "[llength $missing] loaded drivers unannotated (first: [lindex $missing 0]) and $partial partially annotated, listed in $listing"
  }
  flat_step "parasitics checked"

  # Read the top's constraints as the flow does after the clock tree
  set ::clock_tree_built 1
  flat_read "read_sdc $sdc_file" [list read_sdc $sdc_file]

  # The top's constraints know no SRAM. Give the lanes' macros twice the
  # cell derate, as the lane's own constraints do, because their views are
  # typical only.
  set sram_cells [get_lib_cells -quiet */fakeram*]
  if {[llength $sram_cells]} {
    set_timing_derate -early -cell_delay 0.90 $sram_cells
    set_timing_derate -late -cell_delay 1.10 $sram_cells
  }

  # Propagate every clock
  foreach clock [all_clocks] {
    if {![$clock is_propagated]} {
      set_propagated_clock $clock
    }
  }
  return $lanes
}

proc flat_session_name {} {
  return "[flat_setting FLAT_MODE func]_$::env(FLAT_CORNER)"
}

# One verdict for the session
proc flat_finish {} {
  set count [llength $::flat_failures]
  if {$::parasitics ne "extracted"} {
    puts "FAIL: development run on estimated parasitics, not a sign-off result ($count failures in [flat_elapsed])"
    exit 1
  }
  if {$count} {
    puts "FAIL: $count failures in [flat_elapsed]"
    exit 1
  }
  puts "PASS: [flat_session_name] in [flat_elapsed]"
  exit 0
}
