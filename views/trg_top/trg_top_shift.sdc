# trg_top scan shift constraints

source /opt/signoff/sdc.tcl

# Shift clock
create_clock -name core_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 38 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Mode
# Hold the SE pin of every scan flop high, so that every flop takes SI. The
# case analysis is on those pins and not on the scan_en port, because scan_en
# also drives the SE pin of every clock gate, and with SE held at 1 OpenSTA
# passes no rising edge through the kit's ICG: every register behind a gate
# would then be left untimed. With SE free at the gates, the gates pass the
# clock and every register is timed.
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 20 [get_ports trig_out]

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Every clocked port
# scan_en is one: it reaches the clock gates' SE pins, which the case analysis above leaves free.
set outside [at_mean_arrival core_clk]
set clocked_inputs [get_ports {lane_data[*] lane_valid[*] s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready trig_arm trig_qualify scan_en scan_in[*]}]
set_input_delay {*}$outside -max 4000 $clocked_inputs
set_input_delay {*}$outside -min 0 $clocked_inputs
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Resets
# rst_n and axi_rst_n are asynchronous and each enters a two-flop reset_sync on core_clk. Bound the wire to the first stage to one functional core period.
set_max_delay -ignore_clock_latency 1250 -from [get_ports {rst_n axi_rst_n}]
# Drop the hold check on the same inputs, which have no clock outside.
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
