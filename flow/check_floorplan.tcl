# ==============================================================================
# check_floorplan.tcl           Floorplan and scan targets on a placed design
# ==============================================================================

# Database and flow scripts under check
set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "build/toadfish_gemv/3_1_global_place.odb"}]
set settings [expr {[info exists ::env(ROUTE_SETTINGS)] ? $::env(ROUTE_SETTINGS) : "flow/cts.tcl flow/route.tcl"}]

set failures 0
proc result {ok item detail} {
    puts [format "%-4s %-28s %s" [expr {$ok ? "ok" : "FAIL"}] $item $detail]
    if {!$ok} { incr ::failures }
}

if {![file exists $odb_file]} {
    result 0 database "$odb_file does not exist"
    exit 1
}
read_db $odb_file
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

set die  [$block getDieArea]
set core [$block getCoreArea]

# ==============================================================================
# Outline and utilization
# ==============================================================================

set aspect [expr {double([$die dy]) / [$die dx]}]
result [expr {abs($aspect - 1.5) <= 0.01}] outline [format "%.2f x %.2f um, height/width %.3f" [um [$die dx]] [um [$die dy]] $aspect]

set used 0.0
set macros {}
set flops {}
set async_flops {}
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} { lappend macros $inst }
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} { incr unplaced }
    set name [$master getName]
    if {[string match SDFH* $name] || [string match DFFHQ* $name]} { lappend flops $inst }
    if {[string match DFFASRHQN* $name]} { lappend async_flops $inst }
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
result [expr {abs($utilization - 52.0) <= 2.0}] utilization [format "%.1f%% of the core, cells, taps and macros (52 +- 2)" $utilization]
result [expr {$unplaced == 0}] placed "$unplaced instances unplaced"

# ==============================================================================
# Macros
# ==============================================================================

proc box {inst} {
    set b [$inst getBBox]
    list [$b xMin] [$b yMin] [$b xMax] [$b yMax]
}

# Distance to each core edge is zero or at least 5 um, and so is every
# channel between two macros
set minimum [expr {5.0 * $dbu}]
set edge_faults {}
foreach inst $macros {
    lassign [box $inst] x0 y0 x1 y1
    foreach gap [list [expr {$x0 - [$core xMin]}] [expr {$y0 - [$core yMin]}] \
                      [expr {[$core xMax] - $x1}] [expr {[$core yMax] - $y1}]] {
        if {$gap < 0 || ($gap > 0 && $gap < $minimum)} {
            lappend edge_faults "[$inst getName] [format %.2f [um $gap]] um"
        }
    }
}
result [expr {![llength $edge_faults]}] "macro edge keep-out" [expr {[llength $edge_faults] ? [join $edge_faults ", "] : "[llength $macros] macros flush or 5 um from the core edge"}]

set channel_faults {}
set narrowest 1e12
for {set i 0} {$i < [llength $macros]} {incr i} {
    lassign [box [lindex $macros $i]] ax0 ay0 ax1 ay1
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        lassign [box [lindex $macros $j]] bx0 by0 bx1 by1
        set dx [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
        set dy [expr {max($by0 - $ay1, $ay0 - $by1)}]
        set gap [expr {max($dx, $dy)}]
        set narrowest [expr {min($narrowest, $gap)}]
        if {$gap < $minimum} {
            lappend channel_faults "[[lindex $macros $i] getName] to [[lindex $macros $j] getName] [format %.2f [um $gap]] um"
        }
    }
}
result [expr {![llength $channel_faults]}] "macro channels" [expr {[llength $channel_faults] ? [join $channel_faults ", "] : [format "narrowest %.2f um" [um $narrowest]]}]

# Pins are on each macro's left edge, so R0 faces west and MY faces east.
# Lane buffers feed the multipliers to their east, the others read toward
# the west.
set orientation_faults {}
foreach inst $macros {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set expected [expr {$master eq "fakeregfile_128x64" ? "MY" : "R0"}]
    set orient [$inst getOrient]
    if {$orient ni {R0 MY} || $orient ne $expected} {
        lappend orientation_faults "$name $orient, expected $expected"
        continue
    }

    # The cells reading the macro lie on its pin side
    lassign [box $inst] x0 y0 x1 y1
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load getInst] eq $inst || [$load isOutputSignal]} continue
            lassign [box [$load getInst]] lx0 ly0 lx1 ly1
            set sum [expr {$sum + ($lx0 + $lx1) / 2.0}]
            incr count
        }
    }
    if {!$count} {
        lappend orientation_faults "$name has no readers"
        continue
    }
    set readers [expr {$sum / $count}]
    set centre [expr {($x0 + $x1) / 2.0}]
    if {($orient eq "R0" && $readers > $centre) || ($orient eq "MY" && $readers < $centre)} {
        lappend orientation_faults "$name $orient, but its readers lie on the other side"
    }
}
result [expr {![llength $orientation_faults]}] "macro orientation" [expr {[llength $orientation_faults] ? [join $orientation_faults ", "] : "R0 or MY, read side toward the readers"}]

# ==============================================================================
# Pins
# ==============================================================================

proc pin_side {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list \
        west  [expr {$x - [$::die xMin]}] east  [expr {[$::die xMax] - $x}] \
        south [expr {$y - [$::die yMin]}] north [expr {[$::die yMax] - $y}]]
    set side ""
    set nearest 1e12
    foreach {name distance} $distances {
        if {$distance < $nearest} { set side $name; set nearest $distance }
    }
    list $side $y
}

set side_rules {
    {lane*}       west
    {rck*}        west
    {mrq*}        west
    {mclk}        west
    {rst_mem_n}   west
    {hreq_*}      east
    {hrsp_*}      east
    {clk_core}    east
    {rst_core_n}  east
    {scan_*}      {north south}
}
set side_faults {}
set lane_y [dict create]
set rck_y  [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} {
        lappend side_faults "$name unplaced"
        continue
    }
    lassign [pin_side $bterm] side y
    set allowed ""
    foreach {pattern sides} $side_rules {
        if {[string match $pattern $name]} { set allowed $sides; break }
    }
    if {$allowed eq "" || $side ni $allowed} {
        lappend side_faults "$name on $side"
    }
    if {[regexp {^lane(\d)_} $name -> lane]} { dict lappend lane_y $lane $y }
    if {[regexp {^rck(\d)$} $name -> lane]} { dict set rck_y $lane $y }
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            if {![regexp {^M([1-7])$} $layer]} {
                lappend side_faults "$name on $layer"
            }
        }
    }
}
result [expr {![llength $side_faults]}] "pin sides and layers" [expr {[llength $side_faults] ? [join [lrange $side_faults 0 9] ", "] : "[llength [$block getBTerms]] pins"}]

set rck_faults {}
foreach lane {0 1 2 3} {
    if {![dict exists $lane_y $lane] || ![dict exists $rck_y $lane]} {
        lappend rck_faults "lane $lane pins missing"
        continue
    }
    set ys [lsort -integer [dict get $lane_y $lane]]
    set middle [expr {([lindex $ys 0] + [lindex $ys end]) / 2.0}]
    set pitch [expr {double([lindex $ys end] - [lindex $ys 0]) / max(1, [llength $ys] - 1)}]
    set offset [expr {[dict get $rck_y $lane] - $middle}]
    if {abs($offset) > $pitch} {
        lappend rck_faults [format "rck%d %.2f um from the middle of its lane" $lane [um $offset]]
    }
}
result [expr {![llength $rck_faults]}] "rck at lane middle" [expr {[llength $rck_faults] ? [join $rck_faults ", "] : "within one pin pitch"}]

# ==============================================================================
# Routing layers
# ==============================================================================

set layer_faults {}
foreach script $settings {
    if {![file exists $script]} {
        lappend layer_faults "$script missing"
        continue
    }
    set handle [open $script]
    set text [read $handle]
    close $handle
    set found 0
    foreach {match kind low high} [regexp -all -inline {set_routing_layers\s+-(signal|clock)\s+(M\d)-(M\d)} $text] {
        set found 1
        if {$high ni {M1 M2 M3 M4 M5 M6 M7}} {
            lappend layer_faults "$script routes $kind nets up to $high"
        }
    }
    if {!$found} {
        lappend layer_faults "$script sets no routing layers"
    }
}
result [expr {![llength $layer_faults]}] "signal layers M1 to M7" [expr {[llength $layer_faults] ? [join $layer_faults ", "] : "signal and clock routing at most M7 in $settings"}]

# ==============================================================================
# Scan chains
# ==============================================================================

set chain_clocks {rck0 rck1 rck2 rck3 mclk clk_core clk_core clk_core clk_core clk_core}

proc clock_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set next ""
        foreach candidate [$net getITerms] {
            if {![$candidate isOutputSignal]} continue
            foreach pin {CLK A} {
                set found [[$candidate getInst] findITerm $pin]
                if {$found ne "NULL"} { set next $found; break }
            }
        }
        if {$next eq ""} { return "" }
        set iterm $next
    }
    return ""
}

# The next scan input or the chain's output behind a net, through the
# buffers and inverters that repair may have put there
proc next_in_chain {net chain} {
    set queue [list $net]
    for {set visited 0} {$visited < 256 && [llength $queue]} {incr visited} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_out\[$chain\]"} { return end }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} { return $inst }
            if {$pin eq "A" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend queue $output }
            }
        }
    }
    return ""
}

# Follows a chain from its input port through SI and QN to its output port
proc follow_chain {chain} {
    set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
    set members {}
    while {$net ne "NULL" && [llength $members] < 100000} {
        set next [next_in_chain $net $chain]
        if {$next eq "end"} { return [list $members 1] }
        if {$next eq ""} break
        lappend members $next
        set net [[$next findITerm QN] getNet]
    }
    list $members 0
}

set seen [dict create]
set chain_faults {}
for {set chain 0} {$chain < 10} {incr chain} {
    lassign [follow_chain $chain] members complete
    if {!$complete} {
        lappend chain_faults "chain $chain does not reach scan_out\[$chain\] after [llength $members] flops"
    }
    set expected [lindex $chain_clocks $chain]
    set crossings 0
    foreach inst $members {
        if {[dict exists $seen [$inst getName]]} {
            lappend chain_faults "[$inst getName] in two chains"
        }
        dict set seen [$inst getName] $chain
        if {[clock_port [$inst findITerm CLK]] ne $expected} { incr crossings }
    }
    if {$crossings} {
        lappend chain_faults "chain $chain has $crossings flops off $expected"
    }
    puts [format "     chain %d  %-8s %5d flops" $chain $expected [llength $members]]
}

# Spare flops are tied off outside the chains and known by name alone, so a
# working flop named spare_ would pass unseen here
set outside 0
set spares  {}
foreach inst $flops {
    if {[dict exists $seen [$inst getName]]} continue
    if {[string match spare_* [$inst getName]]} {
        lappend spares $inst
    } else {
        incr outside
    }
}
if {$outside} {
    lappend chain_faults "$outside flops outside every chain"
}
set chained [expr {[llength $flops] - [llength $spares]}]
result [expr {![llength $chain_faults]}] "scan chains" [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 5] ", "] : "$chained flops in 10 chains, none crossing clocks; [llength $async_flops] reset synchronizer flops and [llength $spares] spare flops outside"}]

# The shift SDC leaves paths into D pins untimed. That holds only while
# every scan flop's SE pin follows scan_en through buffers alone.
set enable_nets [dict create]
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $enable_nets [$net getName]]} continue
    dict set enable_nets [$net getName] 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            lappend pending [[$inst findITerm Y] getNet]
        }
    }
}

# Spare flops outside the chains have SE on their tie cell
set off_enable 0
foreach inst $flops {
    if {$inst in $spares} continue
    set enable [$inst findITerm SE]
    if {$enable eq "NULL" || [$enable getNet] eq "NULL" || ![dict exists $enable_nets [[$enable getNet] getName]]} {
        incr off_enable
    }
}
result [expr {$off_enable == 0}] "scan enable" [expr {$off_enable ? "$off_enable scan flops with SE not on scan_en" : "SE of all $chained scan flops on scan_en through buffers only, [llength $spares] spare flops left out"}]

# ==============================================================================
# Verdict
# ==============================================================================

if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
