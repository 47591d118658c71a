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
# Units by name
# ==============================================================================

# Same rule as the layout picture
proc unit_of {name} {
    if {![regexp {^(u_[a-z_]+?)[0-9]*[./\\]} $name -> unit]} {
        return ""
    }
    if {[string match u_reset_* $unit]} {
        return u_reset
    }
    return $unit
}

proc majority {votes} {
    set best ""
    set most 0
    foreach unit [lsort [dict keys $votes]] {
        if {[dict get $votes $unit] > $most} {
            set best $unit
            set most [dict get $votes $unit]
        }
    }
    return $best
}

set logic {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type   [$master getType]
    if {$type eq "CORE_SPACER"} continue
    set id [$inst getId]
    set handle($id) $inst
    set unit [unit_of [$inst getName]]
    if {$type in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        set class($id) tap
    } elseif {$type in {CORE_TIEHIGH CORE_TIELOW} || [string match TIE* [$master getName]]} {
        set class($id) tie
    } elseif {[$master isBlock]} {
        set class($id) macro
        set label($id) $unit
    } elseif {[string match ICG* [$master getName]] ||
              [regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} [$master getName]]} {
        set class($id) register
        set label($id) $unit
        set rule($id) name
    } else {
        set class($id) logic
        lappend logic $id
        if {$unit ne ""} {
            set label($id) $unit
            set rule($id) name
        }
    }
}

# ==============================================================================
# Signal graph
# ==============================================================================

foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set drivers {}
    set sinks   {}
    set clocked 0
    foreach iterm [$net getITerms] {
        set id [[$iterm getInst] getId]
        if {![info exists class($id)]} continue
        if {[$iterm isOutputSignal]} {
            lappend drivers $id
        } else {
            lappend sinks $id
            if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                set clocked 1
            }
        }
    }
    set net_id [$net getId]
    set net_sinks($net_id) $sinks
    foreach driver $drivers {
        set driven($driver) $net_id
        set net_driver($net_id) $driver
        lappend fanout($driver) {*}$sinks
    }
    foreach sink $sinks {
        lappend fanin($sink) {*}$drivers
        lappend inputs($sink) $net_id
    }
    if {$clocked} {
        set clock_net($net_id) 1
    }
}

# ==============================================================================
# Clock tree
# ==============================================================================

proc single_input {id} {
    return [expr {[info exists ::inputs($id)] && [llength $::inputs($id)] == 1}]
}

set pending [array names clock_net]
while {[llength $pending]} {
    set next {}
    foreach net_id $pending {
        if {![info exists net_driver($net_id)]} continue
        set driver $net_driver($net_id)
        if {$class($driver) ne "logic" || ![single_input $driver]} continue
        set class($driver) clock_tree
        set source [lindex $inputs($driver) 0]
        if {![info exists clock_net($source)]} {
            set clock_net($source) 1
            lappend next $source
        }
    }
    set pending $next
}

# Dummy loads on the tree
foreach id $logic {
    if {$class($id) ne "logic" || ![single_input $id]} continue
    if {![info exists clock_net([lindex $inputs($id) 0])]} continue
    if {![info exists driven($id)] || [llength $net_sinks($driven($id))] == 0} {
        set class($id) clock_tree
    }
}

# ==============================================================================
# Logic takes the unit of its registers
# ==============================================================================

set depth 32

proc propagate {graph step} {
    upvar #0 $graph edges
    for {set round 1} {$round <= $::depth} {incr round} {
        set found {}
        foreach id $::logic {
            if {$::class($id) ne "logic" || [info exists ::label($id)]} continue
            if {![info exists edges($id)]} continue
            set votes {}
            foreach other $edges($id) {
                if {$::class($other) eq "clock_tree" || ![info exists ::label($other)]} continue
                if {$::label($other) ne ""} {
                    dict incr votes $::label($other)
                }
            }
            if {[dict size $votes]} {
                lappend found $id [majority $votes]
            }
        }
        if {![llength $found]} break
        foreach {id unit} $found {
            set ::label($id) $unit
            set ::rule($id) $step
        }
    }
}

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
