# ==============================================================================
# cts_core.tcl                  clk_core tree by script, mclk by the tool
# ==============================================================================

# ==============================================================================
# Tree parameters
# ==============================================================================

set leaf_size        20
set leaf_span        24.0
set leaves_per_mid   8
set mid_span         60.0
set mids_per_drive   3
set group_size       240
set group_span       80.0
set east_edge        125.0
set band_edges       {49.2 107.5 174.8}
set tap_size         4
set branch_reach     60.0
set pad_step         21.5
set balance_rounds   {1 2}

# ==============================================================================
# Helpers
# ==============================================================================

# Splits a list of {item x y} in halves across its longer side until every
# part holds at most size entries within a box of at most span (um), half
# perimeter
proc bisect {entries size span} {
    set xs [lmap entry $entries {lindex $entry 1}]
    set ys [lmap entry $entries {lindex $entry 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $entries] == 1 ||
        ([llength $entries] <= $size && $width + $height <= $span * $::dbu)} {
        return [list $entries]
    }
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $entries]
    set parts [expr {max(2, int(ceil([llength $entries] / double($size))))}]
    set half  [expr {($parts / 2) * int(ceil([llength $entries] / double($parts)))}]
    set half  [expr {min($half, [llength $entries] - 1)}]
    concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
        [bisect [lrange $sorted $half end] $size $span]
}

proc centroid {entries} {
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $entries {
        set sum_x [expr {$sum_x + [lindex $entry 1]}]
        set sum_y [expr {$sum_y + [lindex $entry 2]}]
    }
    list [expr {$sum_x / [llength $entries]}] [expr {$sum_y / [llength $entries]}]
}

proc clock_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    return $net
}

# Mid and leaf levels below one gate or group buffer. Host port registers
# are clustered apart, so that they share no leaf with other flops. Below a
# gate with more than one mid, the mids hang on drive buffers beside the
# gate, a few mids each, to keep the gate's own load small.
proc build_lower {name top_net sinks drive_x drive_y} {
    set leaves {}
    set kinds [dict create host {} other {}]
    set anchor 0
    foreach sink $sinks {
        set inst_name [[[lindex $sink 0] getInst] getName]
        if {$drive_x eq "" && [dict exists $::anchors $inst_name]} {
            set leaf_net [clock_net ${name}_anchor$anchor]
            new_buffer BUFx8_ASAP7_75t_SL ${name}_anchor${anchor}_buffer $top_net $leaf_net \
                {*}[lrange $sink 1 2]
            [lindex $sink 0] disconnect
            [lindex $sink 0] connect $leaf_net
            incr anchor
            continue
        }
        set host [dict exists $::host_registers $inst_name]
        dict lappend kinds [expr {$host ? "host" : "other"}] $sink
    }
    dict for {kind members} $kinds {
        if {![llength $members]} continue
        foreach part [bisect $members $::leaf_size $::leaf_span] {
            lappend leaves [list $part {*}[centroid $part]]
        }
    }

    if {![llength $leaves]} return

    set mids {}
    foreach mid_part [bisect $leaves $::leaves_per_mid $::mid_span] {
        lappend mids [list $mid_part {*}[centroid $mid_part]]
    }
    set drives [list $mids]
    if {$drive_x ne "" && [llength $mids] > 1} {
        set drives [bisect $mids $::mids_per_drive 1e6]
    }

    set mid 0
    set drive 0
    foreach drive_part $drives {
        set feed_net $top_net
        if {$drive_x ne "" && [llength $mids] > 1} {
            set feed_net [clock_net ${name}_drive$drive]
            new_buffer BUFx16f_ASAP7_75t_SL ${name}_drive${drive}_buffer $top_net $feed_net \
                [expr {$drive_x + 2 * $::dbu}] $drive_y
            incr drive
        }
        foreach mid_entry $drive_part {
            lassign $mid_entry mid_part x y
            set mid_net [clock_net ${name}_mid$mid]
            set mid_inst [new_buffer BUFx16f_ASAP7_75t_SL ${name}_mid${mid}_buffer $feed_net $mid_net $x $y]
            dict lappend ::group_mids $name [$mid_inst findITerm A]
            set leaf 0
            foreach entry $mid_part {
                lassign $entry part x y
                set leaf_net [clock_net ${name}_mid${mid}_leaf$leaf]
                new_buffer BUFx12f_ASAP7_75t_SL ${name}_mid${mid}_leaf${leaf}_buffer $mid_net $leaf_net $x $y
                foreach sink $part {
                    [lindex $sink 0] disconnect
                    [lindex $sink 0] connect $leaf_net
                }
                incr leaf
            }
            incr mid
        }
    }
}

# ==============================================================================
# Host port registers
# ==============================================================================

# Flops whose D comes from an hreq input port, or whose output drives an
# hrsp output port, through the port buffer and at most one more cell
proc next_nets {net input {masters *}} {
    set nets {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] == $input} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] || [[$inst getMaster] isBlock]} continue
        if {![string match $masters $master]} continue
        foreach other [$inst getITerms] {
            if {[$other isOutputSignal] != $input || [$other getNet] eq "NULL"} continue
            if {[$other getSigType] eq "SIGNAL"} { lappend nets [$other getNet] }
        }
    }
    return $nets
}

proc port_nets {net input} {
    set nets [concat [list $net] [next_nets $net $input BUF*]]
    foreach near $nets {
        lappend nets {*}[next_nets $near $input]
    }
    return $nets
}

set host_registers [dict create]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    if {!([string match hreq_* [$bterm getName]] && $input) &&
        !([string match hrsp_* [$bterm getName]] && !$input)} continue
    foreach port_net [port_nets $net $input] {
        foreach iterm [$port_net getITerms] {
            set inst [$iterm getInst]
            if {![string match SDF* [[$inst getMaster] getName]]} continue
            if {$input ? [[$iterm getMTerm] getName] eq "D" : [$iterm isOutputSignal]} {
                dict set host_registers [$inst getName] 1
            }
        }
    }
}
puts "host port registers: [dict size $host_registers]"

# ==============================================================================
# Sinks of clk_core
# ==============================================================================

set core_net [$block findNet clk_core]
set ungated  {}
set gates    {}
foreach iterm [$core_net getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    } else {
        lappend ungated [list $iterm {*}[pin_location $iterm]]
    }
}

# Each SRAM clock pin is hung later on the net that feeds the leaf buffer of
# the nearest ungated flop. Those flops get a leaf of their own fed straight
# from the group buffer, so that the SRAM buffer starts one level up. On a
# mid net the SRAM pins arrived up to 25 ps after the flops, because the
# SRAM buffer and pin are slower than a leaf. The flop itself arrives about
# 10 ps early.
set anchors [dict create]
foreach entry $macro_clocks {
    lassign $entry iterm net
    if {[$net getName] ne "clk_core"} continue
    lassign [pin_location $iterm] x y
    set nearest ""
    set best 1e18
    foreach sink $ungated {
        set box [[[lindex $sink 0] getInst] getBBox]
        set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
        if {$distance < $best} { set best $distance; set nearest [lindex $sink 0] }
    }
    dict set anchors [[$nearest getInst] getName] 1
}

proc branch_of {x y} {
    if {$x > $::east_edge * $::dbu} { return east }
    set band 0
    foreach edge $::band_edges {
        if {$y > $edge * $::dbu} { incr band }
    }
    return band$band
}

# ==============================================================================
# Groups below the branches
# ==============================================================================

# Every group is a clock gate or an ungated buffer with its own mid and leaf
# levels, so that gated and ungated flops sit at the same depth. Each gate
# is moved to the middle of its flops.
set branch_groups [dict create]
set group_mids    [dict create]
foreach gate $gates {
    set sinks {}
    set gated_net [[$gate findITerm GCLK] getNet]
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lappend sinks [list $iterm {*}[pin_location $iterm]]
    }
    lassign [centroid $sinks] x y
    place_at $gate $x $y
    regsub -all {[^A-Za-z0-9]+} [$gate getName] _ name
    set name core_[string trimright $name _]
    build_lower $name $gated_net $sinks $x $y
    dict lappend branch_groups [branch_of $x $y] [list [$gate findITerm CLK] $x $y]
}

set by_branch [dict create]
foreach sink $ungated {
    dict lappend by_branch [branch_of [lindex $sink 1] [lindex $sink 2]] $sink
}
set group 0
dict for {branch sinks} $by_branch {
    foreach part [bisect $sinks $group_size $group_span] {
        lassign [centroid $part] x y
        set group_net [clock_net core_group$group]
        set inst [new_buffer BUFx12f_ASAP7_75t_SL core_group${group}_buffer $core_net $group_net $x $y]
        build_lower core_group$group $group_net $part {} {}
        dict lappend branch_groups $branch [list [$inst findITerm A] $x $y]
        incr group
    }
}

# ==============================================================================
# Trunk and branches
# ==============================================================================

# The trunk runs from a root buffer beside the pin to a hub at the middle of
# the block. The band branches start at the hub and the east branch at the
# root, because the east gates reach flops up to 100 um away and would
# otherwise set the insertion. Each branch buffer sits at most branch_reach
# from its start, toward the middle of its groups, and feeds taps over at
# most tap_size groups each.
set pin_box [[$block findBTerm clk_core] getBBox]
set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set die     [$block getDieArea]
set hub_x   [expr {([$die xMin] + [$die xMax]) / 2}]
set hub_y   $pin_y
set root_x  [expr {$pin_x - 4 * $dbu}]

set root_net [clock_net core_root]
set hub_net  [clock_net core_hub]
new_buffer BUFx16f_ASAP7_75t_SL core_root_buffer $core_net $root_net $root_x $pin_y
new_buffer BUFx16f_ASAP7_75t_SL core_hub_buffer  $root_net $hub_net  $hub_x  $hub_y

dict for {branch members} $branch_groups {
    lassign [centroid $members] x y
    lassign [expr {$branch eq "east" ? [list $root_net $root_x $pin_y] : [list $hub_net $hub_x $hub_y]}] \
        feed_net from_x from_y
    set distance [expr {abs($x - $from_x) + abs($y - $from_y)}]
    set scale [expr {min(1.0, $branch_reach * $dbu / max($distance, 1.0))}]
    set branch_net [clock_net core_$branch]
    new_buffer BUFx16f_ASAP7_75t_SL core_${branch}_buffer $feed_net $branch_net \
        [expr {$from_x + $scale * ($x - $from_x)}] [expr {$from_y + $scale * ($y - $from_y)}]
    set tap 0
    foreach part [bisect $members $tap_size 1e6] {
        lassign [centroid $part] x y
        set tap_net [clock_net core_${branch}_tap$tap]
        new_buffer BUFx16f_ASAP7_75t_SL core_${branch}_tap${tap}_buffer $branch_net $tap_net $x $y
        foreach member $part {
            set iterm [lindex $member 0]
            $iterm disconnect
            $iterm connect $tap_net
        }
        incr tap
    }
    puts "clk_core $branch: [llength $members] groups on $tap taps"
}

# ==============================================================================
# Balance
# ==============================================================================

# Early mids and early groups get delay buffers ahead of their input, the
# mids against the latest mid of their own group first, then the groups
# against the latest group. The gates are slower than the group buffers,
# and the gates of the east strip reach flops up to 100 um away.
proc leaf_nets {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend found {*}[leaf_nets [[$inst findITerm Y] getNet]]
        } elseif {![llength $found] || [lindex $found end] ne $net} {
            lappend found $net
        }
    }
    return $found
}

# Mean arrival at the flops below an input pin of the tree
proc mean_arrival {iterm} {
    set inst [$iterm getInst]
    set output [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
    set sum 0.0
    set count 0
    foreach net [leaf_nets [$output getNet]] {
        foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction==input"] {
            set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
            incr count
        }
    }
    expr {$sum / $count}
}

proc pad_ahead {iterm steps} {
    set box [[$iterm getInst] getBBox]
    for {set step 0} {$step < $steps} {incr step} {
        set feed_net [$iterm getNet]
        set pad_net [clock_net core_pad$::pad]
        $iterm disconnect
        new_buffer BUFx8_ASAP7_75t_SL core_pad${::pad}_buffer $feed_net $pad_net \
            [expr {[$box xMin] - 2 * $::dbu}] [$box yMin]
        $iterm connect $pad_net
        incr ::pad
    }
}

# Pads every pin of a list toward the latest mean arrival among them. A pin
# is padded past the latest only by a small part of a step, because the
# latest sets the insertion.
proc balance {iterms rounding} {
    set arrivals [lmap iterm $iterms {mean_arrival $iterm}]
    set latest [tcl::mathfunc::max {*}$arrivals]
    foreach iterm $iterms arrival $arrivals {
        pad_ahead $iterm [expr {int(($latest - $arrival) / $::pad_step + $rounding)}]
    }
    list $latest [tcl::mathfunc::min {*}$arrivals]
}

set_propagated_clock [get_clocks clk_core]
set pad 0
estimate_parasitics -placement
dict for {name mids} $group_mids {
    if {[llength $mids] > 1} { balance $mids 0.5 }
}
puts "clk_core delay buffers within groups: $pad"

set group_inputs [lmap member [concat {*}[dict values $branch_groups]] {lindex $member 0}]
foreach round $balance_rounds {
    estimate_parasitics -placement
    lassign [balance $group_inputs 0.2] latest earliest
    puts [format "clk_core group arrival round %d: latest %.1f ps, earliest %.1f ps" $round $latest $earliest]
}
puts "clk_core delay buffers: $pad"

# ==============================================================================
# Memory clock tree
# ==============================================================================

# A net behind a clock gate gets a tree only if it is listed
set memory_nets [list mclk]
foreach iterm [[$block findNet mclk] getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend memory_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}

clock_tree_synthesis -clk_nets $memory_nets \
    -root_buf BUFx16f_ASAP7_75t_SL \
    -buf_list $tree_buffers \
    -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 40 \
    -balance_levels \
    -repair_clock_nets -apply_ndr none
