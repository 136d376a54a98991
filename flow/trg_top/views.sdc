# trg_top constraints for its timing views

# Core clock
# The AXI clock is left undefined here: the view writer drops every arc of a clock generated
# inside the block, so the AXI ports would have none. Their registers are then timed by core_clk
# through the divider's gate, and their arcs count from clk.
create_clock -name core_clk -period 1250 [get_ports clk]

# Mode
# The views are functional, so scan_en is held low as in the functional mode.
set_case_analysis 0 [get_ports scan_en]
