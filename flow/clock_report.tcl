# ==============================================================================
# clock_report.tcl              Core and memory clock insertion and skew
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

set odb_file [expr {[info exists ::env(CLOCK_ODB)] ? $::env(CLOCK_ODB) : "$build/6_final.odb"}]
set corner   [lindex $corners 0]
if {![file exists $odb_file]} {
    puts "clock_report: $odb_file does not exist"
    exit 1
}
read_db $odb_file
set ::clock_tree_built 1
source $func_sdc
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
    set parasitics [file tail $::env(CLOCK_SPEF)]
} else {
    set_parasitics
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# ==============================================================================
# Limits
# ==============================================================================

set insertion_limit 350.0
set skew_limit      80.0

# ==============================================================================
# Sinks
# ==============================================================================

# The register list leaves out some clock pins of the two-clock macros, so
# macro pins are taken from the macros and kept where this clock reaches
# them. Clock gates are no registers and stay out.
proc clock_sinks {clock} {
    set found {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] ni $::macro_masters} {
            lappend found $pin
        }
    }
    foreach master $::macro_masters {
        set cells [get_cells -quiet -hierarchical -filter "ref_name==$master"]
        if {![llength $cells]} continue
        foreach pin [get_pins -quiet -of_objects $cells -filter "is_clock==1"] {
            if {$clock in [lmap arriving [get_property $pin clocks] { get_name $arriving }]} {
                lappend found $pin
            }
        }
    }
    return $found
}

# Count, latest and earliest late arrival, and the latest pin of a sink list
proc spread {arrivals} {
    set latest ""
    set insertion_max -1e9
    set insertion_min 1e9
    foreach {pin late} $arrivals {
        if {$late > $insertion_max} {
            set insertion_max $late
            set latest $pin
        }
        set insertion_min [expr {min($insertion_min, $late)}]
    }
    list [expr {[llength $arrivals] / 2}] $insertion_max $insertion_min $latest
}

set failures 0
set row "%-9s %-6s %-7s %6s %10s %10s %9s %8s  %s"
puts "clock_report: [file tail $odb_file], $parasitics, corner $corner"
puts [format $row clock corner sinks count "ins max" "ins min" skew result "latest sink"]
foreach clock {clk_core mclk} {
    set arrivals [dict create all {} flops {} macros {}]
    foreach pin [clock_sinks $clock] {
        set kind [expr {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters ? "macros" : "flops"}]
        set late [get_property $pin arrival_max_rise]
        dict lappend arrivals all [get_full_name $pin] $late
        dict lappend arrivals $kind [get_full_name $pin] $late
    }

    # Only the row over every sink is judged, the others show where the extremes lie
    foreach kind {all flops macros} {
        lassign [spread [dict get $arrivals $kind]] count insertion_max insertion_min latest
        if {$count == 0} {
            set status [expr {$kind eq "all" ? "MISSED" : "-"}]
            if {$kind eq "all"} { incr failures }
            puts [format $row $clock $corner $kind 0 - - - $status "no sink found"]
            continue
        }
        set skew [expr {$insertion_max - $insertion_min}]
        set status -
        if {$kind eq "all"} {
            set ok [expr {$insertion_max <= $insertion_limit && $skew <= $skew_limit}]
            if {!$ok} { incr failures }
            set status [expr {$ok ? "met" : "MISSED"}]
        }
        puts [format "%-9s %-6s %-7s %6d %10.1f %10.1f %9.1f %8s  %s" $clock $corner $kind $count \
            $insertion_max $insertion_min $skew $status $latest]
    }
}
puts [format "limits: insertion %.0f ps, skew %.0f ps, late arrival at flops and macro clock pins" $insertion_limit $skew_limit]
if {$failures} {
    puts "clock_report: $failures clocks missed at $corner"
    exit 1
}
puts "clock_report: both clocks met at $corner"
