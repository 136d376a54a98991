# Top floorplan and scan targets

# Partition row, lane n named gen_lane[n].u_lane
set targets(partition_master) trg_lane
set targets(partition_count) 8
set targets(partition_name) {^gen_lane\[([0-9]+)\]\.u_lane$}

# Channels between neighbours: the planned width, rounded up to the grid on
# which the partitions are stepped, and the specification's limit
set targets(channel_um) 10.0
set targets(channel_grid_um) 0.576
set targets(channel_max_um) 12.0

# Lane ports and their bits per partition, each straight under its partition pin
set targets(lane_ports) {lane_data 80 lane_valid 1}
set targets(lane_pin_offset_um) 0.0

# Pin sides, first matching pattern wins
set targets(pin_sides) {
  {lane_data[*]} south
  {lane_valid[*]} south
  * north
}
set targets(centre_pins) {clk north}
set targets(centre_tolerance_um) 1.0

# Partitions as the only macros
set targets(macros) {
  trg_lane {orientation R0 count 8}
}

# Scan: the top's own chains, and four through each partition
set targets(chains) 4
set targets(partition_chains) 32
set targets(first_stage_pattern) {*meta_rst_n*}

# Vt mix of the top's own standard cells
set targets(slvt_max_pct) 25.0

# Barred masters that the RTL instantiates by name (the clock-gate wrapper's ICG)
set targets(barred_exceptions) {ICGx2_ASAP7_75t_L}

# Flow settings and locked limits that the layout is held to
set targets(config) flow/trg_top/config.mk
set targets(limits) signoff/trg_top.limits.toml
