# ==============================================================================
# cts.tcl                       Clock trees and timing repair
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/report.tcl

read_db $build/3_3_spares.odb
set_parasitics
read_constraints
restrict_cells {*}$slvt_cells

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc place_at {inst x y} {
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

proc new_buffer {master name input_net output_net x y} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $output_net
    place_at $inst $x $y
    return $inst
}

proc pin_location {iterm} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[[[$iterm getInst] getMaster] isBlock]} {
        set inst [$iterm getInst]
        set x [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
    }
    list $x $y
}

# ==============================================================================
# Clock cells
# ==============================================================================

# The trees are built from SLVT buffers and the clock gates are swapped to
# SLVT at twice the drive. At LVT the core tree had about 300 ps of insertion
# before its gated branches, which leaves no room under the 350 ps limit.
set tree_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set gate_master  [$db findMaster ICGx2_ASAP7_75t_SL]
set gate_count   0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
        incr gate_count
    }
}
puts "clock gates swapped to ICGx2_ASAP7_75t_SL: $gate_count"

# ==============================================================================
# SRAM and lane clock pins off the tree builder
# ==============================================================================

# The tree builder would give the SRAMs a tree of their own that arrives
# well before the flops, which costs hold buffers at every macro input. Each
# core and memory clock SRAM pin is taken off its net here and hung on a
# buffer of the register tree after the tree is built.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {clk wclk rclk} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        if {[string match rck* [[$iterm getNet] getName]]} continue
        lappend macro_clocks [list $iterm [$iterm getNet]]
        $iterm disconnect
    }
}

# The lane trees are built by hand below, so their sinks leave the port nets
set lane_sinks [dict create]
foreach lane {0 1 2 3} {
    set net [$block findNet rck$lane]
    set sinks {}
    foreach iterm [$net getITerms] {
        lappend sinks $iterm
    }
    foreach iterm $sinks { $iterm disconnect }
    dict set lane_sinks $lane $sinks
}

# ==============================================================================
# Core and memory trees
# ==============================================================================

restrict_cells
set_routing_layers -signal M2-M7 -clock M4-M7
source $flow_dir/cts_core.tcl
restrict_cells {*}$slvt_cells

# ==============================================================================
# Lane trees
# ==============================================================================

# Two levels from the lane's pin: one root buffer at the middle of the
# capture flops and leaf buffers over groups of about 19 flops, each group a
# tile of the flops' area, so that every leaf has the same load and a short
# wire. Each lane-buffer write clock gets a leaf of its own, fed from the
# lane's pin beside the root buffer. Fed from the root, these leaves arrived
# 5 to 15 ps after the capture flops at FF, which broke hold at the macros'
# write data; fed from the pin they arrive about 6 ps before them.
set leaf_rows    4
set leaf_columns 2
foreach lane {0 1 2 3} {
    set flops  {}
    set macros {}
    foreach iterm [dict get $lane_sinks $lane] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend macros $iterm
        } else {
            lappend flops [list $iterm {*}[pin_location $iterm]]
        }
    }

    set xs [lmap flop $flops {lindex $flop 1}]
    set ys [lmap flop $flops {lindex $flop 2}]
    set center_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set center_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]

    set root_net [odb::dbNet_create $block rck${lane}_root]
    $root_net setSigType CLOCK
    new_buffer BUFx16f_ASAP7_75t_SL rck${lane}_root_buffer [$block findNet rck$lane] $root_net $center_x $center_y

    set by_y [lsort -real -index 2 $flops]
    set per_row [expr {int(ceil([llength $by_y] / double($leaf_rows)))}]
    set leaf 0
    for {set row 0} {$row < $leaf_rows} {incr row} {
        set row_flops [lsort -real -index 1 [lrange $by_y [expr {$row * $per_row}] [expr {($row + 1) * $per_row - 1}]]]
        set per_leaf [expr {int(ceil([llength $row_flops] / double($leaf_columns)))}]
        for {set column 0} {$column < $leaf_columns} {incr column} {
            set group [lrange $row_flops [expr {$column * $per_leaf}] [expr {($column + 1) * $per_leaf - 1}]]
            if {![llength $group]} continue
            set sum_x 0.0
            set sum_y 0.0
            foreach flop $group {
                set sum_x [expr {$sum_x + [lindex $flop 1]}]
                set sum_y [expr {$sum_y + [lindex $flop 2]}]
            }
            set leaf_net [odb::dbNet_create $block rck${lane}_leaf$leaf]
            $leaf_net setSigType CLOCK
            new_buffer BUFx8_ASAP7_75t_SL rck${lane}_leaf${leaf}_buffer $root_net $leaf_net \
                [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
            foreach flop $group { [lindex $flop 0] connect $leaf_net }
            incr leaf
        }
    }

    foreach iterm $macros {
        lassign [pin_location $iterm] x y
        set leaf_net [odb::dbNet_create $block rck${lane}_leaf$leaf]
        $leaf_net setSigType CLOCK
        new_buffer BUFx8_ASAP7_75t_SL rck${lane}_leaf${leaf}_buffer [$block findNet rck$lane] $leaf_net [expr {$x - 2 * $dbu}] $y
        $iterm connect $leaf_net
        incr leaf
    }
    puts "rck$lane: [llength $flops] flops and [llength $macros] SRAM clocks on $leaf leaf buffers"
}

# ==============================================================================
# SRAM clock pins onto the register tree
# ==============================================================================

# Each SRAM clock pin gets a buffer of its own, fed from the net that feeds
# the leaf buffer of the nearest ungated flop of its clock, so that the pin
# arrives with the flops and its large input load stays off the leaf.
proc ungated_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return $net }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} { return $net }
        set net [[$inst findITerm A] getNet]
    }
    return $net
}

set flops_by_root [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    set leaf_driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set leaf_driver [$iterm getInst] }
    }
    if {$leaf_driver eq "" || ![string match BUF* [[$leaf_driver getMaster] getName]]} continue
    dict lappend flops_by_root [[ungated_root $net] getName] $inst
}

set macro_index 0
foreach entry $macro_clocks {
    lassign $entry iterm net
    lassign [pin_location $iterm] x y
    set nearest ""
    set best 1e18
    foreach flop [dict get $flops_by_root [[ungated_root $net] getName]] {
        set flop_box [$flop getBBox]
        set distance [expr {abs([$flop_box xMin] - $x) + abs([$flop_box yMin] - $y)}]
        if {$distance < $best} { set best $distance; set nearest $flop }
    }
    set leaf_net [[$nearest findITerm CLK] getNet]
    set leaf_driver ""
    foreach leaf_iterm [$leaf_net getITerms] {
        if {[$leaf_iterm isOutputSignal]} { set leaf_driver [$leaf_iterm getInst] }
    }
    set feed_net [[$leaf_driver findITerm A] getNet]
    set macro_net [odb::dbNet_create $block macro_clock$macro_index]
    $macro_net setSigType CLOCK
    set inst [$iterm getInst]
    set offset [expr {[$inst getOrient] eq "MY" ? 2 * $dbu : -2 * $dbu}]
    new_buffer BUFx12f_ASAP7_75t_SL macro_clock${macro_index}_buffer $feed_net $macro_net [expr {$x + $offset}] $y
    $iterm connect $macro_net
    incr macro_index
}
puts "SRAM clock buffers: $macro_index"

detailed_placement
check_placement -verbose

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ==============================================================================
# Scan chains in clock order
# ==============================================================================

# Each chain keeps its flops but is reordered from the latest clock arrival
# to the earliest, leaf by leaf, so that no shift path captures on a later
# edge than it launches. Stitched by location alone, the chains cost over
# 3,000 hold repairs at SI pins.
set arrival [dict create]
foreach pin [all_registers -clock_pins] {
    dict set arrival [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] \
        [get_property $pin arrival_max_rise]
}

proc serpentine {insts} {
    set keyed {}
    foreach inst $insts {
        set box [$inst getBBox]
        set row [expr {int([$box yMin] / (10 * $::dbu))}]
        lappend keyed [list $row [expr {$row % 2 ? -[$box xMin] : [$box xMin]}] $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# The next flop of a chain, or the chain's output buffer, behind a net and
# any repair buffers on it
proc next_in_chain {net output_buffer} {
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {$inst eq $output_buffer} { return [list end $inst] }
            if {[[$iterm getMTerm] getName] eq "SI"} { return [list flop $inst] }
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend ::chain_buffers $inst
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    return [list none ""]
}

set reordered 0
set chain_buffers {}
for {set chain 0} {$chain < 10} {incr chain} {
    set output_buffer ""
    foreach iterm [[[$block findBTerm "scan_out\[$chain\]"] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set output_buffer [$iterm getInst] }
    }
    # The chain starts behind the port buffer, which stays
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set port_loads [lmap iterm [$net getITerms] {$iterm getInst}]
    if {[llength $port_loads] == 1 && [string match BUF* [[[lindex $port_loads 0] getMaster] getName]]} {
        set net [[[lindex $port_loads 0] findITerm Y] getNet]
    } else {
        error "cts: scan_in\[$chain\] has no port buffer"
    }
    set chain_start $net
    set flops {}
    while {1} {
        lassign [next_in_chain $net $output_buffer] kind next
        if {$kind eq "none"} {
            error "cts: scan chain $chain breaks after [llength $flops] flops"
        }
        if {$kind eq "end"} break
        lappend flops $next
        set net [[$next findITerm QN] getNet]
    }

    set leaves [dict create]
    foreach inst $flops {
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set keyed {}
    dict for {leaf members} $leaves {
        set sum 0.0
        foreach inst $members { set sum [expr {$sum + [dict get $arrival [$inst getName]]}] }
        lappend keyed [list [expr {$sum / [llength $members]}] $members]
    }
    set order {}
    foreach entry [lsort -real -decreasing -index 0 $keyed] {
        lappend order {*}[serpentine [lindex $entry 1]]
    }

    # A chain must not end on a synchronizer's first stage
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        if {![string match *.meta* [[lindex $order $index] getName]]} break
    }
    set last [lindex $order $index]
    set order [concat [lreplace $order $index $index] [list $last]]

    set previous $chain_start
    foreach inst $order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    set input [$output_buffer findITerm A]
    $input disconnect
    $input connect $previous
    incr reordered [llength $order]
    puts [format "scan chain %d reordered: %d flops on %d leaves" $chain [llength $order] [dict size $leaves]]
}

# Repair buffers that served only a scan link are left without loads
set chain_buffers [lsort -unique [lmap inst $chain_buffers {$inst getName}]]
set removed 1
while {$removed} {
    set removed 0
    foreach name $chain_buffers {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set net [[$inst findITerm Y] getNet]
        if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
        }
    }
}

# Links between leaf groups can be long, and an SDFHx1 QN drives them
estimate_parasitics -placement
repair_design -slew_margin 20

# ==============================================================================
# Timing repair with the built trees
# ==============================================================================

estimate_parasitics -placement

# Port budgets now count from the tree's mean arrival, so the SDC is read again
read_constraints 1

# SLVT is offered to setup repair only
restrict_cells
repair_timing -setup -skip_pin_swap -repair_tns 100

# The HB delay cells are allowed for hold only
restrict_cells {*}$slvt_cells
unset_dont_use [get_lib_cells {*/HB*_ASAP7_75t_L}]
repair_timing -hold -hold_margin 5 -max_buffer_percent 30

detailed_placement
check_placement -verbose

estimate_parasitics -placement
stage_reports 4_cts
sta::redirect_file_begin $build/reports/4_cts.skew.txt
report_clock_skew
report_clock_latency
sta::redirect_file_end
save_stage 4_cts
