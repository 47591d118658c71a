# ==============================================================================
# pdn.tcl                       Power grid, M1 to M9
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $build/2_1_floorplan.odb

# ==============================================================================
# Supplies
# ==============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ==============================================================================
# Core grid
# ==============================================================================

# Rails on M1 and M2, a fine mesh on M5 and M6 that reaches the rails and the
# macros, and an M7 to M9 mesh for the feed, whose M9 straps are the supply
# pins. With M7 21.6 um apart most of the drop was in the M6 runs between
# M7 straps, so M7 is narrower and twice as dense. Its wide spacing puts
# each M7 strap under the M9 strap of the same net, so the feed drops
# straight through M8.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 2.112 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 0.8   -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 0.8   -pitch 10.8 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays above M6 break the cut spacing rules of the deck
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ==============================================================================
# Macro grids
# ==============================================================================

# SRAM supply pins run across each macro on M4 every 1.536 um. The core's
# M5 straps, 5.4 um apart, met a two-clock macro's pins only once or twice
# and left its 4 mA on a few single cuts, so each macro gets M5 straps of
# its own every 1.08 um, tied to the core's M6.
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
    -orient {R0 MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.300
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_2_pdn
