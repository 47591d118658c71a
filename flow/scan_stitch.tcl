# ==============================================================================
# scan_stitch.tcl               Scan chains by clock and location
# ==============================================================================

# Chains 0 to 3 hold the flops of rck0 to rck3, chain 4 those of mclk and
# chains 5 to 9 those of clk_core, cut into five vertical stripes of equal
# count. Each chain runs from its input on the south edge to its output on
# the north edge, in rows of 10 um taken alternately east and west. SI is
# fed from the previous flop's QN, so the chains invert.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set chain_clocks {rck0 rck1 rck2 rck3 mclk clk_core clk_core clk_core clk_core clk_core}
set core_chains  {5 6 7 8 9}
set row_band     [expr {10.0 * $dbu}]

# ==============================================================================
# Clock of each flop
# ==============================================================================

# The port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set next ""
        foreach pin {CLK A} {
            set found [$inst findITerm $pin]
            if {$found ne "NULL"} { set next $found; break }
        }
        if {$next eq ""} { return "" }
        set iterm $next
    }
    return ""
}

proc is_scan_flop {inst} {
    string match SDFH* [[$inst getMaster] getName]
}

set members [dict create]
set clock_of [dict create]
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    set clock [clock_port [$inst findITerm CLK]]
    if {[lsearch -exact $chain_clocks $clock] < 0} {
        error "scan_stitch: [$inst getName] is clocked from '$clock', which has no chain"
    }
    dict lappend members $clock $inst
    dict set clock_of [$inst getName] $clock
}

# ==============================================================================
# Order
# ==============================================================================

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc serpentine {insts} {
    set keyed {}
    foreach inst $insts {
        lassign [centre $inst] x y
        set row [expr {int($y / $::row_band)}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# A chain must not end on the first stage of a synchronizer, whose D comes
# from a flop of another clock
proc first_stage {inst} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[dict exists $::clock_of [$driver getName]] &&
            [dict get $::clock_of [$driver getName]] ne [dict get $::clock_of [$inst getName]]} {
            return 1
        }
    }
    return 0
}

set chains [dict create]
foreach chain {0 1 2 3 4} {
    dict set chains $chain [serpentine [dict get $members [lindex $chain_clocks $chain]]]
}

set core_flops {}
foreach inst [dict get $members clk_core] {
    lappend core_flops [list [lindex [centre $inst] 0] $inst]
}
set core_flops [lmap entry [lsort -integer -index 0 $core_flops] { lindex $entry 1 }]
set stripe_size [expr {int(ceil([llength $core_flops] / double([llength $core_chains])))}]
foreach chain $core_chains {
    set first [expr {($chain - [lindex $core_chains 0]) * $stripe_size}]
    dict set chains $chain [serpentine [lrange $core_flops $first [expr {$first + $stripe_size - 1}]]]
}

# ==============================================================================
# Connection
# ==============================================================================

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# The RTL ties each scan output low through a buffer, which is removed
# together with its net before the port is fed from the chain.
proc drive_output {name net near} {
    set bterm [$::block findBTerm $name]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        foreach iterm [$old getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] && [llength [$old getITerms]] == 1} {
                set input [$inst findITerm A]
                if {$input ne "NULL"} { $input disconnect }
                odb::dbInst_destroy $inst
            }
        }
        if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
            odb::dbNet_destroy $old
        }
    }
    set buffer [odb::dbInst_create $::block [$::db findMaster BUFx2_ASAP7_75t_L] \
        "[string map {\[ _ \] {}} $name]_buffer"]
    lassign [centre $near] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set port [odb::dbNet_create $::block $name]
    $bterm connect $port
    [$buffer findITerm Y] connect $port
}

set report {}
foreach chain [lsort -integer [dict keys $chains]] {
    set flops [dict get $chains $chain]
    if {![llength $flops]} {
        error "scan_stitch: chain $chain on [lindex $chain_clocks $chain] has no flops"
    }

    for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
        if {![first_stage [lindex $flops $index]]} break
    }
    if {$index < 0} {
        error "scan_stitch: chain $chain has only synchronizer first stages"
    }
    set last [lindex $flops $index]
    set flops [concat [lreplace $flops $index $index] [list $last]]

    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $flops {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [output_net $inst]
    }
    drive_output "scan_out\[$chain\]" $previous $last
    lappend report [format "chain %d  %-8s %5d flops" $chain [lindex $chain_clocks $chain] [llength $flops]]
}
puts "scan_stitch:\n  [join $report "\n  "]"

# The scan output buffers come after the grid, so they join the supplies here
global_connect
