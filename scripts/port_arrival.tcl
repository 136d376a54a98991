# Port register clock arrival across trg_top and trg_lane

source [file join [file dirname [info script]] flat_design.tcl]

if {![flat_in_session]} {
  flat_run_sessions [info script] {func} {slow fast}
}

set lanes [flat_load_design]
set session [flat_session_name]
file mkdir $report_dir
set window 30.0

proc register_of {pin_name} {
  return [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
}

# Clock arrival of every register
# The sign-off procedures give each register's latency at its active edge,
# midway between early and late, which is where port budgets count from.
set arrival {}
foreach clock [all_clocks] {
  lassign [::clock_arrival::measure [get_name $clock]] name pins means
  dict for {pin corners} $pins {
    set register [register_of [sta::get_full_name $pin]]
    dict for {corner seconds} $corners {
      dict set arrival $register [list $name [sta::time_sta_ui $seconds]]
    }
  }
}
flat_step "clock arrival of [dict size $arrival] registers"

# Mean arrival of the top's own registers, as the top alone measures it
set lane_names {}
foreach lane $lanes {
  lappend lane_names [get_full_name $lane]
}
proc lane_of {name} {
  foreach lane $::lane_names {
    if {[string equal -length [string length $lane/] $lane/ $name]} {
      return $lane
    }
  }
  return ""
}
set top_times {}
dict for {register entry} $arrival {
  if {[lane_of $register] eq ""} {
    dict lappend top_times {*}$entry
  }
}
set top_mean {}
dict for {clock times} $top_times {
  dict set top_mean $clock [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "Top's mean arrival of %s: %.1f ps over %d registers" $clock [dict get $top_mean $clock] [llength $times]]
}
puts [format "Flat mean arrival of core_clk over both levels: %.1f ps" [mean_clock_arrival core_clk]]
if {![dict exists $top_mean core_clk]} {
  flat_abort "no register of the top is clocked by core_clk"
}

# Registers on port paths
# A group collects the registers of one level found by tracing the netlist
# from a set of pins. Ports met on the way are feeds through the top and
# have no register, and registers of the other level count in their own group.
set groups {}
set unmatched {}
proc add_registers {group pins owner} {
  global groups arrival unmatched
  foreach pin $pins {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} continue
    set register [register_of $name]
    if {[lane_of $register] ne $owner} continue
    if {![dict exists $arrival $register]} {
      lappend unmatched "$group: $name"
      continue
    }
    dict set groups $group $register 1
  }
}

set lane_pins_left_out {clk scan_en}
foreach lane $lanes {
  set name [get_full_name $lane]
  set inputs {}
  foreach pin [get_pins -of_objects $lane -filter "direction == input"] {
    if {[get_name $pin] ni $lane_pins_left_out} {
      lappend inputs $pin
    }
  }
  set outputs [get_pins -of_objects $lane -filter "direction == output"]
  add_registers "$name inputs" [get_fanout -from $inputs -endpoints_only -flat] $name
  add_registers "$name outputs" [get_fanin -to $outputs -startpoints_only -flat] $name
  add_registers "top to lanes" [get_fanin -to $inputs -startpoints_only -flat] ""
  add_registers "top from lanes" [get_fanout -from $outputs -endpoints_only -flat] ""
}

# The reset inputs have no clocked budget, because each enters a synchronizer.
set top_inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni {clk scan_en rst_n axi_rst_n}} {
    lappend top_inputs $port
  }
}
add_registers "top inputs" [get_fanout -from $top_inputs -endpoints_only -flat] ""
add_registers "top outputs" [get_fanin -to [all_outputs] -startpoints_only -flat] ""
flat_step "port registers traced"

foreach entry $unmatched {
  flat_fail "no clock arrival at $entry"
}

# Arrival of each group against the top's mean
puts [format "%-28s %9s %-8s %8s %8s %8s %8s" group registers clock min max mean worst]
set offsets {}
foreach group [lsort -dictionary [dict keys $groups]] {
  set by_clock {}
  foreach register [dict keys [dict get $groups $group]] {
    lassign [dict get $arrival $register] clock time
    dict lappend by_clock $clock $time
    lappend offsets [list $register $group $clock $time [expr {$time - [dict get $top_mean $clock]}]]
  }
  dict for {clock times} $by_clock {
    set mean [dict get $top_mean $clock]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set worst [expr {abs($low - $mean) > abs($high - $mean) ? $low - $mean : $high - $mean}]
    puts [format "%-28s %9d %-8s %8.1f %8.1f %8.1f %+8.1f" $group [llength $times] $clock $low $high \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $worst]
    if {abs($worst) > $window} {
      flat_fail [format "%s: a register on %s lies %+.1f ps from the top's mean" $group $clock $worst]
    }
  }
}
foreach lane $lanes {
  foreach side {inputs outputs} {
    if {![dict exists $groups "[get_full_name $lane] $side"]} {
      flat_fail "no register found on the [get_full_name $lane] $side"
    }
  }
}

# Registers furthest from the mean, and the full list
set ranked {}
foreach row $offsets {
  lappend ranked [list [expr {abs([lindex $row 4])}] {*}$row]
}
set ranked [lsort -real -decreasing -index 0 $ranked]
puts "Registers furthest from the top's mean:"
foreach row [lrange $ranked 0 9] {
  lassign $row - register group clock time offset
  puts [format "  %+7.1f ps  %-8s %-26s %s" $offset $clock $group $register]
}
set listing [open $report_dir/${session}_port_arrival.rpt w]
foreach row $ranked {
  lassign $row - register group clock time offset
  puts $listing [format "%+8.1f %8.1f %-8s %-26s %s" $offset $time $clock $group $register]
}
close $listing
flat_step "[llength $ranked] port registers written to $report_dir/${session}_port_arrival.rpt"

flat_finish
