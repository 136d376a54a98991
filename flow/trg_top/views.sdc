# trg_top constraints for its timing views

# Core clock
create_clock -name core_clk -period 1250 [get_ports clk]

# AXI clock
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} [get_pins u_clock_reset.u_axi_gate.u_icg/GCLK]

# Mode
# The views are functional, so scan_en is held low as in the functional mode.
set_case_analysis 0 [get_ports scan_en]
