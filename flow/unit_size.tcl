# ==============================================================================
# unit_size.tcl                 Cell count by unit, database or netlist
# ==============================================================================

set input $::env(UNIT_SIZE_INPUT)

if {[file extension $input] eq ".odb"} {
    read_db $input
} else {
    set platform $::env(FLOW_HOME)/platforms/asap7
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach tag {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
        read_lef $platform/lef/$macro.lef
    }

    # Connectivity is all that is counted, so no Liberty is read
    suppress_message ORD 2011
    read_verilog $input
    link_design toadfish_gemv
}
set block [ord::get_db_block]

# ==============================================================================
# Units by the picture's rule
# ==============================================================================

source [file join [file dirname [info script]] units.tcl]

propagate fanout driven
propagate fanin feeding

# ==============================================================================
# Counts
# ==============================================================================

# Taps, fill and macros are left out, as in the stage reports' cell count
set total 0
foreach id [array names class] {
    switch $class($id) {
        tap        continue
        macro      continue
        tie        { set row "tie cells"; set step "" }
        clock_tree { set row "clock tree"; set step "" }
        default {
            if {[info exists label($id)] && $label($id) ne ""} {
                set row $label($id)
                set step $rule($id)
            } else {
                set row "no unit"
                set step ""
            }
        }
    }
    incr count($row)
    if {$step ne ""} {
        incr count($row,$step)
    }
    incr total

    # Cells added by the flow carry the tool's prefix, those of synthesis a bare number
    set name [$handle($id) getName]
    if {$class($id) eq "logic" && ![string match u_* $name] && ![regexp {^_[0-9]+_$} $name]} {
        incr added([string trimright [regsub -all {[0-9]+} $name ""] _])
    }
}

set rows [lsort -stride 2 -index 1 -integer -decreasing \
    [concat {*}[lmap name [array names count -regexp {^[^,]+$}] {list $name $count($name)}]]]

puts [format "%-16s %8s %8s %8s %8s %7s" unit named driven feeding total share]
foreach {name cells} $rows {
    set steps [lmap step {name driven feeding} {
        expr {[info exists count($name,$step)] ? $count($name,$step) : ""}
    }]
    puts [format "%-16s %8s %8s %8s %8d %6.1f%%" $name {*}$steps $cells [expr {100.0 * $cells / $total}]]
}
puts [format "%-16s %8s %8s %8s %8d" total "" "" "" $total]

if {[array size added]} {
    puts ""
    puts [format "%-16s %8s" "added as" cells]
    foreach {prefix cells} [lsort -stride 2 -index 1 -integer -decreasing [array get added]] {
        puts [format "%-16s %8d" $prefix $cells]
    }
}
