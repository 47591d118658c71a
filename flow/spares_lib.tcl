# ==============================================================================
# spares_lib.tcl                Spare group mix, sites and rules
# ==============================================================================

# One group, by name suffix. ASAP7 has no two-input multiplexer, so AO22
# with the group's inverter on the select serves as one.
set spare_mix {
    inv_x1      INVx1_ASAP7_75t_R
    inv_x2      INVx2_ASAP7_75t_L
    buf_x2      BUFx2_ASAP7_75t_R
    buf_x6      BUFx6f_ASAP7_75t_L
    nand2       NAND2x1_ASAP7_75t_R
    nor2        NOR2x1_ASAP7_75t_R
    aoi21       AOI21x1_ASAP7_75t_R
    oai21       OAI21x1_ASAP7_75t_R
    mux2        AO22x1_ASAP7_75t_R
    xnor2       XNOR2x2_ASAP7_75t_R
    flop        SDFHx1_ASAP7_75t_L
}
set spare_tie_master TIELOx1_ASAP7_75t_L

# Distance rule, in um. A legalized group spreads up to the spread around
# its site, so sites are planned at the distance less the spread.
set spare_distance       25.0
set spare_spread          4.0
set spare_lattice_step    2.0
set spare_candidate_step  4.0

# Macro keep-out, as placed by the floorplan
set spare_halo_x 1.0
set spare_halo_y 1.08

proc spare_name {group kind} {
    return spare_g${group}_$kind
}

proc spare_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

# ==============================================================================
# Sites
# ==============================================================================

# Centres of a k-means split, each moved onto its nearest member point. The
# start points are spread evenly over the points sorted by height, so the
# result repeats from run to run.
proc spare_kmeans {points count} {
    set sorted [lsort -real -index 1 [lsort -real -index 0 $points]]
    set total [llength $sorted]
    set centres {}
    for {set k 0} {$k < $count} {incr k} {
        lappend centres [lindex $sorted [expr {int(($k + 0.5) * $total / $count)}]]
    }
    for {set pass 0} {$pass < 20} {incr pass} {
        set sums {}
        for {set k 0} {$k < $count} {incr k} { lappend sums {0.0 0.0 0} }
        foreach point $sorted {
            lassign $point x y
            set best 0
            set best_distance 1e30
            set k 0
            foreach centre $centres {
                set distance [expr {($x - [lindex $centre 0]) ** 2 + ($y - [lindex $centre 1]) ** 2}]
                if {$distance < $best_distance} {
                    set best $k
                    set best_distance $distance
                }
                incr k
            }
            lassign [lindex $sums $best] sum_x sum_y n
            lset sums $best [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [incr n]]
        }
        set next {}
        foreach centre $centres sum $sums {
            lassign $sum sum_x sum_y n
            lappend next [expr {$n ? [list [expr {$sum_x / $n}] [expr {$sum_y / $n}]] : $centre}]
        }
        if {$next eq $centres} break
        set centres $next
    }
    set sites {}
    foreach centre $centres {
        lassign $centre cx cy
        set best ""
        set best_distance 1e30
        foreach point $sorted {
            set distance [expr {([lindex $point 0] - $cx) ** 2 + ([lindex $point 1] - $cy) ** 2}]
            if {$distance < $best_distance} {
                set best $point
                set best_distance $distance
            }
        }
        lappend sites $best
    }
    return $sites
}

# Lattice points that lie on a standard-cell row: x and y in um, and the
# column and line of the lattice
proc spare_row_lattice {block step} {
    set spans [dict create]
    set height 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
        set height [expr {[$box yMax] - [$box yMin]}]
    }
    set core [$block getCoreArea]
    set x0 [expr {[$core xMin] / 1000.0 + $step / 2}]
    set y0 [expr {[$core yMin] / 1000.0 + $step / 2}]
    set columns [expr {int(floor(([$core xMax] / 1000.0 - $x0) / $step)) + 1}]
    set lines   [expr {int(floor(([$core yMax] / 1000.0 - $y0) / $step)) + 1}]
    set points {}
    for {set j 0} {$j < $lines} {incr j} {
        set y [expr {$y0 + $j * $step}]
        set dbu_y [expr {int(round($y * 1000))}]
        set key [expr {[$core yMin] + (($dbu_y - [$core yMin]) / $height) * $height}]
        if {![dict exists $spans $key]} continue
        for {set i 0} {$i < $columns} {incr i} {
            set x [expr {$x0 + $i * $step}]
            set dbu_x [expr {int(round($x * 1000))}]
            foreach span [dict get $spans $key] {
                if {$dbu_x >= [lindex $span 0] && $dbu_x < [lindex $span 1]} {
                    lappend points [list $x $y $i $j]
                    break
                }
            }
        }
    }
    return $points
}

# Greedy cover: while a lattice point lies beyond the radius of every site,
# the candidate that reaches most such points becomes a site. Candidates are
# lattice points on a coarser step.
proc spare_cover {lattice sites radius candidate_step} {
    set buckets [dict create]
    set index 0
    foreach point $lattice {
        lassign $point x y
        dict lappend buckets [list [expr {int(floor($x / $radius))}] [expr {int(floor($y / $radius))}]] $index
        incr index
    }
    set radius2 [expr {$radius * $radius}]
    proc near {x y} {
        upvar buckets buckets lattice lattice radius radius radius2 radius2
        set found {}
        set bx [expr {int(floor($x / $radius))}]
        set by [expr {int(floor($y / $radius))}]
        for {set dx -1} {$dx <= 1} {incr dx} {
            for {set dy -1} {$dy <= 1} {incr dy} {
                set key [list [expr {$bx + $dx}] [expr {$by + $dy}]]
                if {![dict exists $buckets $key]} continue
                foreach i [dict get $buckets $key] {
                    lassign [lindex $lattice $i] px py
                    if {($px - $x) ** 2 + ($py - $y) ** 2 <= $radius2} { lappend found $i }
                }
            }
        }
        return $found
    }

    set covered [lrepeat [llength $lattice] 0]
    foreach site $sites {
        foreach i [near {*}[lrange $site 0 1]] { lset covered $i 1 }
    }
    set step  [expr {[lindex $lattice 1 0] - [lindex $lattice 0 0]}]
    set ratio [expr {max(1, int(round($candidate_step / $step)))}]
    set reach {}
    set kept {}
    foreach point $lattice {
        lassign $point x y column line
        if {$column % $ratio || $line % $ratio} continue
        lappend kept $point
        lappend reach [near $x $y]
    }
    set added {}
    while {[lsearch -exact $covered 0] >= 0} {
        set best -1
        set best_count 0
        set k 0
        foreach points $reach {
            set count 0
            foreach i $points { if {![lindex $covered $i]} { incr count } }
            if {$count > $best_count} {
                set best $k
                set best_count $count
            }
            incr k
        }
        if {$best < 0} { error "spares: lattice points out of reach of every candidate" }
        foreach i [lindex $reach $best] { lset covered $i 1 }
        lappend added [lindex $kept $best]
    }
    rename near {}
    return $added
}

# ==============================================================================
# Rules
# ==============================================================================

# Spare groups of the database, by number: kind, instance pairs
proc spare_groups {block} {
    set groups [dict create]
    foreach inst [$block getInsts] {
        if {![regexp {^spare_g(\d+)_(\w+)$} [$inst getName] -> group kind]} continue
        dict set groups $group $kind $inst
    }
    return $groups
}

# Every fault of the spare rules: complete groups of the right masters,
# inputs on their own group's tie cell, outputs open, dont_touch, outside
# the macro keep-outs, and every lattice point of the rows within the
# distance of every cell of some complete group
proc spare_faults {block distance step} {
    global spare_mix spare_tie_master spare_halo_x spare_halo_y
    set faults {}
    set groups [spare_groups $block]
    if {![dict size $groups]} { return [list "no spare cells"] }

    set keepouts {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend keepouts [list [expr {[$box xMin] - $spare_halo_x * 1000}] [expr {[$box yMin] - $spare_halo_y * 1000}] \
                               [expr {[$box xMax] + $spare_halo_x * 1000}] [expr {[$box yMax] + $spare_halo_y * 1000}]]
    }

    set complete {}
    dict for {group members} $groups {
        set ok 1
        set expected [concat [list tielo $spare_tie_master] $spare_mix]
        foreach {kind master} $expected {
            if {![dict exists $members $kind]} {
                lappend faults "group $group has no $kind"
                set ok 0
                continue
            }
            set inst [dict get $members $kind]
            if {[[$inst getMaster] getName] ne $master} {
                lappend faults "[$inst getName] is [[$inst getMaster] getName], not $master"
                set ok 0
            }
        }
        if {[dict size $members] != [llength $expected] / 2} {
            lappend faults "group $group has [dict size $members] cells, [expr {[llength $expected] / 2}] expected"
            set ok 0
        }
        if {!$ok} continue
        set tie [dict get $members tielo]
        set tie_net [[$tie findITerm L] getNet]
        if {$tie_net eq "NULL"} {
            lappend faults "[$tie getName] drives no net"
            continue
        }
        set points {}
        dict for {kind inst} $members {
            if {![$inst isDoNotTouch]} { lappend faults "[$inst getName] is not dont_touch" ; set ok 0 }
            if {![$inst isPlaced]} { lappend faults "[$inst getName] is not placed" ; set ok 0 }
            set box [$inst getBBox]
            foreach keepout $keepouts {
                lassign $keepout x0 y0 x1 y1
                if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                    lappend faults "[$inst getName] lies in a macro keep-out"
                    set ok 0
                }
            }
            lappend points [spare_center $inst]
            if {$kind eq "tielo"} continue
            foreach iterm [$inst getITerms] {
                set type [[$iterm getMTerm] getSigType]
                if {$type in {POWER GROUND}} continue
                set net [$iterm getNet]
                set pin [$inst getName]/[[$iterm getMTerm] getName]
                if {[$iterm isInputSignal]} {
                    if {$net eq "NULL"} {
                        lappend faults "$pin is not tied"
                        set ok 0
                    } elseif {$net ne $tie_net} {
                        lappend faults "$pin is on [$net getName], not on [$tie_net getName]"
                        set ok 0
                    }
                } elseif {$net ne "NULL"} {
                    lappend faults "$pin drives [$net getName]"
                    set ok 0
                }
            }
        }
        foreach iterm [$tie_net getITerms] {
            if {![string match spare_g${group}_* [[$iterm getInst] getName]]} {
                lappend faults "[$tie_net getName] reaches [[$iterm getInst] getName]"
                set ok 0
            }
        }
        if {[llength [$tie_net getBTerms]]} {
            lappend faults "[$tie_net getName] reaches a port"
            set ok 0
        }
        if {$ok} { lappend complete $points }
    }

    # Distance rule on the lattice
    set limit2 [expr {$distance * $distance}]
    set far 0
    set worst 0.0
    set first ""
    foreach point [spare_row_lattice $block $step] {
        lassign $point x y
        set best 1e30
        foreach points $complete {
            set reach 0.0
            foreach member $points {
                set d2 [expr {([lindex $member 0] - $x) ** 2 + ([lindex $member 1] - $y) ** 2}]
                if {$d2 > $reach} { set reach $d2 }
                if {$reach >= $best} break
            }
            if {$reach < $best} { set best $reach }
        }
        if {$best > $worst} { set worst $best }
        if {$best > $limit2} {
            incr far
            if {$first eq ""} { set first [format "%.1f %.1f" $x $y] }
        }
    }
    set ::spare_worst_distance [expr {sqrt($worst)}]
    set ::spare_complete_groups [llength $complete]
    if {$far} {
        lappend faults [format "%d row points lie beyond %.1f um of every complete group (first at %s, worst %.1f um)" \
            $far $distance $first $::spare_worst_distance]
    }
    return $faults
}
