# trg_top functional constraints

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name core_clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 38 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# AXI clock
# The divider's clock gate passes every second core_clk pulse, so axi_clk is defined on the gate output.
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} [get_pins u_clock_reset.u_axi_gate.u_icg/GCLK]
set_clock_uncertainty -setup 38 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]

# Mode
# Hold scan_en low: scan shift has its own mode. The SI hold checks of the scan flops carry no condition on SE, so shift paths still get hold repair.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 20 [get_ports trig_out]

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Lane words
set outside [at_mean_arrival core_clk]
set lane_inputs [get_ports {lane_data[*] lane_valid[*]}]
set_input_delay {*}$outside -max 560 $lane_inputs
set_input_delay {*}$outside -min 0 $lane_inputs

# Trigger interface
set trigger_inputs [get_ports {trig_arm trig_qualify}]
set_input_delay {*}$outside -max 810 $trigger_inputs
set_input_delay {*}$outside -min 0 $trigger_inputs
set_output_delay {*}$outside -max 810 [get_ports trig_out]
set_output_delay {*}$outside -min 0 [get_ports trig_out]

# AXI phase
set_output_delay {*}$outside -max 560 [get_ports axi_phase]
set_output_delay {*}$outside -min 0 [get_ports axi_phase]

# Scan ports
set_input_delay {*}$outside -max 560 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 560 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# AXI4-Lite slave
set outside [at_mean_arrival axi_clk]
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$outside -max 1000 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 1000 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# Resets
# rst_n and axi_rst_n are asynchronous and each enters a two-flop reset_sync on core_clk. Bound the wire to the first stage to one core period.
set_max_delay -ignore_clock_latency 1250 -from [get_ports {rst_n axi_rst_n}]
# Drop the hold check on the same inputs, which have no clock outside.
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
