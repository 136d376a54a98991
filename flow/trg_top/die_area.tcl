# Die from the lane outline

# Measure the partition and count its instances
set lane_master [[ord::get_db] findMaster trg_lane]
if {$lane_master eq "NULL"} {
  error "die_area: no trg_lane master, so the lane abstract is missing from ADDITIONAL_LEFS"
}
set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height [ord::dbu_to_microns [$lane_master getHeight]]
set lanes 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getMaster] eq $lane_master} {
    incr lanes
  }
}

# Step the partitions on a grid common to the M1 to M7 tracks, so that their pins stay on track
set track_grid 0.576
set pitch [expr {ceil(($lane_width + $::env(LANE_CHANNEL)) / $track_grid - 1e-6) * $track_grid}]

# Keep the core flush with the outer partitions, with feed rows below the row and the band above it.
# Round the core's width up to whole sites, because the floorplan would cut it down to them and
# the partitions would no longer sit on the track grid.
set row_height 0.27
set site_width 0.054
set core_x0 $::env(TOP_MARGIN_X)
set core_y0 $::env(TOP_MARGIN_Y)
set core_x1 [expr {$core_x0 + ceil((($lanes - 1) * $pitch + $lane_width) / $site_width - 1e-6) * $site_width}]
set core_rows [expr {ceil(($::env(FEED_ROWS_HEIGHT) + $lane_height + $::env(BAND_HEIGHT)) / $row_height - 1e-6)}]
set core_y1 [expr {$core_y0 + $core_rows * $row_height}]
set die_x1 [expr {$core_x1 + $::env(TOP_MARGIN_X)}]
set die_y1 [expr {$core_y1 + $::env(TOP_MARGIN_Y)}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_x1 $die_y1]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_x0 $core_y0 $core_x1 $core_y1]

# Report the outline
puts [format "die_area: %d partitions of %.3f x %.3f um at a pitch of %.3f um (channel %.3f um)" \
  $lanes $lane_width $lane_height $pitch [expr {$pitch - $lane_width}]]
puts "die_area: die $::env(DIE_AREA), core $::env(CORE_AREA)"
