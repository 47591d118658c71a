# ==============================================================================
# picture_dump.tcl              Instance boxes by unit, for the layout picture
# ==============================================================================

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   [open $::env(PICTURE_BOXES) w]

set die [$block getDieArea]
puts $out "die [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} continue
    set name [$inst getName]
    set unit other
    if {[$master isBlock]} {
        set unit macro
    } elseif {[regexp {^(u_[a-z_]+?)[0-9]*[./]} $name -> prefix]} {
        set unit $prefix
    }
    set box [$inst getBBox]
    puts $out "$unit [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}
close $out
