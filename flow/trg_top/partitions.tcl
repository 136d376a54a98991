# Partition row

set block [ord::get_db_block]
set core [$block getCoreArea]
set lane_master [[ord::get_db] findMaster trg_lane]
set lane_width [$lane_master getWidth]

# Count the lane word bits of one partition
set word_bits 0
foreach mterm [$lane_master getMTerms] {
  if {[string match {lane_data\[*\]} [$mterm getName]]} {
    incr word_bits
  }
}

# Order the partitions by the bits of the top's lane_data that feed them
set partitions {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $lane_master} {
    continue
  }
  set first_bit [[[$inst findITerm {lane_data[0]}] getNet] getBTerms]
  if {[llength $first_bit] != 1 || ![regexp {^lane_data\[(\d+)\]$} [[lindex $first_bit 0] getName] -> bit]} {
    error "partitions: [$inst getName] lane_data\[0\] does not come straight from a lane_data port"
  }
  lappend partitions [list [expr {$bit / $word_bits}] $inst]
}
set partitions [lsort -integer -index 0 $partitions]

# Place lane 0 flush with the west core edge, then step the row on the track grid's pitch
set pitch [expr {int(ceil(($lane_width + [ord::microns_to_dbu $::env(LANE_CHANNEL)]) / double($::env(PARTITION_GRID)) - 1e-6)) * $::env(PARTITION_GRID)}]
set row_y [expr {[$core yMin] + [ord::microns_to_dbu $::env(FEED_ROWS_HEIGHT)]}]
foreach entry $partitions {
  lassign $entry lane inst
  set x [expr {[$core xMin] + $lane * $pitch}]
  place_macro -macro_name [$inst getName] -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $row_y]] \
    -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# Report the row and its channels
set previous ""
foreach entry $partitions {
  lassign $entry lane inst
  set box [$inst getBBox]
  set channel ""
  if {$previous ne ""} {
    set channel [format " channel %.3f um" [ord::dbu_to_microns [expr {[$box xMin] - [$previous xMax]}]]]
  }
  puts [format "partitions: lane %d %s at (%.3f, %.3f)%s" $lane [$inst getName] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] $channel]
  set previous $box
}
