# trg_lane scan shift constraints

source /opt/signoff/sdc.tcl

# Core clock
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
# Inputs keep the functional mode's -50 ps minimum, because the chains cross
# the same boundary between the top's and the lane's clock.
set outside [at_mean_arrival core_clk]
# The inputs include scan_en, which reaches the clock gates' SE pins that the
# case analysis above leaves free.
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min -50 $inputs
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
