# Lane floorplan additions

# Remove the row on the south edge. Its VSS rail would lie on the die edge,
# where it gets no vias to the M5 straps and stays unconnected.
set block [ord::get_db_block]
set die_bottom [[$block getDieArea] yMin]
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] == $die_bottom} {
    puts "Removed [$row getName] on the south edge"
    odb::dbRow_destroy $row
  }
}

source $::env(COMMON_FLOW)/scan_swap.tcl
