# Top hold repair on the global route

# The hold step after the tree sees the clock wires as estimated, and global
# routing then put the register tree 60 to 80 ps later at FF than the
# estimate, so that 353 endpoints missed hold by up to 38.7 ps with global
# route parasitics (run top-final-13). The flow's own repair after global
# routing acts on setup only (see hold_fast.tcl). The make target runs this
# four times on the global route, each step on the one before:
#   core   both corners, the AXI clock's paths left out, so that setup at SS is kept
#   fast   FF alone, the AXI clock's paths and the ports
#   shift  both corners, scan shift constraints
#   slow   SS alone, the AXI clock's paths and the ports, then setup
# The slow step comes last, so that setup at SS is repaired after every hold buffer is in.
# A generated clock's latency mixes the corners in a session that loads both,
# so the AXI clock's paths are repaired one corner at a time. Before the slow
# and shift steps were added, sign-off of top-final-15 found hold misses of
# -62.4 ps at SS from the configuration hub into the AXI slave's scan inputs
# and of -65.3 ps at SS in shift from the AXI write ports.

source $::env(SCRIPTS_DIR)/load.tcl
set step $::env(HOLD_ROUTE_STEP)
set inputs {core 5_1_retap.odb fast 5_1_hold_core.odb shift 5_1_hold_fast.odb slow 5_1_hold_shift.odb}
set outputs {core 5_1_hold_core.odb fast 5_1_hold_fast.odb shift 5_1_hold_shift.odb slow 5_1_hold_route.odb}
if {$step eq "shift"} {
  set sdc_file $::env(SHIFT_SDC)
  file copy -force $sdc_file $::env(RESULTS_DIR)/5_1_shift.sdc
  load_design [dict get $inputs $step] 5_1_shift.sdc
} else {
  set sdc_file $::env(TIMING_SDC)
  load_design [dict get $inputs $step] 5_1_grt.sdc
}
# Legalise with the flow's padding (CELL_PAD_IN_SITES_DETAIL_PLACEMENT), which a session of its own does not keep
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
# Repair with the flow's cells only, since a session of its own does not set the dont_use list
# (top-final-20 carried 3,820 HB4xp67, which the platform's *xp* pattern bars)
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {$step eq "core"} {
  set_false_path -from [get_clocks axi_clk]
  set_false_path -to [get_clocks axi_clk]
}

# Leave the core clock's register-to-register hold to the two-corner session
# Whatever hold misses it leaves there would cost setup at SS: hold buffers put
# on them at FF alone took the global sequencer's table reads to -152.8 ps. The
# input ports stay in, because their budgets count from the mean arrival of the
# corner in the session, which a two-corner session takes from one corner.
# Their setup stays timed, so that the repair keeps it.
# The AXI slave's registers count among core_clk's too, because core_clk reaches them through the
# divider's gate, so they are taken out of the set. With them in it, the paths from the global
# sequencer and the configuration hub into the AXI slave were never repaired, and sign-off of
# top-final-18 read hold -91.0 ps there at SS (-87.0 ps on its global route at SS alone).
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
  puts "hold_route $step: [llength $core_registers] core registers without hold among themselves, [dict size $axi_registers] AXI registers kept"
  set_false_path -hold -from $core_registers -to $core_registers
}
estimate_parasitics -global_routing

puts "hold_route $step: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns -min
if {$step eq "core"} {
  # Slew and capacitance with a margin: the flow's repair after global routing
  # works to the limits themselves, and on the routed top sign-off read 69 pins
  # over the 320 ps slew limit at SS, up to 412.8 ps on a 100 um net from one
  # INVx1 (run top-final-13)
  repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_SLEW_MARGIN) -verbose
  repair_timing -setup -setup_margin 0 -verbose
}
repair_timing -hold -hold_margin $::env(HOLD_ROUTE_MARGIN) -setup_margin 0 -verbose

# Legalize the new buffers and route the nets that moved
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose

# Repair setup again on the new routes, where the hold buffers' legalisation and routing moved it:
# in the scratch run top-s1 the core step's hold repair left setup at SS at +0.12 ps and the
# incremental route then read -11.33 ps on the cross-lane compare
if {$step in {core slow}} {
  estimate_parasitics -global_routing
  puts "hold_route $step: setup after the incremental route"
  report_worst_slack -max
  global_route -start_incremental
  repair_timing -setup -setup_margin 0 -verbose
  # and hold once more, which the setup repair moves (top-s1's slow step: +5.51 ps before, -11.77 after)
  repair_timing -hold -hold_margin $::env(HOLD_ROUTE_MARGIN) -setup_margin 0 -verbose
  detailed_placement
  global_route -end_incremental
  check_placement -verbose
}

estimate_parasitics -global_routing
puts "hold_route $step: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns -min
report_checks -path_delay min -group_path_count 3 -format end

write_db $::env(RESULTS_DIR)/[dict get $outputs $step]
