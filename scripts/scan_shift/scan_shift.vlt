`verilator_config

// Build the partition once for its eight instances
hier_block -module "trg_lane"
