# ==============================================================================
# cts.tcl                       Clock trees and timing repair
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/report.tcl

read_db $build/3_2_detail_place.odb
set_parasitics
read_constraints
restrict_cells {*}$slvt_cells

set block [ord::get_db_block]

# ==============================================================================
# SRAM clock pins off the tree
# ==============================================================================

# The tree builder would give the SRAMs a tree of their own that arrives
# well before the flops, which costs hold buffers at every macro input. Each
# SRAM clock pin is taken off its net here and joined to a leaf of the
# register tree after the tree is built.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {clk wclk rclk} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        lappend macro_clocks [list $iterm [$iterm getNet]]
        $iterm disconnect
    }
}

# ==============================================================================
# Trees
# ==============================================================================

set_routing_layers -signal M2-M7 -clock M4-M7
clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 40 \
    -repair_clock_nets -apply_ndr none

# ==============================================================================
# SRAM clock pins onto the register tree
# ==============================================================================

# The leaf net of the nearest flop whose clock reaches the SRAM's former net
# through buffers alone, never through a clock gate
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
    dict lappend flops_by_root [[ungated_root $net] getName] $inst
}

foreach entry $macro_clocks {
    lassign $entry iterm net
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set x [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    set best 1e18
    foreach flop [dict get $flops_by_root [[ungated_root $net] getName]] {
        set flop_box [$flop getBBox]
        set distance [expr {abs([$flop_box xMin] - $x) + abs([$flop_box yMin] - $y)}]
        if {$distance < $best} { set best $distance; set nearest $flop }
    }
    $iterm connect [[$nearest findITerm CLK] getNet]
}

# ==============================================================================
# Timing repair with the built tree
# ==============================================================================

set_propagated_clock [all_clocks]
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
