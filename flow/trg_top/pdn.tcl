# Top power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Followpins in the top's own rows, the partitions' M5 and M6 straps in the band and channels,
# M7 straps over the partitions and the band, and the M8 and M9 mesh as supply pins
# The band's rails reach M7 through the narrow M5 straps, as in the partitions. Direct M2 to M7
# stacks under the 0.544 um M7 straps left pads across 15 M3 tracks at every rail, and the router's
# first pass met 27,102 violations, 4,111 of them M3 shorts (17,880 and 345 with these straps).
define_pdn_grid -name top -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4

# Connect the layers
# Space the cuts at 0.078 um from M6 to M7 and at 0.114 um from M8 to M9, because the default arrays break the deck's V6 and V8 spacing.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Join the partitions' M6 supply pins from the M7 straps
# Give this grid no halo, because the nearest followpins lie exactly on the row halo and would lose their vias.
# Space the M6 to M7 cuts at 0.078 um, because the default array breaks the deck's V6 spacing.
define_pdn_grid -name partitions -macro -cells trg_lane -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
