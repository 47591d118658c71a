# ==============================================================================
# route.tcl                     Global and detailed routing, M2 to M7
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/report.tcl

read_db $build/4_cts.odb
set_parasitics
read_constraints 1
restrict_cells {*}$slvt_cells

# ==============================================================================
# Global route
# ==============================================================================

# Signals stay on M1 to M7, so M8 and M9 carry only the supply mesh
set_routing_layers -signal M2-M7
set_routing_layers -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $build/reports/5_1_congestion.rpt

estimate_parasitics -global_routing

# Slew is repaired again on the routed wire lengths, with margin under the
# 320 ps limit for the extracted wires. At a margin of 10%, 21 pins in the
# crowded rsp_pack region still read up to 345 ps after extraction.
repair_design -slew_margin 20

# SLVT is offered to setup repair only
restrict_cells
repair_timing -setup -skip_pin_swap -repair_tns 100
restrict_cells {*}$slvt_cells
unset_dont_use [get_lib_cells {*/HB*_ASAP7_75t_L}]
repair_timing -hold -hold_margin 8
repair_design -slew_margin 20
detailed_placement
global_route -start_incremental
global_route -end_incremental

stage_reports 5_1_global_route
save_stage 5_1_global_route

# ==============================================================================
# Detailed route
# ==============================================================================

detailed_route -output_drc $build/reports/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1

save_stage 5_route
