# ==============================================================================
# eco_1_1_repair.tcl            Hold, setup and slew on the patched nets
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
source $flow_dir/report.tcl
source [file join [file dirname [file normalize [info script]]] held_route.tcl]

read_db $build/5_route.odb
set_parasitics
read_constraints 1
foreach corner $corners {
    read_spef -corner $corner $build/5_2_route.spef
}

set block [ord::get_db_block]
set db    [ord::get_db]

# The incremental route records every net that changes from here on, so it
# starts before the first edit
set_routing_layers -signal M2-M7
set_routing_layers -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# ==============================================================================
# Patched objects
# ==============================================================================

set handle [open $build/eco_nets.txt]
set eco_net_names [split [string trim [read $handle]] \n]
close $handle

# The timer names bus bits without the database's escapes
set eco_nets {}
foreach name [lsort -unique $eco_net_names] {
    set net [get_nets -quiet [string map {\\ ""} $name]]
    if {$net eq ""} { error "eco repair: patched net $name not found" }
    lappend eco_nets $net
}

# Worst slack of the paths through the patched nets, and of the design
proc through_slack {label} {
    foreach corner $::corners {
        set line [format "%-7s %-5s" $label $corner]
        foreach min_max {min max} {
            set worst ""
            foreach path [find_timing_paths -corner $corner -path_delay $min_max -through $::eco_nets \
                              -group_path_count 1 -endpoint_path_count 1] {
                set worst [get_property $path slack]
            }
            set design ""
            foreach path [find_timing_paths -corner $corner -path_delay $min_max -group_path_count 1] {
                set slack [get_property $path slack]
                if {$design eq "" || $slack < $design} { set design $slack }
            }
            append line [format "  %s patched %7s design %7s" [expr {$min_max eq "min" ? "hold" : "setup"}] \
                [expr {$worst eq "" ? "-" : [format %.1f $worst]}] [format %.1f $design]]
        }
        puts $line
    }
}

through_slack before

proc is_patch_cell {inst} {
    set name [$inst getName]
    expr {[string match eco_1_1_* $name] || [string match {u_csr.error\\\[3\\\]*} $name]}
}

proc driver_inst {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { return [$other getInst] }
    }
    return ""
}

# ==============================================================================
# Start nets on failing paths
# ==============================================================================

# A start net that feeds the patch and lies on a failing setup path gets a
# buffer in front of the patch's pins, beside its driver, so that the start
# path sees about its old load again. The rectifying gates, whose old input
# is the late path itself, and the isolation buffers of the ECO stage are
# not among those pins.
set isolation_buffers {}
set isolated [dict create]
foreach path [find_timing_paths -path_delay max -through $eco_nets -slack_max 0 \
                  -group_path_count 100 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
        set driver [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[is_patch_cell $driver]} continue
        set net [get_nets -of_objects $pin]
        set name [get_full_name $net]
        if {[dict exists $isolated $name]} continue
        set loads {}
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
            set inst [sta::sta_to_db_inst [get_cells -of_objects $load]]
            if {[is_patch_cell $inst] && ![regexp {rectify|isolation} [$inst getName]]} { lappend loads $load }
        }
        if {![llength $loads]} continue
        dict set isolated $name 1
        set buffer_name eco_1_1_repair_isolation_[llength $isolation_buffers]
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $loads -buffer_name $buffer_name \
            -net_name ${buffer_name}_net
        set buffer [driver_inst [sta::sta_to_db_pin [lindex $loads 0]]]
        set box [$driver getBBox]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        lappend isolation_buffers $buffer
        puts "isolation: [$buffer getName] on $name for [llength $loads] patch pins"
    }
}
puts "isolation: [llength $isolation_buffers] buffers"

# The incremental route takes the wires off every net of a swapped cell, and
# the swaps below keep every footprint, so it is closed around them: the
# first held build lost the wires of 94 nets of swapped cells here, which no
# step routed again, and sign-off's lvs found them open. It opens again for
# the slew and hold edits.
global_route -end_incremental

# ==============================================================================
# Setup by threshold-voltage swaps
# ==============================================================================

# The cells of a failing path through the patch are swapped to SLVT, which
# keeps every footprint, so no wire changes. Patched cells go first in each
# pass, and start cells of the path follow in the next pass while the path
# still fails. A cell is left alone while any of its pins has less hold slack
# than the floor, because SLVT speeds up its short paths too. Flops and
# clock cells keep their threshold voltage. The target leaves 5 ps for the
# parasitics of the nets that this stage reroutes.
set swap_hold_floor 14.0
set setup_target    5.0

proc faster_master {inst} {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem vt]} { return "" }
    if {[regexp {^(SDF|DFF|ICG)} $name]} { return "" }
    set master [$::db findMaster ${stem}SL]
    expr {$master eq "NULL" ? "" : $master}
}

proc path_cells {path} {
    set cells {}
    foreach point [get_property $path points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {$cell ne ""} { lappend cells [sta::sta_to_db_inst $cell] }
    }
    return [lsort -unique $cells]
}

proc hold_floor {inst} {
    set worst 1e9
    foreach pin [get_pins -of_objects [get_cells [string map {\\ ""} [$inst getName]]]] {
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

set patch_swaps 0
set start_swaps 0
set hold_skips  0
for {set pass 0} {$pass < 6} {incr pass} {
    set paths [find_timing_paths -path_delay max -through $eco_nets -slack_max $setup_target \
                   -group_path_count 100 -endpoint_path_count 1]
    if {![llength $paths]} break
    set cells {}
    foreach path $paths {
        lappend cells {*}[path_cells $path]
    }
    set patch_cells {}
    set start_cells {}
    foreach inst [lsort -unique $cells] {
        if {[faster_master $inst] eq ""} continue
        if {[is_patch_cell $inst]} { lappend patch_cells $inst } else { lappend start_cells $inst }
    }
    set candidates [expr {[llength $patch_cells] ? $patch_cells : $start_cells}]
    set changed 0
    foreach inst $candidates {
        if {[hold_floor $inst] < $swap_hold_floor} {
            incr hold_skips
            continue
        }
        $inst swapMaster [faster_master $inst]
        incr changed
        if {[is_patch_cell $inst]} { incr patch_swaps } else { incr start_swaps }
    }
    puts "setup pass [expr {$pass + 1}]: [llength $paths] failing endpoints, $changed cells to SLVT"
    if {!$changed} break
}
puts "setup: $patch_swaps patched and $start_swaps start cells swapped to SLVT, $hold_skips left for hold"

global_route -start_incremental

# ==============================================================================
# Slew and capacitance
# ==============================================================================

# The violators are read from the check report. A patched net over a limit
# gets a larger driver, if that driver is a cell of the patch.
proc limit_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        set word [lindex $line 0]
        if {[string first / $word] > 0} { lappend pins $word }
    }
    return $pins
}

proc larger_master {inst} {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*x)(\d+)(_ASAP7_75t_\w+)$} $name -> stem drive tail]} { return "" }
    set master [$::db findMaster $stem[expr {$drive * 2}]$tail]
    expr {$master eq "NULL" ? "" : $master}
}

set patched_pins [dict create]
foreach net $eco_nets {
    foreach pin [get_pins -of_objects $net] {
        dict set patched_pins [get_full_name $pin] $net
    }
}

set resized {}
foreach pin [limit_violators] {
    if {![dict exists $patched_pins $pin]} continue
    set db_net [sta::sta_to_db_net [dict get $patched_pins $pin]]
    foreach iterm [$db_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![is_patch_cell $inst] || [lsearch -exact $resized $inst] >= 0} continue
        set master [larger_master $inst]
        if {$master eq ""} continue
        $inst swapMaster $master
        lappend resized $inst
    }
}
puts "slew and capacitance: [llength $resized] patched drivers enlarged"

# ==============================================================================
# Hold buffers
# ==============================================================================

# The target is above the flow's margin by the gap between this session's
# fast-corner hold and sign-off's. A delay cell goes in front of the
# endpoint pin, sized to the shortfall, where setup leaves about twice its
# delay.
set hold_target 12.0
set hold_cells {
    HB1xp67_ASAP7_75t_L 12.0
    HB2xp67_ASAP7_75t_L 18.0
    HB3xp67_ASAP7_75t_L 25.0
    HB4xp67_ASAP7_75t_L 32.0
}
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_L]

set hold_buffers {}
for {set pass 0} {$pass < 4} {incr pass} {
    set misses [dict create]
    foreach path [find_timing_paths -path_delay min -through $eco_nets -slack_max $hold_target \
                      -group_path_count 1000 -endpoint_path_count 1] {
        set endpoint [get_property $path endpoint]
        set slack [get_property $path slack]
        if {[get_property $endpoint is_port]} continue
        if {![dict exists $misses $endpoint] || $slack < [dict get $misses $endpoint]} {
            dict set misses $endpoint $slack
        }
    }
    if {![dict size $misses]} break

    set inserted 0
    dict for {pin slack} $misses {
        set setup [get_property $pin slack_max]
        if {$setup eq ""} { set setup 1e9 }
        set shortfall [expr {$hold_target - $slack}]
        set choice ""
        foreach {cell delay} $hold_cells {
            if {$setup < 2.0 * $delay + 4.0} break
            set choice $cell
            if {$delay >= $shortfall} break
        }
        if {$choice eq ""} {
            puts "hold: no setup room at [get_full_name $pin] ([format %.1f $slack] ps)"
            continue
        }
        set sink [sta::sta_to_db_pin $pin]
        set box  [$sink getBBox]
        set name eco_1_1_hold_[llength $hold_buffers]
        insert_buffer -buffer_cell $choice -load_pins $pin -buffer_name $name -net_name ${name}_net
        set buffer [driver_inst $sink]
        $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $buffer setPlacementStatus PLACED
        lappend hold_buffers $buffer
        incr inserted
        puts [format "hold: %s in front of %s (%.1f ps)" $choice [get_full_name $pin] $slack]
    }
    if {!$inserted} break
}
puts "hold: [llength $hold_buffers] delay cells"

through_slack after

# ==============================================================================
# Placement and routing of the changes
# ==============================================================================

set changed_cells [concat $isolation_buffers $hold_buffers $resized]
file delete -force $build/eco_repair_nets.txt $build/eco_repair_released_nets.txt
if {[llength $changed_cells]} {
    set movable [dict create]
    foreach inst $changed_cells { dict set movable [$inst getName] 1 }
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $movable [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement

    set rerouted [dict create]
    foreach inst $changed_cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set rerouted [$net getName] 1
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
    }
    global_route -end_incremental

    set handle [open $build/eco_repair_nets.txt w]
    puts $handle [join [lsort [dict keys $rerouted]] \n]
    close $handle

    # Routed with every other wire held, as in the ECO stage
    set drc_count [held_route [lsort [dict keys $rerouted]] eco_1_1_repair]
    puts "router violations: $drc_count"
    set handle [open $build/eco_repair_released_nets.txt w]
    puts -nonewline $handle [join [lsort $::held_released] \n]
    close $handle
    if {$drc_count} { error "detailed_route left $drc_count violations, see $build/held_eco_1_1_repair/drc.rpt" }

    set unrouted {}
    dict for {name flag} $rerouted {
        set net [$block findNet $name]
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
            lappend unrouted $name
        }
    }
    if {[llength $unrouted]} { error "nets left without wires: $unrouted" }
}

# The held route's router does not keep corner-to-corner spacing against the
# held wires: sign-off's drc of the first build with the held route
# (signoff-10) found M3.S.6 markers beside the new cells and no other class.
# The router therefore runs once more on the whole database, where every
# wire is a regular net again; it starts from the routed state and reworks
# only what its own check finds.
set route_log  $build/reports/5_3_eco_1_1_route.log
set drc_report $build/reports/5_3_eco_1_1_drc.rpt
file mkdir $build/reports
tee -file $route_log [list detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1]
set handle [open $route_log]
set counts [regexp -all -inline {Number of violations = (\d+)} [read $handle]]
close $handle
if {![llength $counts]} { error "no violation count in $route_log" }
puts "whole-database route: [lindex $counts 1] violations at the start, [lindex $counts end] at the end"
if {[lindex $counts end]} { error "detailed_route left [lindex $counts end] violations, see $drc_report" }

# No net of the block may be left without wires
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted]} {
    error "[llength $unrouted] nets without wires, first: [lrange $unrouted 0 9]"
}

save_stage 5_3_eco
