# ==============================================================================
# units.tcl                     Cell classes and units, by the picture's rule
# ==============================================================================

# Sourced with $block set. Leaves class, label and rule by instance id, the
# logic ids, the signal graph (fanout, fanin) and the filler count, and
# gives propagate to label logic by the registers it reaches.
set depth 32

proc unit_of {name} {
    if {![regexp {^(u_[a-z_]+?)[0-9]*[./\\]} $name -> unit]} {
        return ""
    }
    if {[string match u_reset_* $unit]} {
        return u_reset
    }
    return $unit
}

# Equal votes go to the first unit in alphabetical order, which keeps the
# result repeatable from run to run.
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

# ==============================================================================
# Seed classes from masters and names
# ==============================================================================

set fill 0
set logic {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type   [$master getType]
    set id     [$inst getId]
    if {$type eq "CORE_SPACER"} {
        incr fill
        continue
    }
    set handle($id) $inst
    set unit [unit_of [$inst getName]]
    if {$type in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        set class($id) tap
    } elseif {$type in {CORE_TIEHIGH CORE_TIELOW} || [string match TIE* [$master getName]]} {
        set class($id) tie
    } elseif {[$master isBlock]} {
        set class($id) macro
        set label($id) $unit
    } elseif {[string match ICG* [$master getName]]} {
        set class($id) clock_gate
        set label($id) $unit
        set rule($id) name
    } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} [$master getName]]} {
        set class($id) flop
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

# Buffers and inverters are traced back from every clock pin, then dummy loads
# hanging off the traced nets are added.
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

# Each round labels the logic next to cells labelled in earlier rounds, so a
# cell follows its nearest registers. Run forward over fanout first, then
# backward over fanin for logic that reaches no register within the depth.
proc propagate {graph step} {
    upvar #0 $graph edges
    set rounds 0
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
        set rounds $round
    }
    return $rounds
}
