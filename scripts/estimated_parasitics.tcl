# Estimated parasitics of a placed level

source [file join [file dirname [info script]] flat_design.tcl]

# Read the cells and the placed database
foreach path [flat_liberty_files slow] {
  read_liberty $path
}
read_db $::env(ESTIMATE_ODB)
source $platform_dir/setRC.tcl

# Write the parasitics and the netlist without physical-only cells
estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}
        || [string match TAPCELL* [$master getName]] || [string match DECAP* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(ESTIMATE_VERILOG)
puts "Wrote $::env(ESTIMATE_VERILOG) and $::env(ESTIMATE_SPEF) from $::env(ESTIMATE_ODB)"
