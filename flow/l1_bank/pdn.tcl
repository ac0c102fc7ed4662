# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 along the rows, and M5 straps over everything, which
# reach the M2 rails through stacked vias. The M5 straps are the bank's supply
# pins, which the top joins from above. Their pitch of 6.48 um gives every
# data macro at least two pairs over its M4 supply pins. M4 carries no straps,
# because it is the one horizontal layer over M2 and the pin channels need
# all of its tracks.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $M5_STRAP_WIDTH -spacing $M5_STRAP_SPACING \
  -pitch $M5_STRAP_PITCH -offset $M5_STRAP_OFFSET
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# MACRO GRIDS
# The macros' supply pins are M4 bars, which the M5 straps cross. A bar takes
# its current only through the vias where a strap of its net crosses it, so
# the floorplan sets each tag macro with a strap pair over its middle.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}

# BUILD
pdngen
