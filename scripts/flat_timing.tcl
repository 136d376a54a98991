# Flat timing across trg_top and trg_lane

source [file join [file dirname [info script]] flat_design.tcl]

set lane_views [flat_setting FLAT_LANE_VIEWS build/trg_lane/views]
set signoff_reports [list \
  top [flat_setting FLAT_TOP_SIGNOFF build/signoff/trg_top/report.json] \
  lane [flat_setting FLAT_LANE_SIGNOFF build/signoff/trg_lane/report.json]]
set lane_set {}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

# Owner of a pin: a lane instance, a port, or the top's own logic
proc owner_of {name} {
  set slash [string first / $name]
  if {$slash < 0} {
    return port
  }
  if {[dict exists $::lane_set [string range $name 0 [expr {$slash - 1}]]]} {
    return [string range $name 0 [expr {$slash - 1}]]
  }
  return top
}

# Count endpoints and timed endpoints by owner
proc count_endpoints {} {
  sta::find_timing
  set endpoints {}
  set timed {}
  foreach pin [sta::endpoints] {
    set name [get_full_name $pin]
    set owner [owner_of $name]
    dict incr endpoints $owner
    if {[finite [get_property $pin slack_max]] || [finite [get_property $pin slack_min]]} {
      dict incr timed $owner
    }
  }
  return [list $endpoints $timed]
}

proc count_of {counts owner} {
  if {[dict exists $counts $owner]} {
    return [dict get $counts $owner]
  }
  return 0
}

proc reference_file {level mode} {
  return $::report_dir/reference_${level}_$mode.txt
}

# Reference session: one level alone, as sign-off times it, for its endpoint count
if {[info exists env(FLAT_REFERENCE)]} {
  set level $env(FLAT_REFERENCE)
  set mode $env(FLAT_MODE)
  puts "Reference session: $level alone, mode $mode, slow corner, no parasitics"
  foreach path [flat_liberty_files slow] {
    if {[catch {read_liberty $path} result]} {
      flat_abort "read_liberty $path: $result"
    }
  }
  if {$level eq "top"} {
    set view $lane_views/trg_lane_slow.lib
    flat_check_file $view
    flat_read "read_liberty $view" [list read_liberty $view]
    flat_read "read_verilog $top_netlist" [list read_verilog $top_netlist]
    flat_read "link_design trg_top" {
      if {![link_design trg_top]} {
        error "link failed"
      }
    }
    set sdc_file [flat_sdc_file $mode]
  } else {
    flat_read "read_verilog $lane_netlist" [list read_verilog $lane_netlist]
    flat_read "link_design trg_lane" {
      if {![link_design trg_lane]} {
        error "link failed"
      }
    }
    set sdc_file [flat_setting FLAT_LANE_[string toupper $mode]_SDC flow/trg_lane/$mode.sdc]
  }
  foreach lane [get_cells -quiet -filter "ref_name == trg_lane" *] {
    dict set lane_set [get_full_name $lane] 1
  }
  set ::clock_tree_built 1
  flat_read "read_sdc $sdc_file" [list read_sdc $sdc_file]
  set_propagated_clock [all_clocks]

  # Split the count at the level's boundary
  # Alone, the top ends paths at the lane pins and the lane at its outputs.
  # Flat, those paths run on to a register of the other level.
  lassign [count_endpoints] endpoints timed
  set total [tcl::mathop::+ 0 {*}[dict values $timed]]
  if {$level eq "top"} {
    set boundary [expr {$total - [count_of $timed top] - [count_of $timed port]}]
  } else {
    set boundary [count_of $timed port]
  }
  set channel [open [reference_file $level $mode] w]
  puts $channel [list timed $total boundary $boundary]
  close $channel
  flat_step "$level alone in $mode: $total timed endpoints, $boundary at the boundary"
  exit 0
}

if {![flat_in_session]} {
  file mkdir $report_dir

  # Count each level alone in both modes
  set references {}
  foreach level {top lane} {
    foreach mode {func shift} {
      set env(FLAT_REFERENCE) $level
      set env(FLAT_MODE) $mode
      puts "== [file tail [info script]] reference $level $mode"
      flush stdout
      file delete [reference_file $level $mode]
      if {[catch {exec sta -no_splash -threads $threads -exit [info script] >@ stdout 2>@ stderr}]
          || [catch {open [reference_file $level $mode]} channel]} {
        flat_fail "no endpoint count of $level alone in $mode"
        continue
      }
      dict set references $level $mode [read $channel]
      close $channel
    }
  }
  unset env(FLAT_REFERENCE)

  # Compare the sum of both modes with the sign-off figures
  puts ""
  puts "Timed endpoints of each level alone against sign-off:"
  puts [format "%-6s %8s %8s %8s %9s  %s" level func shift total sign-off report]
  foreach {level report} $signoff_reports {
    set figure ""
    if {![catch {open $report} channel]} {
      regexp {"timed_endpoints":\s*(\d+)} [read $channel] -> figure
      close $channel
    }
    set counts {}
    foreach mode {func shift} {
      if {[dict exists $references $level $mode]} {
        lappend counts [dict get $references $level $mode timed]
      }
    }
    set total [expr {[llength $counts] == 2 ? [tcl::mathop::+ {*}$counts] : ""}]
    puts [format "%-6s %8s %8s %8s %9s  %s" $level [lindex $counts 0] [lindex $counts 1] $total $figure $report]
    if {$figure eq ""} {
      flat_fail "no timed_endpoints figure in $report"
    } elseif {$total ne $figure} {
      flat_fail "$level alone times $total endpoints in func and shift, sign-off $figure"
    }
  }

  flat_run_sessions [info script] {func shift} {slow fast}
}

set lanes [flat_load_design]
set session [flat_session_name]
set mode [flat_setting FLAT_MODE func]
file mkdir $report_dir
foreach lane $lanes {
  dict set lane_set [get_full_name $lane] 1
}

# Setup and hold summary
foreach {check side} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  flat_step [format "%s: worst slack %.1f ps, TNS %.1f ps" $check $worst $total]
  if {$worst > 1e6} {
    flat_fail "$check: no constrained path"
  } elseif {$worst < 0} {
    flat_fail [format "%s: worst slack %.1f ps, TNS %.1f ps" $check $worst $total]
  }

  # Print the worst endpoints and path, and keep the worst 50 paths in full
  report_checks -path_delay $side -group_path_count 10 -format end
  report_checks -path_delay $side -format full_clock_expanded -fields {slew capacitance fanout} -digits 1
  sta::redirect_file_begin $report_dir/${session}_$check.rpt
  report_checks -path_delay $side -group_path_count 50 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1
  sta::redirect_file_end
  flat_step "$check paths written to $report_dir/${session}_$check.rpt"
}

# Count endpoints, unconstrained endpoints and registers without a clock
# A register counts as clocked when a clock arrives at its clock pin on the
# edge that the register samples.
lassign [count_endpoints] endpoints timed
set unconstrained [lrange [lindex [sta::check_timing_cmd 0 0 0 0 1 0 0] 0] 1 end]
set edges {}
foreach {edge option} {rise -rise_clock fall -fall_clock} {
  foreach pin [all_registers -clock_pins $option [all_clocks]] {
    dict lappend edges [get_full_name $pin] $edge
  }
}
set registers {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set clocked 0
  if {[dict exists $edges $name]} {
    foreach edge [dict get $edges $name] {
      if {[finite [get_property $pin arrival_max_$edge]]} {
        set clocked 1
      }
    }
  }
  dict incr registers [owner_of $name]
  if {!$clocked} {
    lappend unclocked $name
  }
}

# Print the counts by level
set columns {}
foreach {column counts} [list endpoints $endpoints timed $timed registers $registers] {
  dict for {owner count} $counts {
    dict incr columns "$column [string map {port top} $owner]" $count
  }
}
foreach {column names} [list unconstrained $unconstrained unclocked $unclocked] {
  foreach name $names {
    dict incr columns "$column [string map {port top} [owner_of $name]]"
  }
}
set headings {endpoints timed unconstrained registers unclocked}
puts "Endpoints and registers in $mode at $env(FLAT_CORNER) (registers include the SRAM macros):"
puts [format "%-22s %10s %8s %14s %10s %9s" level endpoints timed unconstrained registers "no clock"]
foreach level [concat top [lsort -dictionary [dict keys $lane_set]]] {
  puts [format "%-22s %10d %8d %14d %10d %9d" $level {*}[lmap column $headings {count_of $columns "$column $level"}]]
}
set sums [lmap column $headings {tcl::mathop::+ 0 {*}[dict values [dict filter $columns key "$column *"]]}]
puts [format "%-22s %10d %8d %14d %10d %9d" total {*}$sums]

# Find the reasons written in the top's constraints
# A reason is the comment line right above an exception or a case analysis.
# An exception names the endpoints that it reaches from its -from objects and
# its -to pins. A case analysis names no endpoint, since a pin that it holds is no endpoint.
set sdc_file [flat_sdc_file $mode]
set channel [open $sdc_file]
set lines [split [read $channel] "\n"]
close $channel
set named {}
set reasons {}
set comment ""
set command ""
set number 0
foreach line $lines {
  incr number
  set text [string trim $line]
  if {$command eq ""} {
    if {[string match "#*" $text]} {
      set comment [string trim [string trimleft $text "#"]]
      continue
    }
    if {$text eq ""} {
      set comment ""
      continue
    }
    set start $number
  }
  append command $line "\n"
  if {![info complete $command]} continue
  regexp {^\s*(\S+)(.*)$} $command -> name arguments
  set reason $comment
  set comment ""
  set command ""
  if {$name ni {set_false_path set_max_delay set_min_delay set_multicycle_path set_case_analysis}} continue
  set label "[file tail $sdc_file]:$start $name"
  if {$reason eq ""} {
    puts "$label has no written reason, so it accounts for nothing"
    continue
  }
  if {[catch {uplevel #0 "list $arguments"} words]} {
    flat_fail "$label: $words"
    continue
  }
  set pins {}
  if {$name ne "set_case_analysis"} {
    set from {}
    set to {}
    set matched 1
    for {set index 0} {$index < [llength $words]} {incr index} {
      set word [lindex $words $index]
      switch -glob -- $word {
        -*from {set from [concat $from [lindex $words [incr index]]]}
        -*to {set to [concat $to [lindex $words [incr index]]]}
        -*through {set matched 0}
      }
    }
    foreach object [concat $from $to] {
      if {[sta::object_type $object] ni {Pin Port}} {
        set matched 0
      }
    }
    if {!$matched} {
      puts "$label names clocks, cells or -through points, which this script does not trace"
      continue
    }
    set targets [lmap object $to {get_full_name $object}]
    if {[llength $from]} {
      set pins [lmap pin [get_fanout -from $from -endpoints_only -flat] {get_full_name $pin}]
      if {[llength $to]} {
        set pins [lmap pin $pins {if {$pin ni $targets} continue; set pin}]
      }
    } else {
      set pins $targets
    }
  }
  foreach pin $pins {
    dict lappend named $pin $label
  }
  dict set reasons $label $reason
}

# Account for every unconstrained endpoint and register without a clock
set unaccounted {}
set accounted {}
foreach {kind names} [list "unconstrained endpoint" $unconstrained "register clock pin without a clock" $unclocked] {
  foreach name $names {
    if {![dict exists $named $name]} {
      lappend unaccounted "$kind $name"
      continue
    }
    foreach label [dict get $named $name] {
      dict incr accounted $label
    }
  }
}
puts "Reasons in $sdc_file for unconstrained endpoints and registers without a clock:"
dict for {label reason} $reasons {
  set count [count_of $accounted $label]
  if {[string length $reason] > 90} {
    set reason "[string range $reason 0 86]..."
  }
  puts [format "  %-44s %6d  %s" $label $count $reason]
}
puts [format "  %-44s %6d" "no reason" [llength $unaccounted]]
if {[llength $unaccounted]} {
  set listing $report_dir/${session}_unaccounted.rpt
  set channel [open $listing w]
  puts $channel [join $unaccounted "\n"]
  close $channel
  foreach entry [lrange $unaccounted 0 9] {
    puts "  $entry"
  }
  flat_fail "[llength $unaccounted] unconstrained endpoints or registers without a clock have no reason in $sdc_file, listed in $listing"
}
flat_step "endpoints accounted for"

# Compare the flat counts with each level alone
set reference {}
foreach level {top lane} {
  if {[catch {open [reference_file $level $mode]} channel]} {
    flat_fail "no endpoint count of $level alone in $mode"
    continue
  }
  dict set reference $level [read $channel]
  close $channel
}
if {[dict size $reference] == 2} {
  set top_alone [dict get $reference top]
  set lane_alone [dict get $reference lane]
  set top_expected [expr {[dict get $top_alone timed] - [dict get $top_alone boundary]}]
  set lane_expected [expr {[dict get $lane_alone timed] - [dict get $lane_alone boundary]}]
  set top_flat [expr {[count_of $timed top] + [count_of $timed port]}]
  puts "Timed endpoints against each level alone in $mode:"
  puts [format "  top's own logic: %d alone with the lane views, less %d at the lane pins, is %d; flat %d" \
    [dict get $top_alone timed] [dict get $top_alone boundary] $top_expected $top_flat]
  if {$top_flat != $top_expected} {
    flat_fail "the top's own logic times $top_flat endpoints flat, $top_expected alone"
  }
  set lane_names [lsort -dictionary [dict keys $lane_set]]
  puts [format "  each lane: %d alone, less %d at its outputs, is %d; flat %s" \
    [dict get $lane_alone timed] [dict get $lane_alone boundary] $lane_expected \
    [join [lmap level $lane_names {count_of $timed $level}] ", "]]
  foreach level $lane_names {
    if {[count_of $timed $level] != $lane_expected} {
      flat_fail "$level times [count_of $timed $level] endpoints flat, $lane_expected alone"
    }
  }
}
flat_step "endpoint counts compared"

proc slack_text {slack} {
  if {$slack > 1e6} {
    return "no path"
  }
  return [format "%.1f" $slack]
}

# Hold slack of every lane input
# Each lane input's worst hold path is taken at the leaf loads of the pin
# inside the lane, because every path to those loads crosses the pin.
# clk is a clock and scan_en a constant in both modes, so both are left out.
if {[flat_setting FLAT_MODE func] eq "func"} {
  set rows {}
  foreach lane $lanes {
    set prefix "[get_full_name $lane]/"
    foreach pin [get_pins -of_objects $lane -filter "direction == input"] {
      set port [get_name $pin]
      if {$port in {clk scan_en}} continue
      set slack 1e30
      foreach load [get_fanout -from $pin -flat -pin_levels 1] {
        if {[get_property $load direction] ne "input"} continue
        if {![string equal -length [string length $prefix] $prefix [get_full_name $load]]} continue
        set load_slack [get_property $load slack_min]
        if {[string is double -strict $load_slack]} {
          set slack [expr {min($slack, $load_slack)}]
        }
      }
      lappend rows [list [get_full_name $lane] $port $slack $pin]
    }
  }

  # Write every pin, then the table by lane and the worst pins
  set listing [open $report_dir/${session}_lane_inputs.rpt w]
  foreach row [lsort -real -index 2 $rows] {
    lassign $row name port slack
    puts $listing [format "%-22s %-22s %10s" $name $port [slack_text $slack]]
  }
  close $listing

  puts "Lane input hold slack at $env(FLAT_CORNER) ([llength $rows] pins, all in $report_dir/${session}_lane_inputs.rpt):"
  puts [format "%-22s %6s %10s %9s  %s" lane inputs "worst ps" negative "worst pin"]
  foreach lane $lanes {
    set name [get_full_name $lane]
    set own [lsort -real -index 2 [lsearch -all -inline -index 0 -exact $rows $name]]
    set negative 0
    foreach row $own {
      if {[lindex $row 2] < 0} {
        incr negative
      }
    }
    lassign [lindex $own 0] - port slack
    puts [format "%-22s %6d %10s %9d  %s" $name [llength $own] [slack_text $slack] $negative $port]
  }
  puts "Worst lane input pins:"
  foreach row [lrange [lsort -real -index 2 $rows] 0 9] {
    lassign $row name port slack
    puts [format "  %-22s %-22s %10s" $name $port [slack_text $slack]]
  }

  # Show the worst lane input's hold path
  lassign [lindex [lsort -real -index 2 $rows] 0] name port slack pin
  report_checks -through $pin -path_delay min \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 1

  foreach row $rows {
    lassign $row name port slack
    if {$slack > 1e6} {
      flat_fail "$name/$port has no hold check"
    }
  }
  flat_step "lane inputs done"
}

flat_finish
