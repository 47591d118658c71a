# ==============================================================================
# views_sdc.tcl                 Resolved hand-off SDC of one mode
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

set mode  $::env(MODE)
set views $build/views
file mkdir $views

read_db $build/6_final.odb
foreach corner $corners {
    read_spef -corner $corner $build/6_final.spef
}

# Read as sign-off reads the mode, from the SDC alone. Both
# corners are loaded, so each port delay takes the reference pin nearest the
# mean arrival at SS and FF together and one file serves both. Sign-off picks
# the pin per corner, so a port path can differ from its figure by a few ps.
set ::clock_tree_built 1
read_sdc [file join [file dirname $flow_dir] constraints $mode.sdc]

# A set_load after the first read of the SPEF is timed only once the SPEF is
# read again
foreach corner $corners {
    read_spef -corner $corner $build/6_final.spef
}

write_sdc -no_timestamp $views/$design.$mode.sdc

# ==============================================================================
# Worst setup slack by clock, slow corner
# ==============================================================================

set handle [open $build/logs/7_views_$mode.slack w]
foreach clock [all_clocks] {
    set name  [get_name $clock]
    set slack none
    foreach path [find_timing_paths -corner slow -path_delay max -to $clock -group_path_count 1] {
        set path_slack [get_property $path slack]
        if {$slack eq "none" || $path_slack < $slack} { set slack $path_slack }
    }
    puts $handle "$name $slack"
    puts "setup $mode slow $name $slack"
}
close $handle
