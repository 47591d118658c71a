# ==============================================================================
# global_place.tcl              Global placement and scan stitching
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $build/2_2_pdn.odb
set_parasitics
read_constraints
restrict_cells {*}$slvt_cells

# ==============================================================================
# Placement
# ==============================================================================

set density [expr {[info exists ::env(PLACE_DENSITY)] ? $::env(PLACE_DENSITY) : 0.62}]
set timing_driven [expr {[info exists ::env(GPL_TIMING_DRIVEN)] ? $::env(GPL_TIMING_DRIVEN) : 0}]

global_placement -density $density -pad_left 1 -pad_right 1 -routability_driven \
    {*}[expr {$timing_driven ? "-timing_driven" : ""}]

# ==============================================================================
# Scan chains
# ==============================================================================

source $flow_dir/scan_stitch.tcl

save_stage 3_1_global_place
