# Top clock tree preparation

# Estimate clock wires on M5, which has far less resistance than the platform's clock figure
set_wire_rc -clock -layer M5
