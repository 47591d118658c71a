# ==============================================================================
# macros.tcl                    SRAM placement by band
# ==============================================================================

# Channels leave room for the hold buffers at the SRAM pins. The lane strip
# holds the capture flops west of the lane buffers, the east logic strip the
# host ports' registers east of the partial-sum macros.
set macro_channel 6.48
set lane_strip    8.64
set east_logic    12.96

# ==============================================================================
# Macros by master and name
# ==============================================================================

set lane_buffers {}
set activations  {}
set partial_sums {}
set queues       {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name   [$inst getName]
    if {$master eq "fakeregfile_128x64" && [regexp {lane_buffer(\d+)[./].*u_ram_(low|high)} $name -> lane half]} {
        lappend lane_buffers [list $lane [expr {$half eq "low" ? 0 : 1}] $inst]
    } elseif {$master eq "fakeram_256x64" && [regexp {act_mem[./].*u_ram(\d+)} $name -> index]} {
        lappend activations [list $index $inst]
    } elseif {$master eq "fakeram_256x64" && [regexp {row_acc[./].*u_ram(\d+)} $name -> index]} {
        lappend partial_sums [list $index $inst]
    } elseif {$master eq "fakeregfile_64x64" && [regexp {job_queue[./].*u_ram_(memory|compute)} $name -> half]} {
        lappend queues [list $half $inst]
    } elseif {[[$inst getMaster] isBlock]} {
        error "macros: [$inst getName] ($master) has no place in the floorplan"
    }
}
foreach {group count} {lane_buffers 8 activations 8 partial_sums 2 queues 2} {
    if {[llength [set $group]] != $count} {
        error "macros: found [llength [set $group]] $group, expected $count"
    }
}

# ==============================================================================
# Geometry, in um from the core's lower left corner
# ==============================================================================

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]
}
lassign [master_size fakeregfile_128x64] lb_width lb_height
lassign [master_size fakeram_256x64]     am_width am_height
lassign [master_size fakeregfile_64x64]  dq_width dq_height

set band_pitch  [snap_up [expr {$am_height + $macro_channel}] 2.16]
set band_bottom [list 0.0 $band_pitch \
    [expr {$core_height - $am_height - $band_pitch}] \
    [expr {$core_height - $am_height}]]

set lb_x [list $lane_strip [snap_up [expr {$lane_strip + $lb_width + $macro_channel}] 0.432]]
set ps_x [snap [expr {$core_width - $east_logic - $am_width}] 0.432]
set am_x [list \
    [snap [expr {$ps_x - 2 * $am_width - 2 * $macro_channel}] 0.432] \
    [snap [expr {$ps_x - $am_width - $macro_channel}] 0.432]]

set middle [expr {$core_height / 2.0}]

proc place_at {inst x y orientation} {
    set name [$inst getName]
    place_macro -macro_name $name -location [list [expr {$::margin + $x}] [expr {$::margin + $y}]] \
        -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# ==============================================================================
# Placement
# ==============================================================================

# Lane buffers face east toward the multipliers. Those of bands 2 and 3
# align with the top of their band, leaving the middle of the west edge to
# the memory half of the queue.
proc lane_buffer_bottom {lane} {
    set bottom [lindex $::band_bottom $lane]
    expr {$lane < 2 ? $bottom : $bottom + $::am_height - $::lb_height}
}
foreach entry $lane_buffers {
    lassign $entry lane side inst
    place_at $inst [lindex $lb_x $side] [lane_buffer_bottom $lane] MY
}

# Activation macro N serves bytes 8N to 8N+7 of a line, so it sits in band
# N/2 and faces west toward that band's multipliers
foreach entry $activations {
    lassign $entry index inst
    place_at $inst [lindex $am_x [expr {$index % 2}]] [lindex $band_bottom [expr {$index / 2}]] R0
}

# Partial sums above and below the middle of the east strip, facing row_acc
set ps_y [list \
    [snap_down [expr {$middle - $macro_channel / 2 - $am_height}] 2.16] \
    [snap_up [expr {$middle + $macro_channel / 2}] 2.16]]
foreach entry $partial_sums {
    lassign $entry index inst
    place_at $inst $ps_x [lindex $ps_y $index] R0
}

# Memory half at the west middle beside req_issue, compute half below PS0
foreach entry $queues {
    lassign $entry half inst
    if {$half eq "memory"} {
        place_at $inst $lane_strip [snap [expr {$middle - $dq_height / 2}] 2.16] R0
    } else {
        set y [expr {[lindex $ps_y 0] - $macro_channel - $dq_height}]
        place_at $inst $ps_x [snap_down $y 2.16] R0
    }
}
