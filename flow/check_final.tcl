# ==============================================================================
# check_final.tcl               Density, SLVT share, layers and clock slew
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

set odb_file  [expr {[info exists ::env(FINAL_ODB)] ? $::env(FINAL_ODB) : "$build/6_final.odb"}]
set spef_file [expr {[info exists ::env(FINAL_SPEF)] ? $::env(FINAL_SPEF) : ""}]
set shift_sdc [file join [file dirname $flow_dir] constraints shift.sdc]
set sdc_files [expr {[info exists ::env(FINAL_SDC)] ? $::env(FINAL_SDC) : [list $func_sdc $shift_sdc]}]
set corner    [lindex $corners 0]
set failures  0

proc result {status item detail} {
    puts [format "%-4s %-20s %s" $status $item $detail]
    if {$status eq "FAIL"} { incr ::failures }
}

proc verdict {ok} {
    expr {$ok ? "ok" : "FAIL"}
}

if {![file exists $odb_file]} {
    result FAIL database "$odb_file does not exist"
    puts "check_final: 1 failed at $corner"
    exit 1
}
read_db $odb_file
set block [ord::get_db_block]
puts "check_final: [file tail $odb_file], corner $corner"

# ==============================================================================
# Utilization and SLVT share
# ==============================================================================

# Fillers take no part in either figure. Taps count toward the density but
# are no logic cells, so the SLVT share is taken over the logic cells alone.
set density_limit 52.0
set slvt_limit    25.0

set used      0.0
set unplaced  0
set logic     0
set slvt      0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type   [$master getType]
    if {$type eq "CORE_SPACER"} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} { incr unplaced }
    if {[$master isBlock] || $type eq "CORE_WELLTAP"} continue
    incr logic
    if {[string match $slvt_cells [$master getName]]} { incr slvt }
}

set core [$block getCoreArea]
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
result [verdict [expr {$unplaced == 0}]] placement "$unplaced instances unplaced"
result [verdict [expr {$utilization >= $density_limit}]] utilization \
    [format "%.1f%% of the core in cells, taps and macros (at least %.0f%%)" $utilization $density_limit]

set share [expr {$logic ? 100.0 * $slvt / $logic : 0.0}]
result [verdict [expr {$logic > 0 && $share <= $slvt_limit}]] "SLVT share" \
    [format "%d of %d logic cells, %.1f%% (at most %.0f%%)" $slvt $logic $share $slvt_limit]

# ==============================================================================
# Signal layers
# ==============================================================================

set top_layer M7
set top_level [[[$block getTech] findLayer $top_layer] getRoutingLevel]

set decoder     [odb::dbWireDecoder]
set wire_codes  [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                      $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_RECT]
set routed      0
set segments    0
set high_shapes 0
set high_nets   {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set high 0

    set wire [$net getWire]
    if {$wire ne "NULL"} {
        incr routed
        $decoder begin $wire
        while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$code == $odb::dbWireDecoder_VIA} {
                set level [[[$decoder getVia] getTopLayer] getRoutingLevel]
            } elseif {$code == $odb::dbWireDecoder_TECH_VIA} {
                set level [[[$decoder getTechVia] getTopLayer] getRoutingLevel]
            } elseif {$code in $wire_codes} {
                set level [[$decoder getLayer] getRoutingLevel]
            } else {
                continue
            }
            incr segments
            if {$level > $top_level} { incr high }
        }
    }

    # Special wiring on a signal net is unusual, but it is held to the same layers
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getBlockVia] }
                set layer [$via getTopLayer]
            } else {
                set layer [$shape getTechLayer]
            }
            incr segments
            if {[$layer getRoutingLevel] > $top_level} { incr high }
        }
    }

    if {$high} {
        incr high_shapes $high
        lappend high_nets [$net getName]
    }
}

if {$routed == 0} {
    result FAIL "signal layers" "no signal or clock net has routing"
} else {
    set detail [format "%d of %d wire and via shapes above %s, on %d of %d routed nets" \
        $high_shapes $segments $top_layer [llength $high_nets] $routed]
    if {[llength $high_nets]} {
        append detail ": [join [lrange $high_nets 0 4] {, }]"
    }
    result [verdict [expr {$high_shapes == 0 && $segments > 0}]] "signal layers" $detail
}

# ==============================================================================
# Clock slew
# ==============================================================================

# The text is scanned first, so that a mode without a clock-path limit costs
# no timing session. A match is then confirmed by reading the constraints.
proc limits_clock_path {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    regsub -all {\\\n} $text " " text
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {[string index $line 0] eq "#"} continue
        if {[regexp {\mset_max_transition\M.*-clock_path} $line]} { return 1 }
    }
    return 0
}

set limited {}
foreach file $sdc_files {
    if {![file exists $file]} {
        result FAIL "clock slew" "$file does not exist"
    } elseif {[limits_clock_path $file]} {
        lappend limited $file
    }
}
set unlimited {}
foreach file $sdc_files {
    if {[file exists $file] && $file ni $limited} { lappend unlimited [file tail $file] }
}
if {[llength $unlimited]} {
    result n/a "clock slew" "[join $unlimited {, }] set no clock-path transition limit, so clock slew is not judged there"
}

# Each limited mode is measured in a session of its own, because the SDC
# helper refuses a second set of port delays with reference pins
foreach file $limited {
    set mode [file rootname [file tail $file]]
    if {$spef_file eq "" || ![file exists $spef_file]} {
        result FAIL "clock slew $mode" "[file tail $file] limits clock slew, but no extracted parasitics were given (FINAL_SPEF)"
        continue
    }
    set ::env(SLEW_ODB)  $odb_file
    set ::env(SLEW_SPEF) $spef_file
    set ::env(SLEW_SDC)  $file
    set ::env(CORNERS)   $corner
    set failed [catch {exec openroad -no_init -no_splash -threads $threads -exit $flow_dir/clock_slew.tcl 2>@1} output]
    set lines [lsearch -all -inline -regexp [split $output "\n"] {^(ok|FAIL|n/a) }]
    if {![llength $lines]} {
        result FAIL "clock slew $mode" "clock_slew.tcl gave no result: [lindex [split [string trim $output] "\n"] end]"
        continue
    }
    foreach line $lines {
        puts $line
        if {[string match FAIL* $line]} { incr failures }
    }
    if {$failed && ![string match FAIL* [lindex $lines end]]} {
        result FAIL "clock slew $mode" "clock_slew.tcl ended with an error"
    }
}

# ==============================================================================
# Verdict
# ==============================================================================

if {$failures} {
    puts "check_final: $failures failed at $corner"
    exit 1
}
puts "check_final: all passed at $corner"
