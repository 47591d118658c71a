# ==============================================================================
# eco_1_2_hold.tcl              Release 1.2 hold repair at the fast corner
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
source $flow_dir/report.tcl
source [file join [file dirname [file normalize [info script]]] held_route.tcl]

# Timed on the parasitics of this ECO's own routed database
read_db $build/5_route.odb
set_parasitics
read_constraints 1
foreach corner $corners {
    read_spef -corner $corner $build/5_2_route.spef
}
set block [ord::get_db_block]
set db    [ord::get_db]

# ==============================================================================
# Spare cell supplies
# ==============================================================================

# global_connect passes over dont_touch cells (ODB-0383), which left every
# supply pin of the spare cells open in the first final database. It runs
# here with their dont_touch lifted for the call.
set spare_cells {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    $inst setDoNotTouch 0
    lappend spare_cells $inst
}
global_connect
set open_supplies 0
foreach inst $spare_cells {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open_supplies }
    }
}
puts "spare supplies: [llength $spare_cells] cells connected, $open_supplies supply pins open"
if {$open_supplies} { error "eco 1.2: $open_supplies spare supply pins open" }

set_routing_layers -signal M2-M7
set_routing_layers -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# ==============================================================================
# Wires across the spare cells
# ==============================================================================

# The spare flop has M2 pin and obstruction shapes, and the spare stage
# placed it in sites over which other nets already ran on M2. The held route
# sees no conflict between two held shapes, so those shorts showed only in
# the whole-database route of the first build (114 M2 shorts, which it did
# not clear). Every other net with a wire on a spare cell's shapes is
# released here and routed again with the delay cells' nets.
proc placed_box {inst box} {
    lassign [$inst getOrigin] x y
    set master [$inst getMaster]
    set width  [$master getWidth]
    set height [$master getHeight]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    switch [$inst getOrient] {
        R0   { return [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]] }
        MX   { return [list [expr {$x + $x0}] [expr {$y + $height - $y1}] [expr {$x + $x1}] [expr {$y + $height - $y0}]] }
        MY   { return [list [expr {$x + $width - $x1}] [expr {$y + $y0}] [expr {$x + $width - $x0}] [expr {$y + $y1}]] }
        R180 { return [list [expr {$x + $width - $x1}] [expr {$y + $height - $y1}] [expr {$x + $width - $x0}] [expr {$y + $height - $y0}]] }
    }
    error "eco 1.2: [$inst getName] has orientation [$inst getOrient]"
}

# Shapes of the spare cells above M1, each with the net that may touch it
set spare_shapes {}
foreach inst $spare_cells {
    set master [$inst getMaster]
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getRoutingLevel] < 2} continue
        lappend spare_shapes [list [$layer getName] {*}[placed_box $inst $box] ""]
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getRoutingLevel] < 2} continue
                lappend spare_shapes [list [$layer getName] {*}[placed_box $inst $box] \
                    [expr {$net eq "NULL" ? "" : [$net getName]}]]
            }
        }
    }
}

proc wire_boxes {net} {
    set boxes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set iterator [odb::dbWirePathItr]
    set path     [odb::dbWirePath]
    set shape    [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $shape]} {
            set box [$shape cget -shape]
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getVia] }
                foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
                    lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
                continue
            }
            lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

# Shapes are binned by 2 um columns. A via counts with its whole outline
# on both of its metal layers.
set bin 2000
set bins [dict create]
foreach shape $spare_shapes {
    lassign $shape layer x0 y0 x1 y1 owner
    for {set column [expr {$x0 / $bin}]} {$column <= $x1 / $bin} {incr column} {
        dict lappend bins $layer,$column $shape
    }
}
set crossing {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set hit 0
    foreach box [wire_boxes $net] {
        lassign $box layer x0 y0 x1 y1
        for {set column [expr {$x0 / $bin}]} {$column <= $x1 / $bin && !$hit} {incr column} {
            if {![dict exists $bins $layer,$column]} continue
            foreach shape [dict get $bins $layer,$column] {
                lassign $shape slayer sx0 sy0 sx1 sy1 owner
                if {$owner eq $name} continue
                if {$x0 < $sx1 && $x1 > $sx0 && $y0 < $sy1 && $y1 > $sy0} {
                    set hit 1
                    break
                }
            }
        }
        if {$hit} break
    }
    if {$hit} { lappend crossing $net }
}
foreach net $crossing {
    odb::dbWire_destroy [$net getWire]
}
set crossing_clocks [llength [lsearch -all [lmap net $crossing {$net getSigType}] CLOCK]]
puts "spare shapes: [llength $spare_shapes] above M1, [llength $crossing] nets with wires on them released ($crossing_clocks clock nets)"

proc worst_slack {corner min_max} {
    set worst ""
    foreach path [find_timing_paths -corner $corner -path_delay $min_max -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

proc slack_line {label} {
    puts [format "%-7s setup SS %7.2f ps  hold SS %7.2f ps  hold FF %7.2f ps" $label \
        [worst_slack slow max] [worst_slack slow min] [worst_slack fast min]]
}

slack_line before

# ==============================================================================
# Hold at the fast corner
# ==============================================================================

# The goal is 3 ps at FF. The target adds 1 ps for the wires that the final
# whole-database route may move beside a repaired path, which this session
# does not see. A delay cell goes in front of the endpoint pin, sized to the
# shortfall, where setup at SS leaves twice its delay and 4 ps more, since
# the cell is about twice as slow there and setup must keep release 1.1's
# 3 ps.
set hold_target 4.0
set hold_cells {
    HB1xp67_ASAP7_75t_L 12.0
    HB2xp67_ASAP7_75t_L 18.0
    HB3xp67_ASAP7_75t_L 25.0
    HB4xp67_ASAP7_75t_L 32.0
}
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_L]

proc driver_inst {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { return [$other getInst] }
    }
    return ""
}

set misses [dict create]
foreach path [find_timing_paths -corner fast -path_delay min -slack_max $hold_target \
                  -group_path_count 1000 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    if {[get_property $endpoint is_port]} continue
    dict set misses $endpoint [get_property $path slack]
}
puts "hold: [dict size $misses] endpoints under $hold_target ps at FF"

set hold_buffers {}
set no_room 0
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
        puts [format "hold: no setup room at %s (%.2f ps, setup %.1f ps)" [get_full_name $pin] $slack $setup]
        incr no_room
        continue
    }
    set sink [sta::sta_to_db_pin $pin]
    set box  [$sink getBBox]
    set name eco_1_2_hold_[llength $hold_buffers]
    insert_buffer -buffer_cell $choice -load_pins $pin -buffer_name $name -net_name ${name}_net
    set buffer [driver_inst $sink]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    lappend hold_buffers $buffer
    puts [format "hold: %s in front of %s (%.2f ps, setup %.1f ps)" $choice [get_full_name $pin] $slack $setup]
}
puts "hold: [llength $hold_buffers] delay cells, $no_room endpoints without setup room"

slack_line after

# ==============================================================================
# Placement and routing of the delay cells
# ==============================================================================

file delete -force $build/eco_hold_nets.txt
set rerouted [dict create]
foreach net $crossing {
    dict set rerouted [$net getName] 1
}
if {[llength $hold_buffers]} {
    set movable [dict create]
    foreach inst $hold_buffers { dict set movable [$inst getName] 1 }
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

    foreach inst $hold_buffers {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set rerouted [$net getName] 1
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
    }
}
global_route -end_incremental
if {[dict size $rerouted]} {
    set drc_count [held_route [lsort [dict keys $rerouted]] eco_1_2_hold]
    puts "router violations: $drc_count"
    foreach name $::held_released { dict set rerouted $name 1 }
    if {$drc_count} { error "detailed_route left $drc_count violations, see $build/held_eco_1_2_hold/drc.rpt" }
}

# The held route's scratch session has no top routing layer, and the first
# build routed one net across a lane buffer on M8 (sign-off's routing check,
# top_layer). A net with a wire above M7 loses it here and is routed by the
# whole-database route below, which keeps to the layers of this session's
# set_routing_layers, M2 to M7.
set high {}
dict for {name flag} $rerouted {
    set net [$block findNet $name]
    foreach box [wire_boxes $net] {
        if {[[[$db getTech] findLayer [lindex $box 0]] getRoutingLevel] > 7} {
            lappend high $net
            break
        }
    }
}
foreach net $high {
    odb::dbWire_destroy [$net getWire]
}
puts "wires above M7: [llength $high] nets lose them"

set out [open $build/eco_hold_nets.txt w]
puts -nonewline $out [join [lsort [dict keys $rerouted]] \n]
close $out

# ==============================================================================
# Whole-database route
# ==============================================================================

# The held route does not keep corner-to-corner spacing against held wires,
# so the router runs once more on the whole database, where every wire is a
# regular net again, and reworks only what its own check finds
set route_log  $build/reports/5_3_eco_1_2_route.log
set drc_report $build/reports/5_3_eco_1_2_drc.rpt
file mkdir $build/reports
tee -file $route_log [list detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1]
set handle [open $route_log]
set counts [regexp -all -inline {Number of violations = (\d+)} [read $handle]]
close $handle
if {![llength $counts]} { error "no violation count in $route_log" }
puts "whole-database route: [lindex $counts 1] violations after its first iteration, [lindex $counts end] at the end"
if {[lindex $counts end]} { error "detailed_route left [lindex $counts end] violations, see $drc_report" }

# No net of the block may be left without wires or above M7
set unrouted {}
set above {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
    foreach box [wire_boxes $net] {
        if {[[[$db getTech] findLayer [lindex $box 0]] getRoutingLevel] > 7} {
            lappend above [$net getName]
            break
        }
    }
}
if {[llength $unrouted]} {
    error "[llength $unrouted] nets without wires, first: [lrange $unrouted 0 9]"
}
if {[llength $above]} {
    error "[llength $above] nets with wires above M7, first: [lrange $above 0 9]"
}

save_stage 5_3_eco
