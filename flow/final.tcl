# ==============================================================================
# final.tcl                     Fill, connections and final database
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/report.tcl

read_db $build/5_3_eco.odb
set_parasitics
read_constraints 1

# Fillers only, since decap placed after routing can break wire spacing.
# Each flavour needs its own, to continue the implant of its neighbours.
set fillers {}
foreach tag $vt_tags {
    lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect
check_placement

write_db      $build/6_final.odb
write_def     $build/6_final.def
write_verilog $build/6_final.v

# The platform gives M8 and M9 no resistance, which the drop analysis needs
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef
stage_reports 6_final
