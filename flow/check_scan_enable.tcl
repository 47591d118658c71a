# ==============================================================================
# check_scan_enable.tcl         scan_en paths timed in shift mode
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build/3_1_global_place.odb"}]
set sdc_file [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : [file join [file dirname $flow_dir] constraints shift.sdc]}]
set failures 0

proc result {ok item detail} {
    puts [format "%-4s %-24s %s" [expr {$ok ? "ok" : "FAIL"}] $item $detail]
    if {!$ok} { incr ::failures }
}

read_db $odb_file
set ::clock_tree_built [expr {[info exists ::env(CHECK_TREE_BUILT)] && $::env(CHECK_TREE_BUILT)}]
read_sdc $sdc_file
set_parasitics
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
}
puts "check_scan_enable: [file tail $odb_file], [file tail $sdc_file], corner $corners"

# ==============================================================================
# Enable pins
# ==============================================================================

# Spare flops have SE tied off and are left out
set enable_pins {}
foreach cell [get_cells -filter "ref_name =~ SDFH* || ref_name =~ ICG*" *] {
    if {[string match spare_* [get_full_name $cell]]} continue
    lappend enable_pins [get_pins -of_objects $cell -filter "name == SE"]
}
result [expr {[llength $enable_pins] > 0}] enable_pins "[llength $enable_pins] SE pins of scan flops and clock gates"

# ==============================================================================
# Slack at each pin
# ==============================================================================

# A pin that no timed path reaches has an infinite slack
set untimed {}
set worst [dict create max 1e30 min 1e30]
foreach pin $enable_pins {
    foreach min_max {max min} {
        set slack [get_property $pin slack_$min_max]
        if {$slack eq "" || abs($slack) >= 1e29} {
            lappend untimed "[get_full_name $pin] ($min_max)"
            continue
        }
        if {$slack < [dict get $worst $min_max]} { dict set worst $min_max $slack }
    }
}
result [expr {[llength $untimed] == 0}] timed_pins "[llength $untimed] untimed [lrange $untimed 0 2]"

# Before detailed placement scan_en is one unbuffered net, so its slack is
# judged only on a database with the clock tree
foreach {min_max label} {max setup min hold} {
    set slack [dict get $worst $min_max]
    set known [expr {$slack < 1e29}]
    set detail [expr {$known ? [format "worst %.1f ps" $slack] : "no timed pin"}]
    if {$::clock_tree_built} {
        result [expr {$known && $slack >= 0}] scan_en_$label $detail
    } else {
        puts [format "%-4s %-24s %s, not judged before the tree" note scan_en_$label $detail]
    }
}

report_checks -from [get_ports scan_en] -path_delay max -format end
report_checks -from [get_ports scan_en] -path_delay min -format end

if {$failures} {
    puts "check_scan_enable: $failures failed"
    exit 1
}
puts "check_scan_enable: all passed"
