# ==============================================================================
# clock_slew.tcl                Clock-tree slew against the SDC's limit
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

set odb_file  $::env(SLEW_ODB)
set spef_file $::env(SLEW_SPEF)
set sdc_file  $::env(SLEW_SDC)
set corner    [lindex $corners 0]
set mode      [file rootname [file tail $sdc_file]]

read_db $odb_file

# The limits are taken from the calls made while the SDC is read, so that a
# limit set in a loop or a sourced file is seen too
set ::clock_tree_built 1
set slew_calls {}
rename set_max_transition original_set_max_transition
proc set_max_transition {args} {
    lappend ::slew_calls $args
    original_set_max_transition {*}$args
}
read_sdc $sdc_file
rename set_max_transition {}
rename original_set_max_transition set_max_transition
read_spef $spef_file

# ==============================================================================
# Limits by clock and edge
# ==============================================================================

set all_names [lmap clock [all_clocks] { get_name $clock }]
set limits {}
foreach call $slew_calls {
    set flags  [lsearch -all -inline -glob $call -*]
    set values [lsearch -all -inline -not -glob $call -*]
    if {"-clock_path" ni $flags} continue
    lassign $values value objects
    set edges {}
    if {"-rise" in $flags} { lappend edges rise }
    if {"-fall" in $flags} { lappend edges fall }
    if {![llength $edges]} { set edges {rise fall} }

    # A limit on the design rather than on clocks holds for every clock
    set names {}
    foreach object $objects {
        if {[catch { get_name $object } name]} { set name $object }
        if {$name in $all_names} { lappend names $name }
    }
    if {![llength $names]} { set names $all_names }

    foreach name $names {
        foreach edge $edges {
            if {![dict exists $limits $name $edge] || $value < [dict get $limits $name $edge]} {
                dict set limits $name $edge $value
            }
        }
    }
}
if {![dict size $limits]} {
    puts [format "%-4s %-20s %s" n/a "clock slew $mode" "[file tail $sdc_file] applies no clock-path transition limit once read"]
    exit 0
}

# ==============================================================================
# Clock-tree pins
# ==============================================================================

set measured 0
set over     {}
set margin   1e9
set worst    ""
foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} continue
    set counted 0
    foreach clock [get_property $pin clocks] {
        set name [get_name $clock]
        if {![dict exists $limits $name]} continue
        if {!$counted} {
            incr measured
            set counted 1
        }
        dict for {edge limit} [dict get $limits $name] {
            set slew [get_property $pin slew_max_$edge]
            if {$limit - $slew < $margin} {
                set margin [expr {$limit - $slew}]
                set worst [format "%.1f ps %s at %s (%s, limit %.1f ps)" $slew $edge [get_full_name $pin] $name $limit]
            }
            if {$slew > $limit} {
                lappend over [get_full_name $pin]
            }
        }
    }
}

set over [lsort -unique $over]
set ok [expr {$measured > 0 && ![llength $over]}]
if {!$measured} {
    set detail "no clock-tree pin carries a limited clock"
} else {
    set detail "[llength $over] of $measured clock-tree pins over the limit at $corner, worst $worst"
}
puts [format "%-4s %-20s %s" [expr {$ok ? "ok" : "FAIL"}] "clock slew $mode" $detail]
exit [expr {!$ok}]
