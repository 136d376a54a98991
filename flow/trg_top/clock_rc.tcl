# Layer RC for the clock balance on the global route

# Resistance from the platform's extraction rules, capacitance fitted to the extracted wire capacitance
# of every net of trg_top_20 against its global-route length on each layer (run clock-rc-1).
# Source it only where clock arrival alone is read, because near-critical data setup reads 33 ps more optimistic.
set_layer_rc -layer M2 -resistance 2.971E-02 -capacitance 1.597E-01
set_layer_rc -layer M3 -resistance 3.129E-02 -capacitance 1.398E-01
set_layer_rc -layer M4 -resistance 1.804E-02 -capacitance 1.842E-01
set_layer_rc -layer M5 -resistance 1.899E-02 -capacitance 1.180E-01
set_layer_rc -layer M6 -resistance 1.188E-02 -capacitance 2.040E-01
