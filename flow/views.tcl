# ==============================================================================
# views.tcl                     Hand-off views for one corner
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

# One corner a session, because a view written with several corners loaded
# takes the slow clock-to-output at the fast corner too
if {[llength $corners] != 1} {
    error "views: run with CORNERS set to one corner"
}
set corner [lindex $corners 0]
set views $build/views
file mkdir $views

read_db $build/6_final.odb
read_spef $build/6_final.spef

# The timing model must not count the port driver into every arc, so the
# SDC's driving cells are skipped while it is read for the views
rename set_driving_cell set_driving_cell_in_sdc
proc set_driving_cell {args} {}
read_constraints 1
rename set_driving_cell {}
rename set_driving_cell_in_sdc set_driving_cell

write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    write_verilog $views/$design.v
    file copy -force $build/6_final.spef $views/$design.spef
    file copy -force $build/6_final.gds $views/$design.gds
    foreach mode {func shift} {
        file copy -force [file join [file dirname $flow_dir] constraints $mode.sdc] $views/$design.$mode.sdc
    }
}
