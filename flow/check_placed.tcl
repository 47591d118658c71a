# ==============================================================================
# check_placed.tcl              Constraints, macros and supplies after placement
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build/3_1_global_place.odb"}]
set sdc_file [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : $func_sdc}]
set failures 0

proc result {ok item detail} {
    puts [format "%-4s %-24s %s" [expr {$ok ? "ok" : "FAIL"}] $item $detail]
    if {!$ok} { incr ::failures }
}

read_db $odb_file
set block [ord::get_db_block]

# ==============================================================================
# Constraints
# ==============================================================================

# A name that matches nothing is only a warning in OpenSTA, so the SDC is read
# with every get_* command wrapped to count empty results.
set empty_matches {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command original_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [original_COMMAND {*}$args]
        if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
            lappend ::empty_matches "COMMAND $args"
        }
        return $found
    }]
}
read_sdc $sdc_file
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command {}
    rename original_$command $command
}
result [expr {[llength $empty_matches] == 0}] unmatched_names "[llength $empty_matches] [join [lrange $empty_matches 0 4] {; }]"

set_parasitics
with_output_to_variable setup_text { check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks }
set setup_lines [lsearch -all -inline -not -exact [split [string trim $setup_text] "\n"] ""]
result [expr {[llength $setup_lines] == 0}] check_setup "[llength $setup_lines] lines: [lrange $setup_lines 0 3]"

# ==============================================================================
# Macros
# ==============================================================================

set core [$block getCoreArea]
set boxes {}
set bad {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    set fixed  [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    set orient [expr {[$inst getOrient] in {R0 MY}}]
    if {!($inside && $fixed && $orient)} { lappend bad [$inst getName] }
    foreach other $boxes {
        lassign $other name x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            lappend bad "[$inst getName]/$name"
        }
    }
    lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
result [expr {[llength $boxes] == 20 && [llength $bad] == 0}] macros "[llength $boxes] placed, illegal: [lrange $bad 0 4]"

# ==============================================================================
# Supplies
# ==============================================================================

set open {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $want} {
            lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
result [expr {[llength $open] == 0}] supplies "[llength $open] supply pins off VDD/VSS [lrange $open 0 4]"

if {$failures} {
    puts "check_placed: $failures failed"
    exit 1
}
puts "check_placed: all passed"
