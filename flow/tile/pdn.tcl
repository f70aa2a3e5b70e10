# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The top feeds the tile where its M7 straps cross the tile's M6 straps, which are the supply pins.
# Each layer gives the grid about 7% of its tracks: M5 carries the crossbars' vertical fan-out, and M6
# straps at twice the stock pitch keep horizontal tracks for the 520-bit vector. A hand estimate at
# 4.5 W/mm2 puts the drop from a feed point to the rails near 0.5%, against the tile's 1.2%.
define_pdn_grid -name tile -voltage_domains CORE -pins M6

# rails
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# straps
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# Nine pairs at 10.4 um span the 88.56 um core with 2.5 um to spare at the south edge and 2.1 um at the
# north edge: at 10.8 um the eighth pair ended 11 um under the north edge and the rows there read 1.6% of
# drop against about 0.9% everywhere else (tile-signoff-1).
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 10.4 -offset 2.5

# vias
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
