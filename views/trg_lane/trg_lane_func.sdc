# trg_lane functional constraints

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name core_clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 38 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Mode
# Hold scan_en low: scan shift has its own mode. The SI hold checks of the
# scan flops have no condition on SE, so shift paths still get hold repair.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SRAM macros
# Their views are typical only, so their delays get twice the derate of the cells.
set sram_cells [get_lib_cells */fakeram*]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Port budgets from the mean clock arrival
set outside [at_mean_arrival core_clk]

# Lane word
# Every input takes a minimum of -50 ps, so that the hold margin for the
# residual between the top's and the lane's clock arrival lies inside the
# lane, where rows for hold buffers exist.
set lane_inputs [get_ports {lane_data[*] lane_valid}]
set_input_delay {*}$outside -max 600 $lane_inputs
set_input_delay {*}$outside -min -50 $lane_inputs

# Configuration port
set config_inputs [get_ports {cfg_req_*}]
set_input_delay {*}$outside -max 750 $config_inputs
set_input_delay {*}$outside -min -50 $config_inputs
set config_outputs [get_ports {cfg_rsp_*}]
set_output_delay {*}$outside -max 750 $config_outputs
set_output_delay {*}$outside -min 0 $config_outputs

# Reset and global controls
set control_inputs [get_ports {rst_n glb_*}]
set_input_delay {*}$outside -max 750 $control_inputs
set_input_delay {*}$outside -min -50 $control_inputs

# Lane events and ordered-set records
set event_outputs [get_ports {evt_* os_*}]
set_output_delay {*}$outside -max 750 $event_outputs
set_output_delay {*}$outside -min 0 $event_outputs

# Scan ports
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 750 $scan_inputs
set_input_delay {*}$outside -min -50 $scan_inputs
set_output_delay {*}$outside -max 750 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
