# ==============================================================================
# eco_1_1.tcl                   Release 1.1 gate patch on the 1.0 layout
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
source $flow_dir/report.tcl
source [file join [file dirname [file normalize [info script]]] held_route.tcl]

set start_odb  $::env(ECO_START_ODB)
set patch_file $::env(ECO_PATCH)

read_db $start_odb
set_parasitics
read_constraints 1
foreach corner $corners {
    read_spef -corner $corner $::env(ECO_START_SPEF)
}
set block [ord::get_db_block]
set db    [ord::get_db]

# ==============================================================================
# Start database
# ==============================================================================

proc net_pins {} {
    set nets [dict create]
    foreach net [$::block getNets] {
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        dict set nets [$net getName] [lsort $pins]
    }
    return $nets
}

proc is_filler {inst} {
    string match FILLER* [[$inst getMaster] getName]
}

set start_cells [dict create]
foreach inst [$block getInsts] {
    if {[is_filler $inst]} continue
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set start_nets [net_pins]
puts "start database: [dict size $start_cells] cells, [dict size $start_nets] nets"

# The legalizer needs the free sites, so every filler is taken out here and
# the final stage fills the rows again
remove_fillers

set_routing_layers -signal M2-M7
set_routing_layers -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# ==============================================================================
# Patch objects
# ==============================================================================

# Netlist names carry bus brackets, which the database escapes
proc db_name {name} {
    string map {[ \\[ ] \\]} [string trimleft [string trim $name] \\]
}

proc find_inst {name} {
    set inst [$::block findInst [db_name $name]]
    if {$inst eq "NULL"} { error "eco: no instance $name in the start database" }
    return $inst
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc is_buffer {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# A port whose only load is its input buffer is read behind the buffer
proc port_net {name} {
    set bterm [$::block findBTerm [db_name $name]]
    if {$bterm eq "NULL"} { error "eco: no port $name" }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
        set net [[[lindex $loads 0] getInst] findITerm Y]
        set net [$net getNet]
    }
    return $net
}

proc reference_net {reference} {
    lassign $reference kind name pin
    switch $kind {
        pin {
            set iterm [[find_inst $name] findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: $name/$pin is not connected" }
            return [$iterm getNet]
        }
        port {
            return [port_net $name]
        }
        net {
            set net [$::block findNet $name]
            if {$net eq "NULL"} { set net [odb::dbNet_create $::block $name] }
            return $net
        }
    }
    error "eco: unknown reference $reference"
}

# ==============================================================================
# Gates and registers
# ==============================================================================

set handle [open $patch_file]
set patch_lines [split [string trim [read $handle]] \n]
close $handle

# A start net with less setup slack than the margin feeds the patch through
# a buffer beside its driver, so that its own paths keep about their old
# load. The OR and AND gates that take a register's old input are left out,
# since that input is the late path itself.
set isolation_margin 60.0
set isolation_nets [dict create]
set isolation_buffers {}

proc start_slack {net} {
    set sta_net [get_nets -quiet [string map {\\ ""} [$net getName]]]
    if {$sta_net eq ""} { return 1e9 }
    set worst 1e9
    foreach pin [get_pins -quiet -of_objects $sta_net -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
    foreach port [get_ports -quiet -of_objects $sta_net] {
        set slack [get_property $port slack_max]
        if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

proc isolated_net {net} {
    set name [$net getName]
    if {[dict exists $::isolation_nets $name]} { return [dict get $::isolation_nets $name] }
    set slack [start_slack $net]
    if {$slack >= $::isolation_margin} {
        dict set ::isolation_nets $name $net
        return $net
    }
    set buffer_name eco_1_1_isolation_[llength $::isolation_buffers]
    set buffer [odb::dbInst_create $::block [$::db findMaster BUFx2_ASAP7_75t_L] $buffer_name]
    set output [odb::dbNet_create $::block ${buffer_name}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    lappend ::isolation_buffers $buffer
    dict set ::isolation_nets $name $output
    puts [format "isolation: %s on %s (%.1f ps of setup slack)" $buffer_name $name $slack]
    return $output
}

set new_cells {}
set registers {}
set reconnects {}
foreach line $patch_lines {
    set kind [lindex $line 0]
    switch $kind {
        cell {
            lassign $line kind name master connections
            set inst [odb::dbInst_create $block [$db findMaster $master] $name]
            if {$inst eq "NULL"} { error "eco: cannot create $name ($master)" }
            foreach connection $connections {
                set iterm [$inst findITerm [lindex $connection 0]]
                set reference [lrange $connection 1 end]
                set net [reference_net $reference]
                if {[lindex $reference 0] ne "net" && ![$iterm isOutputSignal] && ![string match *rectify* $name]} {
                    set net [isolated_net $net]
                }
                $iterm connect $net
            }
            lappend new_cells $inst
        }
        register {
            lappend registers [lrange $line 1 end]
        }
        connect {
            lappend reconnects [lrange $line 1 end]
        }
        default {
            error "eco: unknown patch line $line"
        }
    }
}

# New registers take the scan twin of their master, the scan enable of the
# u_csr flops and the clk_core leaf that clocks most ERROR flops, so the
# clock tree gains no cell
set leaf_count [dict create]
set scan_enable ""
foreach inst [$block getInsts] {
    if {![string match {u_csr.error\\\[*} [$inst getName]]} continue
    dict incr leaf_count [[[$inst findITerm CLK] getNet] getName]
    set scan_enable [[$inst findITerm SE] getNet]
}
if {![dict size $leaf_count]} { error "eco: no u_csr ERROR flops found" }
set error_leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaf_count] 0]
puts "ERROR flops' clock leaf: $error_leaf"

set new_registers {}
foreach register $registers {
    lassign $register name master connections
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
        error "eco: register $name has no scan twin ($master)"
    }
    set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] [db_name $name]]
    foreach connection $connections {
        set pin [lindex $connection 0]
        if {$pin eq "CLK"} {
            [$inst findITerm CLK] connect [$block findNet $error_leaf]
        } else {
            [$inst findITerm $pin] connect [reference_net [lrange $connection 1 end]]
        }
    }
    [$inst findITerm SE] connect $scan_enable
    lappend new_cells $inst
    lappend new_registers $inst
}

# A changed register input is moved to the new logic at the head of the
# buffers that the layout added in front of it alone, so that its hold
# buffers stay in use. The walk stops at the input's driver in the netlist.
set rewired 0
foreach reconnect $reconnects {
    lassign $reconnect name pin
    lassign [lindex $reconnect end] old_driver old_pin
    set old_driver [db_name $old_driver]
    set iterm [[find_inst $name] findITerm $pin]
    while 1 {
        set net [$iterm getNet]
        set driver [driver_iterm $net]
        if {$driver eq "" || [[$driver getInst] getName] eq $old_driver} break
        if {![is_buffer [$driver getInst]] || [llength [$net getITerms]] != 2} break
        set iterm [[$driver getInst] findITerm A]
    }
    set target [reference_net [lrange $reconnect 2 end-1]]
    $iterm disconnect
    $iterm connect $target
    puts "rewired [[$iterm getInst] getName]/[[$iterm getMTerm] getName] for $name/$pin"
    incr rewired
}

# ==============================================================================
# Initial places
# ==============================================================================

# Each new cell starts at the mean of the pins it connects to, new cells'
# estimates included, and is then legalized with every start cell fixed
proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Isolation buffers stay beside their drivers
set new_cells [concat $new_cells $isolation_buffers]
set is_new [dict create]
foreach inst $new_cells { dict set is_new [$inst getName] 1 }
set estimate [dict create]
set fixed_estimate [dict create]
foreach buffer $isolation_buffers {
    set driver [driver_iterm [[$buffer findITerm A] getNet]]
    if {$driver eq ""} { error "eco: [$buffer getName] has no driver" }
    dict set estimate [$buffer getName] [center [$driver getInst]]
    dict set fixed_estimate [$buffer getName] 1
}
for {set pass 0} {$pass < 20} {incr pass} {
    foreach inst $new_cells {
        if {[dict exists $fixed_estimate [$inst getName]]} continue
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} continue
                set name [$other_inst getName]
                if {[dict exists $is_new $name]} {
                    if {![dict exists $estimate $name]} continue
                    lassign [dict get $estimate $name] x y
                } else {
                    lassign [center $other_inst] x y
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count} {
            dict set estimate [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}
foreach inst $new_cells {
    if {![dict exists $estimate [$inst getName]]} { error "eco: no place found for [$inst getName]" }
    lassign [dict get $estimate [$inst getName]] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# ==============================================================================
# Scan chain
# ==============================================================================

# A new register joins the clk_core chain of its nearest scan flop, right
# after it. The link from that flop towards its successor's SI pin, through
# any buffers, is cut at the first pin and driven by the new register.
proc chain_successor {qn_net} {
    set stack [list $qn_net]
    set seen [dict create]
    while {[llength $stack]} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} { return $iterm }
            if {[is_buffer $inst] && ![dict exists $seen [$inst getName]]} {
                dict set seen [$inst getName] 1
                lappend stack [[$inst findITerm Y] getNet]
            }
        }
    }
    return ""
}

proc first_link {qn_net si_iterm} {
    foreach iterm [$qn_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {$iterm eq $si_iterm} { return $iterm }
        set inst [$iterm getInst]
        if {[is_buffer $inst] && [chain_successor [[$inst findITerm Y] getNet]] eq $si_iterm} {
            return $iterm
        }
    }
    return ""
}

# The port at the root of a clock pin's tree, through buffers, inverters and
# clock gates
proc clock_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [driver_iterm $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set iterm [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

foreach register $new_registers {
    lassign [center $register] x y
    set best ""
    set best_distance 1e30
    foreach inst [$block getInsts] {
        if {[dict exists $is_new [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
        lassign [center $inst] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$distance >= $best_distance} continue
        if {[clock_port [$inst findITerm CLK]] ne "clk_core"} continue
        set best $inst
        set best_distance $distance
    }
    if {$best eq ""} { error "eco: no clk_core scan flop found" }

    set qn_net [[$best findITerm QN] getNet]
    set si_iterm [chain_successor $qn_net]
    if {$si_iterm eq ""} { error "eco: [$best getName] has no scan successor" }
    set link [first_link $qn_net $si_iterm]
    set register_qn [[$register findITerm QN] getNet]
    $link disconnect
    $link connect $register_qn
    [$register findITerm SI] connect $qn_net
    puts [format "scan: %s after %s (%.1f um away), before %s" [$register getName] [$best getName] \
        [expr {$best_distance / 1000.0}] [[$si_iterm getInst] getName]]
}

# ==============================================================================
# Legalization
# ==============================================================================

set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $is_new [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} continue
    lassign [dict get $start_cells $name] master location orient
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} { incr moved }
}
foreach inst $new_cells {
    lassign [dict get $estimate [$inst getName]] x y
    lassign [$inst getLocation] place_x place_y
    puts [format "placed %-40s %-22s at %8.3f %8.3f, %5.2f um from its estimate" [$inst getName] \
        [[$inst getMaster] getName] [expr {$place_x / 1000.0}] [expr {$place_y / 1000.0}] \
        [expr {(abs($place_x - $x) + abs($place_y - $y)) / 1000.0}]]
}
puts "start cells moved: $moved"
if {$moved} { error "eco: $moved start cells moved" }

# ==============================================================================
# Routing
# ==============================================================================

# Every net whose pins changed, or that reaches a new cell, loses its wires
# and is routed again
set eco_nets [dict create]
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set eco_nets [$net getName] 1
    }
}
dict for {name pins} [net_pins] {
    if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne $pins} {
        dict set eco_nets $name 1
    }
}
foreach name {VDD VSS} { dict unset eco_nets $name }
puts "cells added: [llength $new_cells], start gates rewired: $rewired, nets rerouted: [dict size $eco_nets]"

set handle [open $build/eco_nets.txt w]
puts $handle [join [lsort [dict keys $eco_nets]] \n]
close $handle

dict for {name flag} $eco_nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

# The changed nets are routed with every other wire held (held_route.tcl),
# since the detailed router on the whole database also moves the wires of
# untouched neighbours
set drc_count [held_route [lsort [dict keys $eco_nets]] eco_1_1]
puts "router violations: $drc_count"
set handle [open $build/eco_released_nets.txt w]
puts -nonewline $handle [join [lsort $::held_released] \n]
close $handle

write_db $build/5_route.odb
if {$drc_count} {
    error "detailed_route left $drc_count violations, see $build/held_eco_1_1/drc.rpt"
}
