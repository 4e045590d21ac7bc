# Power grid

source [file join [file dirname [info script]] common.tcl]
load_stage 2_3_taps

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# M1 and M2 rails under the rows, M5 and M6 straps, and M7 straps that are the block's supply
# pins, where the chip's M8 lands. Nothing goes on M8 or M9.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $::env(RAIL_PITCH) -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $::env(RAIL_PITCH) -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(STRAP_PITCH) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(STRAP_PITCH) -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch $::env(PIN_STRAP_PITCH) -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the V6 cuts 0.34 by 0.08 um, because the grid's default array breaks the kit's V6 spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# Join the macros
# The RAMs' supply pins are M4 bars across the whole macro, so the M5 straps that cross
# them are joined there.
# Give the small pixel RAMs denser M5 straps of their own, because the drop at each of them
# is mostly in its own M4 bars, which the core grid's straps join only every 5.4 um.
define_pdn_grid -name pixel_rams -macro -cells $::env(DENSE_GRID_MACROS) -voltage_domains CORE \
    -halo $::env(MACRO_HALO)
add_pdn_stripe -grid pixel_rams -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(DENSE_GRID_PITCH) -offset 0.3
add_pdn_connect -grid pixel_rams -layers {M4 M5}
add_pdn_connect -grid pixel_rams -layers {M5 M6}
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo $::env(MACRO_HALO)
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Check the supplies
source [file join [file dirname [info script]] checks.tcl]
check_supplies

write_stage 2_4_pdn
