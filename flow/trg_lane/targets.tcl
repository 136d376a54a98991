# Lane floorplan and scan targets

# Outline, width over height
set targets(aspect) 0.5

# Cells, taps and macros over the core after placement
set targets(utilization_pct) 53.0
set targets(utilization_tolerance_pct) 1.0

# Pin sides, first matching pattern wins
set targets(pin_sides) {
  {lane_data[*]} south
  lane_valid south
  * north
}
set targets(centre_pins) {clk north}
set targets(centre_tolerance_um) 1.0

# Macros: orientation, core edges each instance touches, and a column from an edge with its spacing
set targets(macros) {
  fakeram_256x128 {orientation MY flush {west south} count 1}
  fakeram7_128x64 {orientation R0 flush {east} column north spacing 2.16 count 4}
}
set targets(keepout_um) 2.0

# Scan
set targets(chains) 4
set targets(first_stage_pattern) {*meta_rst_n*}

# Vt mix of the standard cells
set targets(slvt_max_pct) 25.0

# Barred masters that the RTL instantiates by name (the clock-gate wrapper's ICG)
set targets(barred_exceptions) {ICGx2_ASAP7_75t_L}

# Flow settings and locked limits that the layout is held to
set targets(config) flow/trg_lane/config.mk
set targets(limits) signoff/trg_lane.limits.toml
