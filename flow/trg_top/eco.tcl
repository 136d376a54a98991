# Top ECO on the routed database
#
# The make target (top-eco) runs this once for each step, each in a session of its own, from
# the router's database kept as 5_2_route_pre_eco.odb:
#   extract  the routed database's parasitics into 5_2_eco.spef; the database is not written back
#   func     both corners, functional constraints, extracted parasitics: register clock pins over
#            the clock slew limit, Vt swaps on the clock paths that bring the port registers of both
#            levels to the top's mean, the top's port registers past the port skew limit, then
#            slew, setup and hold repair (5_2_eco_func.odb)
#   shift    both corners, shift constraints, hold repair (5_2_eco_shift.odb)
#   slow     SS alone, functional constraints with the AXI clock's paths timed, setup and hold repair
#            (5_2_eco_slow.odb)
#   fast     FF alone, the same, hold repair (5_2_eco_fast.odb)
#   route    the detailed router on the nets whose pins changed, then 5_2_route.odb
#
# Why the extraction has a session of its own: extract_parasitics rewrites the session's wires in
# driver order and drops the router's patches. A DEF written from top-final-20's routed database
# after extraction was 43% smaller than one written before it (the router's patches were gone),
# and the router met 1.48 million markers on an ECO database that had been extracted in the
# session that wrote it (third trial).
#
# Why the wires of changed nets are taken out: the router keeps every wire that it finds, so a
# net that lost or gained pins, or whose cells moved or changed size, would keep wires to pins
# that are no longer its own. Cells that were there before stay LOCKED while the new and resized
# ones are legalised, so that no other net moves.
#
# Why the AXI clock's paths get sessions of one corner: in a session that loads both corners, the
# generated AXI clock takes the slow corner's latency at FF too, and the flow's final report of
# one such session read hold -264.9 ps at FF that sign-off, one corner at a time, does not see. The
# two-corner func step therefore leaves the AXI clock's paths out, and the slow and fast steps time
# them after the func step's clock changes (Vt swaps on taps and leaf drivers, moved clock pins).

source $::env(SCRIPTS_DIR)/load.tcl
set step $::env(ECO_STEP)
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set inputs {extract 5_2_route_pre_eco.odb func 5_2_route_pre_eco.odb shift 5_2_eco_func.odb slow 5_2_eco_shift.odb
  fast 5_2_eco_slow.odb route 5_2_eco_fast.odb}
# A second round starts from the first round's routed database, extracted again
if {$round == 2} {
  set inputs {extract 5_2_route_round1.odb slow 5_2_route_round1.odb fast 5_2_eco_slow.odb route 5_2_eco_fast.odb}
}
set spef $::env(RESULTS_DIR)/5_2_eco.spef

if {$step eq "shift"} {
  file copy -force $::env(SHIFT_SDC) $::env(RESULTS_DIR)/5_2_shift.sdc
  load_design [dict get $inputs $step] 5_2_shift.sdc
} else {
  load_design [dict get $inputs $step] 5_1_grt.sdc
}
set block [ord::get_db_block]

if {$step eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  puts "eco extract: done"
  exit
}

if {$step eq "route"} {
  set_propagated_clock [all_clocks]
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_eco_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 -drc_report_iter_step 5]

  # Take out the wires of nets that end on a gcell line inside one of their own cell pins. The
  # router cuts wires at its workers' edges, and a later worker whose edge lies on that line takes
  # the pin in through the cut end while every access point of the pin lies outside it, which
  # stops the router with DRT-1231. The ECO's router starts its iterations afresh over wires that
  # an earlier run cut this way (top-final-25: the SI pin of u_axi_slave.request_wdata[13] with
  # its access at x = 336.213 um and its wire cut at the gcell line x = 336.300 um, where the
  # third iteration's workers begin). On that database this takes out the wires of 28 nets.
  proc pin_boxes {iterm layer} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set origin [$inst getBBox]
    set boxes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] eq "NULL" || [$shape getTechLayer] ne $layer} continue
        set x0 [$shape xMin]
        set y0 [$shape yMin]
        set x1 [$shape xMax]
        set y1 [$shape yMax]
        if {[$inst getOrient] in {MX R180}} {
          lassign [list [expr {[$master getHeight] - $y1}] [expr {[$master getHeight] - $y0}]] y0 y1
        }
        if {[$inst getOrient] in {MY R180}} {
          lassign [list [expr {[$master getWidth] - $x1}] [expr {[$master getWidth] - $x0}]] x0 x1
        }
        lappend boxes [list [expr {[$origin xMin] + $x0}] [expr {[$origin yMin] + $y0}] \
          [expr {[$origin xMin] + $x1}] [expr {[$origin yMin] + $y1}]]
      }
    }
    return $boxes
  }
  proc cut_on_pin {net lines_x lines_y} {
    set cells {}
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isCore]} {
        lappend cells $iterm
      }
    }
    if {$cells eq ""} {
      return 0
    }
    set decoder [odb::new_dbWireDecoder]
    $decoder begin [$net getWire]
    set layer NULL
    set found 0
    while {!$found && [set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
        set layer [$decoder getLayer]
      } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
        set via [$decoder getTechVia]
        set layer [expr {$layer eq [$via getBottomLayer] ? [$via getTopLayer] : [$via getBottomLayer]}]
      } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        lassign [$decoder getPoint] x y
        if {![dict exists $lines_x $x] && ![dict exists $lines_y $y]} continue
        foreach iterm $cells {
          foreach box [pin_boxes $iterm $layer] {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
              set found 1
            }
          }
        }
      }
    }
    odb::delete_dbWireDecoder $decoder
    return $found
  }
  set grid [$block getGCellGrid]
  set lines_x {}
  set lines_y {}
  foreach x [$grid getGridX] {
    dict set lines_x $x 1
  }
  foreach y [$grid getGridY] {
    dict set lines_y $y 1
  }
  set cut 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    if {[cut_on_pin $net $lines_x $lines_y]} {
      odb::dbWire_destroy [$net getWire]
      incr cut
    }
  }
  puts "eco route: wires of $cut nets taken out that were cut on a gcell line inside one of their pins"

  # Should the router still stop with DRT-1231 at a pin without an access point, the pin goes into
  # 5_2_eco_route_pins.txt and the step stops. eco.sh, which clears that file when the stage
  # starts, runs it once more, and that run takes the wires of those pins' nets out before it
  # routes. A second detailed_route in the same session after DRT-1231 is not used: in
  # top-final-25 it met 1,995 violations in its first iteration where the first try had met 1,395,
  # and it stopped at 599 after all 65 iterations, on M1 and M2 spacing between gated clock nets
  # and the rails.
  set pins_file $::env(RESULTS_DIR)/5_2_eco_route_pins.txt
  if {[file exists $pins_file]} {
    set channel [open $pins_file]
    set known [lsort -unique [split [string trim [read $channel]] "\n"]]
    close $channel
    set cleared 0
    foreach name $known {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        error "eco route: no pin $name"
      }
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    puts "eco route: wires of $cleared nets taken out at [llength $known] pins that an earlier try met without access"
  } else {
    file delete $pins_file
  }
  set log_file $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
  flush stdout
  set log_start [file size $log_file]
  if {[catch {detailed_route {*}$route_args} message]} {
    flush stdout
    after 2000
    set channel [open $log_file]
    seek $channel $log_start
    set text [read $channel]
    close $channel
    set found [regexp -all -inline -line {^\[ERROR DRT-1231\] Pin (\S+) does not have access point} $text]
    set names [lsort -unique [lmap {whole name} $found {set name}]]
    if {[llength $names]} {
      set channel [open $pins_file a]
      puts $channel [join $names "\n"]
      close $channel
      puts "eco route: stopped at [llength $names] pins without access ([join $names {, }]), kept in $pins_file for the next try"
    }
    error "eco route: $message"
  }
  # Antennas as the flow's routing step repairs them
  set rounds 0
  set max_rounds [expr {[info exists ::env(MAX_REPAIR_ANTENNAS_ITER_DRT)] ? $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) : 5}]
  while {[check_antennas] && $rounds < $max_rounds} {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
  }
  check_antennas -report_file $::env(REPORTS_DIR)/5_2_eco_antennas.log
  if {![design_is_routed]} {
    error "eco route: the design has unrouted nets"
  }

  # Stop on any violation that the router left, since fill and GDS would run on it
  set drc_file $::env(REPORTS_DIR)/5_2_eco_route_drc.rpt
  if {![file exists $drc_file]} {
    error "eco route: no router report $drc_file"
  }
  set channel [open $drc_file]
  set violations [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  puts "eco route: $violations router violations left"
  if {$violations > 0} {
    error "eco route: $violations router violations left (see $drc_file)"
  }
  report_design_area
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
  puts "eco route: done"
  exit
}

# Legalise with the flow's padding (CELL_PAD_IN_SITES_DETAIL_PLACEMENT), which a session of its own does not keep
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
# The flow's cells only: the platform bars the *xp* cells, and a first trial of this step's slew
# repair put an HB1xp67 on a 90 um net
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
if {$step eq "shift"} {
  read_sdc $::env(SHIFT_SDC)
} else {
  read_sdc $::env(TIMING_SDC)
}
# The AXI clock's paths wait for the sessions of one corner
if {$step eq "func"} {
  set_false_path -from [get_clocks axi_clk]
  set_false_path -to [get_clocks axi_clk]
}
set_propagated_clock [all_clocks]
# One read for each corner: read once, the flow's final report left hold at FF 6 ps off sign-off's
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

proc report_step {label} {
  puts "eco $::step: $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns -min
}

# Cells and the pins of each net, to find the nets whose wires no longer fit
# The kit's Vt flavours of a cell share one layout, so a swap between them keeps the wires.
proc footprint {inst} {
  set master [[$inst getMaster] getName]
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
  return [list $base {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
set before_insts {}
set before_status {}
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [footprint $inst]
  dict set before_status [$inst getName] [$inst getPlacementStatus]
}
set before_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before_nets [$net getName] [net_pins $net]
  }
}

report_step "before repair"

# Leave the core clock's register-to-register hold to the two-corner func step, as hold_route.tcl
# does, so that hold buffers seen at one corner cannot cost setup at the other. The AXI slave's
# registers are reached by core_clk through the divider's gate too, so they stay in.
if {$step in {slow fast}} {
  set axi_registers {}
  foreach register [all_registers -clock axi_clk] {
    dict set axi_registers [get_full_name $register] 1
  }
  set core_registers {}
  foreach register [all_registers -clock core_clk] {
    if {![dict exists $axi_registers [get_full_name $register]]} {
      lappend core_registers $register
    }
  }
  puts "eco $step: [llength $core_registers] core registers without hold among themselves, [dict size $axi_registers] AXI registers kept"
  set_false_path -hold -from $core_registers -to $core_registers
}
# The incremental global route watches every change from here on, and routes again each net that
# a change touches; in func the Vt swaps come first, so that their nets keep wires and parasitics
if {$step ne "func"} {
  global_route -start_incremental
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}
proc is_clock_buffer {inst} {
  return [expr {$inst ne "NULL" && [regexp {^BUF} [[$inst getMaster] getName]]}]
}
# The clock net that a leaf descends from through buffers only (a gate's output, or the clock port's net)
proc clock_root {net} {
  set seen 0
  while {[is_clock_buffer [set driver [driver_of $net]]] && [incr seen] < 100} {
    set net [[$driver findITerm A] getNet]
  }
  return [$net getName]
}
proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

if {$step eq "func"} {
  # Leaves of the register trees: clock nets driven by a buffer with a scan flop among their sinks
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![is_clock_buffer [driver_of $net]]} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^SDF} [[[$iterm getInst] getMaster] getName]]} {
        dict set leaves $net [sta_pin $iterm]
        break
      }
    }
  }
  proc distance {iterm inst} {
    lassign [$iterm getAvgXY] - x y
    lassign [[$inst findITerm Y] getAvgXY] - other_x other_y
    return [expr {abs($x - $other_x) + abs($y - $other_y)}]
  }
  proc late_arrival {pin} {
    return [get_property $pin arrival_max_rise]
  }

  # Port-register balance by Vt swaps on the clock paths. The lanes' port registers and the top's
  # are to lie within 30 ps of the top's mean arrival at every corner. On top-final-20's routed
  # and extracted database the lanes' port registers lay +16.9 to +40.3 ps from the mean at SS on
  # average (+1.8 to +17.1 ps at FF), and the top's registers that face the lanes -23.4 ps at SS
  # on average (-46.8 ps at worst), because the global route's estimate had put the top's
  # register tree about 33 ps later at SS than extraction does. A buffer of the kit swapped
  # between its Vt flavours keeps its layout, and so its wires and extracted parasitics: here a
  # BUFx4 on a lane's tap takes about 33 ps at SS and 17 ps at FF in RVT, 21 and 13 ps in SLVT.
  # Each lane's tap buffers and each leaf driver of the top's port registers take the flavours
  # that bring their registers nearest the mean at both corners, one swap at a time. The swaps
  # come before the incremental global route starts, which would route their nets again: in a
  # first trial, with the route started before them, 170 clock nets lost their wires that way.
  proc mid_arrival {pin} {
    get_property $pin arrival_max_rise
    set result {}
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict exists $found core_clk]} {
      dict for {corner time} [dict get $found core_clk] {
        dict set result $corner [sta::time_sta_ui $time]
      }
    }
    return $result
  }
  proc core_means {} {
    lassign [::clock_arrival::measure core_clk] - - means
    return [dict map {corner time} $means {sta::time_sta_ui $time}]
  }
  # Worst distance from the mean over the corners, of a dict corner -> offset
  proc spread {offsets} {
    set worst 0.0
    dict for {corner offset} $offsets {
      set worst [expr {max($worst, abs($offset))}]
    }
    return $worst
  }
  proc flavours {inst} {
    if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> base vt]} {
      return {}
    }
    set result {}
    foreach other {L R SL} {
      if {$other ne $vt} {
        lappend result ${base}_ASAP7_75t_$other
      }
    }
    return $result
  }
  # Try every other flavour of each instance, one at a time, and keep the best while it gains;
  # cost is a command that returns the figure to bring down
  proc swap_greedy {insts cost} {
    set now [{*}$cost]
    set swaps 0
    while {1} {
      set best_cost $now
      set best {}
      foreach inst $insts {
        set master [[$inst getMaster] getName]
        foreach other [flavours $inst] {
          replace_cell [$inst getName] $other
          set trial [{*}$cost]
          if {$trial < $best_cost - 0.5} {
            set best_cost $trial
            set best [list $inst $other]
          }
          replace_cell [$inst getName] $master
        }
      }
      if {$best eq ""} break
      replace_cell [[lindex $best 0] getName] [lindex $best 1]
      set now $best_cost
      incr swaps
    }
    return [list $now $swaps]
  }

  set means [core_means]
  # The lanes: the partition's port registers lie ECO_LANE_PORT_FACTOR times the midpoint of its
  # view's clock insertion after its clock pin (on top-final-20, flat timing put them 213.9 ps after
  # the pin at SS and 129.8 ps at FF, against midpoints of 201.9 and 124.5 ps)
  proc view_insertion {corner} {
    set view [open $::env(LANE_VIEWS)/trg_lane_${corner}.lib]
    set text [read $view]
    close $view
    if {![regexp {pin\("clk"\).*?min_clock_tree_path;.*?values\("([0-9.]+)"\).*?max_clock_tree_path;.*?values\("([0-9.]+)"\)} $text -> earliest latest]} {
      utl::error FLW 943 "No clock tree path in the partition's $corner view"
    }
    return [expr {$::env(ECO_LANE_PORT_FACTOR) * ($earliest + $latest) / 2.0}]
  }
  set insertion [dict create WC [view_insertion slow] BC [view_insertion fast]]
  proc lane_offsets {lane} {
    set result {}
    dict for {corner time} [mid_arrival [get_pins [$lane getName]/clk]] {
      dict set result $corner [expr {$time + [dict get $::insertion $corner] - [dict get $::means $corner]}]
    }
    return $result
  }
  foreach lane [$block getInsts] {
    if {[[$lane getMaster] getName] ne "trg_lane"} continue
    set chain {}
    set net [[$lane findITerm clk] getNet]
    while {[is_clock_buffer [set driver [driver_of $net]]] && [string match clock_tap_* [$driver getName]]} {
      lappend chain $driver
      set net [[$driver findITerm A] getNet]
    }
    set before [lane_offsets $lane]
    lassign [swap_greedy $chain [list apply {{lane} {spread [lane_offsets $lane]}} $lane]] - swaps
    set after [lane_offsets $lane]
    puts [format "eco func: lane %s port registers %+.1f ps at SS and %+.1f ps at FF, after %d Vt swaps on its %d tap buffers %+.1f and %+.1f ps" \
      [$lane getName] [dict get $before WC] [dict get $before BC] $swaps [llength $chain] [dict get $after WC] [dict get $after BC]]
  }

  # The top's registers on the lanes' pins and on the top's ports, by leaf net
  set lane_inputs {}
  set lane_outputs {}
  foreach lane [get_cells -filter "ref_name == trg_lane"] {
    foreach pin [get_pins -of_objects $lane -filter "direction == input"] {
      if {[get_name $pin] ni {clk scan_en}} {
        lappend lane_inputs $pin
      }
    }
    lappend lane_outputs {*}[get_pins -of_objects $lane -filter "direction == output"]
  }
  set ports {}
  foreach port [all_inputs] {
    if {[get_name $port] ni {clk scan_en rst_n axi_rst_n}} {
      lappend ports $port
    }
  }
  set leaf_registers {}
  foreach pin [concat [get_fanin -to $lane_inputs -startpoints_only -flat] [get_fanout -from $lane_outputs -endpoints_only -flat] \
      [get_fanout -from $ports -endpoints_only -flat] [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} continue
    set register [string range $name 0 [expr {[string last / $name] - 1}]]
    set clock_pin [get_pins -quiet $register/CLK]
    if {$clock_pin eq ""} continue
    set net [[sta::sta_to_db_pin $clock_pin] getNet]
    if {[is_clock_buffer [driver_of $net]] && [dict exists [mid_arrival $clock_pin] WC]} {
      dict set leaf_registers $net $register $clock_pin
    }
  }
  proc leaf_spread {clock_pins} {
    set worst 0.0
    foreach clock_pin $clock_pins {
      set offsets {}
      dict for {corner time} [mid_arrival $clock_pin] {
        dict set offsets $corner [expr {$time - [dict get $::means $corner]}]
      }
      set worst [expr {max($worst, [spread $offsets])}]
    }
    return $worst
  }
  proc count_over {leaf_registers window} {
    set over 0
    set total 0
    dict for {net registers} $leaf_registers {
      dict for {register clock_pin} $registers {
        incr total
        if {[leaf_spread [list $clock_pin]] > $window} {
          incr over
        }
      }
    }
    return "$over of $total"
  }
  set means [core_means]
  puts "eco func: top port registers over 30 ps from the mean at SS or FF: [count_over $leaf_registers 30] before the leaf swaps"
  set swapped 0
  dict for {net registers} $leaf_registers {
    set clock_pins [dict values $registers]
    if {[leaf_spread $clock_pins] <= $::env(ECO_PORT_AIM)} continue
    lassign [swap_greedy [list [driver_of $net]] [list leaf_spread $clock_pins]] - swaps
    incr swapped $swaps
  }
  set means [core_means]
  puts "eco func: top port registers over 30 ps from the mean at SS or FF: [count_over $leaf_registers 30] after $swapped Vt swaps of leaf drivers"
  # Then the buffers one and two levels above the leaves, on all the port registers below each,
  # leaving out the trunk, the taps, the root's delays and the gate feeds, which many share
  set level_registers $leaf_registers
  foreach level {1 2} {
    set upper {}
    dict for {net registers} $level_registers {
      set parent [[[driver_of $net] findITerm A] getNet]
      set driver [driver_of $parent]
      if {![is_clock_buffer $driver] || [regexp {^clock_(trunk|tap|register_root|gate)} [$driver getName]]} continue
      dict for {register clock_pin} $registers {
        dict set upper $parent $register $clock_pin
      }
    }
    set swapped 0
    dict for {net registers} $upper {
      set clock_pins [dict values $registers]
      if {[leaf_spread $clock_pins] <= $::env(ECO_PORT_AIM)} continue
      lassign [swap_greedy [list [driver_of $net]] [list leaf_spread $clock_pins]] - swaps
      incr swapped $swaps
    }
    set means [core_means]
    puts "eco func: top port registers over 30 ps from the mean at SS or FF: [count_over $leaf_registers 30] after $swapped Vt swaps of buffers $level levels above the leaves"
    set level_registers $upper
  }
  puts [format "eco func: the top's mean %.1f ps at SS and %.1f ps at FF" [dict get $means WC] [dict get $means BC]]

  global_route -start_incremental

  # Register clock pins over ECO_CLOCK_SLEW ps at SS (sign-off's limit is 60 ps at TT): the pin moves
  # to the nearest leaf of the same clock root whose registers' late arrival lies within
  # ECO_CLOCK_MATCH ps of its own driver's output, where it would be without the long wire. Sign-off
  # of top-final-20 read 79.1 ps at TT on a register 83.5 um from its leaf's driver (89.3 ps at SS
  # extracted here, 25 ps of arrival after the driver), on a leaf net of three registers that the
  # retap step's split had left; leaves of the same root stand 3 to 20 um from it.
  set moved 0
  dict for {net probe} $leaves {
    set driver [driver_of $net]
    set arrival [late_arrival [get_pins [$driver getName]/Y]]
    set root [clock_root $net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set slew [pin_slew [sta_pin $iterm]]
      if {$slew <= $::env(ECO_CLOCK_SLEW)} continue
      set own [distance $iterm $driver]
      set best ""
      set best_distance [expr {$own / 2}]
      dict for {other other_probe} $leaves {
        if {$other eq $net} continue
        set other_distance [distance $iterm [driver_of $other]]
        if {$other_distance >= $best_distance} continue
        if {abs([late_arrival $other_probe] - $arrival) > $::env(ECO_CLOCK_MATCH)} continue
        if {[clock_root $other] ne $root} continue
        set best $other
        set best_distance $other_distance
      }
      set label "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {$best eq ""} {
        puts [format "eco func: clock pin %s at %.1f ps, %.1f um from its driver: no nearer leaf of the same root" \
          $label $slew [expr {$own / 1000.0}]]
        continue
      }
      $iterm disconnect
      $iterm connect $best
      incr moved
      puts [format "eco func: clock pin %s at %.1f ps moved from %s (%.1f um) to %s (%.1f um)" $label $slew \
        [$net getName] [expr {$own / 1000.0}] [$best getName] [expr {$best_distance / 1000.0}]]
    }
  }
  puts "eco func: $moved register clock pins moved to a nearer leaf"

  # The top's port registers (those on the top's ports) still past ECO_PORT_SKEW ps from the core
  # clock's mean at either corner. One moves to a leaf of the same root within ECO_PORT_RADIUS um
  # whose registers lie nearer the mean, or, if it is late, to the net above its leaf driver,
  # which spares it that buffer's delay, whichever lies nearest; a late one with neither gets a
  # larger leaf driver while that brings it nearer. Sign-off of top-final-20 read one output
  # register of the global sequencer's gated arcs 63.6 ps after the mean at SS (limit 62.5 ps),
  # and after the Vt swaps above the flat port-register check of top-final-23 still read three of
  # them +45.6 to +49.5 ps and one input register +32.5 ps from the mean at SS.
  lassign [::clock_arrival::measure core_clk] - pins means_s
  set port_registers {}
  foreach pin [concat [get_fanout -from $ports -endpoints_only -flat] [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} continue
    set register [string range $name 0 [expr {[string last / $name] - 1}]]
    set clock_pin [get_pins -quiet $register/CLK]
    if {$clock_pin ne "" && [dict exists $pins $clock_pin]} {
      dict set port_registers $register $clock_pin
    }
  }
  puts "eco func: [dict size $port_registers] port registers of the top's ports on core_clk"
  # Worst offset from the mean over the corners, in ps, with the timing brought up to date
  proc worst_offset {clock_pin means_s} {
    sta::worst_slack_cmd max
    set worst 0.0
    dict for {corner time} [dict get [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise 1] core_clk] {
      set offset [sta::time_sta_ui [expr {$time - [dict get $means_s $corner]}]]
      if {abs($offset) > abs($worst)} {
        set worst $offset
      }
    }
    return $worst
  }
  set sizes {BUFx8 BUFx12 BUFx12f BUFx16f}
  dict for {register clock_pin} $port_registers {
    set offset [worst_offset $clock_pin $means_s]
    if {abs($offset) <= $::env(ECO_PORT_SKEW)} continue
    set iterm [sta::sta_to_db_pin $clock_pin]
    set net [$iterm getNet]
    set driver [driver_of $net]
    if {![is_clock_buffer $driver]} {
      puts [format "eco func: port register %s at %+.1f ps, not mended: no buffer drives its clock" $register $offset]
      continue
    }
    set best $offset
    set best_net ""
    set root [clock_root $net]
    dict for {other other_probe} $leaves {
      if {$other eq $net || [distance $iterm [driver_of $other]] > 1000 * $::env(ECO_PORT_RADIUS)} continue
      if {[clock_root $other] ne $root} continue
      set other_offset [worst_offset $other_probe $means_s]
      if {abs($other_offset) < abs($best)} {
        set best $other_offset
        set best_net $other
      }
    }
    if {$offset > 0} {
      set parent_offset [worst_offset [get_pins [$driver getName]/A] $means_s]
      if {abs($parent_offset) < abs($best)} {
        set best $parent_offset
        set best_net [[$driver findITerm A] getNet]
      }
    }
    if {$best_net ne ""} {
      $iterm disconnect
      $iterm connect $best_net
      puts [format "eco func: port register %s at %+.1f ps moved from %s to %s, %+.1f ps there before the move" \
        $register $offset [$net getName] [$best_net getName] $best]
      continue
    }
    if {$offset < 0} {
      puts [format "eco func: port register %s at %+.1f ps, not mended: no later leaf nearby" $register $offset]
      continue
    }
    regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(L|R|SL)$} [[$driver getMaster] getName] -> size vt
    set best_master [[$driver getMaster] getName]
    foreach larger [lrange $sizes [expr {[lsearch $sizes $size] + 1}] end] {
      replace_cell [$driver getName] ${larger}_ASAP7_75t_$vt
      set now [worst_offset $clock_pin $means_s]
      if {abs($now) < abs($best)} {
        set best $now
        set best_master ${larger}_ASAP7_75t_$vt
      }
    }
    replace_cell [$driver getName] $best_master
    puts [format "eco func: port register %s at %+.1f ps, its leaf driver %s now %s, %+.1f ps" \
      $register $offset [$driver getName] $best_master $best]
  }

  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose
  repair_timing -setup -setup_margin 0 -verbose
}
if {$step eq "slow"} {
  repair_timing -setup -setup_margin 0 -verbose
}
# Hold into the top's registers from the partitions' outputs reads worse in flat timing than here
# through the lane's views: on top-final-23, flat timing read -1.2 ps at FF into lane 0's gather
# where this session had left +5.0 ps. Their clock pins get ECO_LANE_HOLD_MARGIN ps more hold
# uncertainty than the clock's own for the repair (a pin's uncertainty stands in for its clock's,
# so setup keeps the clock's figure).
if {$step eq "func"} {
  set lane_captures {}
  foreach pin [get_fanout -from $lane_outputs -endpoints_only -flat] {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} continue
    set clock_pin [get_pins -quiet [string range $name 0 [expr {[string last / $name] - 1}]]/CLK]
    if {$clock_pin ne ""} {
      dict set lane_captures [get_full_name $clock_pin] $clock_pin
    }
  }
  set sdc [open $::env(TIMING_SDC)]
  set text [read $sdc]
  close $sdc
  foreach kind {setup hold} {
    if {![regexp "set_clock_uncertainty -$kind (\[0-9.\]+) \\\[get_clocks core_clk\\\]" $text -> ${kind}_uncertainty]} {
      utl::error FLW 944 "No -$kind uncertainty for core_clk in $::env(TIMING_SDC)"
    }
  }
  set hold_uncertainty [expr {$hold_uncertainty + $::env(ECO_LANE_HOLD_MARGIN)}]
  set_clock_uncertainty -hold $hold_uncertainty [dict values $lane_captures]
  set_clock_uncertainty -setup $setup_uncertainty [dict values $lane_captures]
  puts [format "eco func: hold uncertainty %.1f ps at the %d registers that capture from the partitions" \
    $hold_uncertainty [dict size $lane_captures]]
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -verbose

# Legalise the new and resized cells with every other cell held where it is
proc legalise {} {
  global block before_insts before_status step
  set held 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_insts $name] && [dict get $before_insts $name] eq [footprint $inst]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      incr held
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $before_status $name]} {
      $inst setPlacementStatus [dict get $before_status $name]
    }
  }
  check_placement -verbose
  puts "eco $step: $held cells held in place while the new and resized ones were legalised"
}
legalise
global_route -end_incremental

# Slew and capacitance once more, on the placement's estimate of every net: the nets that the
# repair made have no extracted parasitics, and on top-final-23 a slew buffer that repair_design
# had put on a 90 um net read 497.7 ps at its loads once routed (limit 320 ps). The global route's
# estimate cannot serve, since the incremental global route holds no route for the nets that it
# did not touch (RSZ-0074).
estimate_parasitics -placement
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose
legalise

# Take out the wires of every net whose pins changed, or whose cells moved or changed layout
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_insts $name] || [dict get $before_insts $name] ne [footprint $inst]} {
    dict set changed $name 1
  }
}
# (the incremental global route has taken out the wires of the nets that it routed again by then)
set destroyed 0
set bare 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set touched [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $changed [[$iterm getInst] getName]]} {
      set touched 1
    }
  }
  if {!$touched} continue
  if {[set wire [$net getWire]] eq "NULL"} {
    incr bare
  } else {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco $step: [dict size $changed] cells new, moved or resized; of their nets $bare had no wires left and the wires of $destroyed were taken out"
global_route -end_incremental

report_step "after repair (the placement's estimate of every net)"
report_checks -path_delay min -group_path_count 5 -format end
write_db $::env(RESULTS_DIR)/5_2_eco_$step.odb
puts "eco $step: done"
