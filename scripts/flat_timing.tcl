# Flat timing across trg_top and trg_lane

source [file join [file dirname [info script]] flat_design.tcl]

if {![flat_in_session]} {
  flat_run_sessions [info script] {func shift} {slow fast}
}

set lanes [flat_load_design]
set session [flat_session_name]
file mkdir $report_dir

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
