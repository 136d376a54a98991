# Lane ECO on the routed database: no clock leaf drives more than one SRAM clock pin
#
# The repair hook after the tree hangs each SRAM clock pin on the leaf of the
# nearest free-running register. Two table macros whose clock pins lie near one
# register shared a leaf, and that leaf's buffer drove their 25 fF pins and nine
# registers over 24 um: clock slew reached 94.8 ps at TT against the 60 ps limit
# (run lane-final-4). Here every SRAM clock pin after the first on a leaf (the
# one nearest the leaf's driver stays) moves to the leaf of the nearest
# free-running register that carries no SRAM clock pin. Only the moved pins'
# old and new leaf nets are routed again; no cell is added or moved. The make
# target runs this on 5_route.odb and writes it back, ahead of fill and GDS.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# A net reaches the clock port through buffers and inverters only
proc free_running {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
    return 0
  }
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [free_running [$iterm getNet]]
    }
  }
  return 0
}

proc is_sram {iterm} {
  return [string match fakeram* [[[$iterm getInst] getMaster] getName]]
}

proc distance {a b} {
  lassign [$a getAvgXY] found ax ay
  lassign [$b getAvgXY] found bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# SRAM clock pins by leaf net
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  dict lappend leaves [[$pin getNet] getName] $pin
}

# Pins to move: all but the one nearest its leaf's driver
set moves {}
dict for {name pins} $leaves {
  if {[llength $pins] < 2} {
    continue
  }
  set driver [driver_of [$block findNet $name]]
  set ranked [lsort -real -index 0 [lmap pin $pins {list [distance $pin $driver] $pin}]]
  foreach entry [lrange $ranked 1 end] {
    lappend moves [lindex $entry 1]
  }
}
puts "lane_eco: [dict size $leaves] leaves carry SRAM clock pins, [llength $moves] pins to move"

# Leaves that carry an SRAM clock pin, kept current as pins move
set taken [dict create]
dict for {name pins} $leaves {
  dict set taken $name 1
}

set touched {}
if {[llength $moves] > 0} {
  global_route -start_incremental
  foreach pin $moves {
    set old [$pin getNet]
    set best -1
    foreach inst [$block getInsts] {
      if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
      }
      set clock [$inst findITerm CLK]
      set leaf [$clock getNet]
      if {$leaf eq "NULL" || [dict exists $taken [$leaf getName]]} {
        continue
      }
      set d [distance $pin $clock]
      if {$best >= 0 && $d >= $best} {
        continue
      }
      if {![free_running $leaf]} {
        continue
      }
      set best $d
      set new $leaf
    }
    if {$best < 0} {
      utl::error FLW 941 "No free-running leaf without an SRAM clock pin for [[$pin getInst] getName]"
    }
    $pin disconnect
    $pin connect $new
    dict set taken [$new getName] 1
    lappend touched $old $new
    puts [format "lane_eco: %s/clk from %s to %s, %.1f um from that leaf's register" \
      [[$pin getInst] getName] [$old getName] [$new getName] [expr {$best / $dbu}]]
  }
  foreach net [lsort -unique $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental

  set arguments [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
  if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
    lappend arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  detailed_route {*}$arguments

  # The router writes one line per violation that it leaves
  set violations 0
  if {[file exists $::env(REPORTS_DIR)/5_4_eco_drc.rpt]} {
    set report [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
    foreach line [split [read $report] "\n"] {
      if {[string match "violation type*" [string trim $line]]} {
        incr violations
      }
    }
    close $report
  }
  puts "lane_eco: $violations routing violations after the ECO"
  if {$violations > 0} {
    utl::error FLW 942 "$violations routing violations after the ECO"
  }
}

# Every leaf now carries one SRAM clock pin at most, on a free-running leaf
set count [dict create]
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm clk] getNet]
    if {![free_running $net]} {
      utl::error FLW 943 "[$inst getName] is clocked from [$net getName], which is not free-running"
    }
    dict incr count [$net getName]
  }
}
dict for {name n} $count {
  if {$n > 1} {
    utl::error FLW 944 "Leaf $name still carries $n SRAM clock pins"
  }
}
if {![design_is_routed]} {
  utl::error FLW 945 "Unrouted nets after the ECO"
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
puts "lane_eco: written with [llength $moves] SRAM clock pins moved"
