# Lane floorplan additions

# Remove the rows on the south and north edges. A rail on the die edge sticks
# out of the outline: on the south edge it got no vias to the M5 straps and
# stayed unconnected, and on the north edge its vias and strap ends reach past
# the outline, so the abstract's obstruction covers the pins there.
set block [ord::get_db_block]
set die [$block getDieArea]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]} {
    puts "Removed [$row getName] on the die edge"
    odb::dbRow_destroy $row
  }
}

source $::env(COMMON_FLOW)/scan_swap.tcl
