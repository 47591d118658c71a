# ==============================================================================
# picture_dump.tcl              Instance boxes by unit, for the layout picture
# ==============================================================================

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] units.tcl]

set forward_rounds  [propagate fanout forward]
set backward_rounds [propagate fanin backward]

# ==============================================================================
# Boxes
# ==============================================================================

set out [open $::env(PICTURE_BOXES) w]
set die [$block getDieArea]
puts $out "die [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
puts $out "depth $depth"

set counts {}
foreach id [lsort -integer [array names handle]] {
    set shown $class($id)
    if {$shown in {flop logic}} {
        if {[info exists label($id)] && $label($id) ne ""} {
            set shown $label($id)
            dict incr counts "$class($id) by $rule($id)"
        } else {
            set shown other
            dict incr counts "$class($id) unclassified"
        }
    }
    dict incr counts "class $shown"
    set box [$handle($id) getBBox]
    puts $out "$shown [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}
close $out

# ==============================================================================
# Summary
# ==============================================================================

set total [array size handle]
puts [format "%-28s %7d" "filler cells (not drawn)" $fill]
puts [format "%-28s %7d" "cells drawn" $total]
puts [format "%-28s %7d" "forward rounds" $forward_rounds]
puts [format "%-28s %7d" "backward rounds" $backward_rounds]
foreach key [lsort [dict keys $counts]] {
    set count [dict get $counts $key]
    puts [format "%-28s %7d %6.2f %%" $key $count [expr {100.0 * $count / $total}]]
}
