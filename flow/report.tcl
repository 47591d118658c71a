# ==============================================================================
# report.tcl                    Stage reports: area, timing by clock
# ==============================================================================

proc utilization_report {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
    set cells 0
    set cell_area 0.0
    set tap_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            set tap_area [expr {$tap_area + $area}]
        } elseif {[$master getType] ni {CORE_SPACER}} {
            incr cells
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set used [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
    format "cells %d  cell area %.0f um2  taps %.0f um2  macros %.0f um2  core %.0f um2  utilization %.1f%%" \
        $cells $cell_area $tap_area $macro_area $core_area $used
}

# Worst and total negative setup slack for each clock, in ps
proc clock_slack_report {} {
    set lines {}
    foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
        set paths [find_timing_paths -path_delay max -to [get_clocks $clock] \
            -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
        set total 0.0
        foreach path $paths {
            set total [expr {$total + [get_property $path slack]}]
        }
        set wns none
        foreach path [find_timing_paths -path_delay max -to [get_clocks $clock] -group_path_count 1] {
            set slack [get_property $path slack]
            if {$wns eq "none" || $slack < $wns} { set wns $slack }
        }
        lappend lines [format "%-9s WNS %8s ps  TNS %10.1f ps  failing endpoints %d" \
            $clock [expr {$wns eq "none" ? $wns : [format %.1f $wns]}] $total [llength $paths]]
    }
    join $lines "\n"
}

proc stage_reports {stage} {
    set name $::build/reports/$stage
    file mkdir [file dirname $name]

    set summary "[utilization_report]\n[clock_slack_report]"
    set handle [open $name.summary.txt w]
    puts $handle $summary
    close $handle
    puts $summary

    foreach clock [lmap clock [all_clocks] {get_name $clock}] {
        report_checks -path_delay max -to [get_clocks $clock] -group_path_count 20 \
            -fields {fanout slew cap} -digits 1 > $name.setup.$clock.txt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $name.electrical.txt
}
