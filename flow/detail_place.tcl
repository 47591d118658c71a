# ==============================================================================
# detail_place.tcl              Electrical repair and legal placement
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/report.tcl

read_db $build/3_1_global_place.odb
set_parasitics
read_constraints
restrict_cells {*}$slvt_cells

# ==============================================================================
# Repair
# ==============================================================================

repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H

# Every signal port meets a buffer of its own, the lane inputs too: their
# capture flops sit next to the pins, so the buffer adds only a little of
# the data delay that the offset budget allows.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

estimate_parasitics -placement
repair_design

# SLVT is offered only to setup repair, and only for what LVT cannot close
set repair_setup [expr {[info exists ::env(PLACE_REPAIR_TIMING)] ? $::env(PLACE_REPAIR_TIMING) : 1}]
if {$repair_setup} {
    restrict_cells
    repair_timing -setup -skip_pin_swap -max_passes 200 -repair_tns 50
}

# ==============================================================================
# Legal placement
# ==============================================================================

set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
stage_reports 3_2_detail_place
save_stage 3_2_detail_place
