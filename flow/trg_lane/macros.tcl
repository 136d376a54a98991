# Lane macro placement

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $dbu}]
set core_right [expr {[$core xMax] / $dbu}]
set core_bottom [expr {[$core yMin] / $dbu}]
set core_top [expr {[$core yMax] / $dbu}]

# Find the memories by master
set capture_names {}
set table_names {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend capture_names [$inst getName] }
    fakeram7_128x64 { lappend table_names [$inst getName] }
  }
}
if {[llength $capture_names] != 1 || [llength $table_names] != 4} {
  utl::error FLW 911 "Expected one capture and four table macros, found [llength $capture_names] and [llength $table_names]"
}

# Stand the capture memory on the west edge at the south, mirrored so that its pins face east
place_macro -macro_name [lindex $capture_names 0] -location [list $core_left $core_bottom] -orientation MY

# Stack the table memories on the east edge from the north, arc 0 on top, pins facing west
# Leave 2.16 um between them. Abutted, the M4 blockage of the macro below sits
# 48 nm under the lowest pin (rd_out[0]) and the router cannot reach it cleanly.
set table_gap 2.16
set top $core_top
foreach name [lsort -dictionary $table_names] {
  set master [[$block findInst $name] getMaster]
  set width [expr {[$master getWidth] / $dbu}]
  set height [expr {[$master getHeight] / $dbu}]
  set top [expr {$top - $height}]
  place_macro -macro_name $name -location [list [expr {$core_right - $width}] $top] -orientation R0
  set top [expr {$top - $table_gap}]
}

# Check that snapping to the pin tracks left every macro flush with its edges
foreach name [concat $capture_names $table_names] {
  set box [[$block findInst $name] getBBox]
  set flush_west [expr {[$box xMin] == [$core xMin]}]
  set flush_east [expr {[$box xMax] == [$core xMax]}]
  if {!($flush_west || $flush_east) || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    utl::error FLW 912 "$name is not flush with the core edge: [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  puts "Placed $name at [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [[$block findInst $name] getOrient]"
}
