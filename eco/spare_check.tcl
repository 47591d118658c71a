# ==============================================================================
# spare_check.tcl               Spare table and spare rules on a database
# ==============================================================================

set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source $flow_dir/spares_lib.tcl

set failures 0
proc result {ok item detail} {
    puts [format "%-4s %-16s %s" [expr {$ok ? "ok" : "FAIL"}] $item $detail]
    if {!$ok} { incr ::failures }
}

if {![info exists ::env(SPARE_ODB)] || ![file exists $::env(SPARE_ODB)]} {
    result 0 database "no database in SPARE_ODB"
    puts "spare_check: 1 failed"
    exit 1
}
read_db $::env(SPARE_ODB)
set block [ord::get_db_block]

# A test case edits the database in memory before the checks
if {[info exists ::env(SPARE_CASE)]} {
    puts "spare_check: case [file tail $::env(SPARE_CASE)]"
    source $::env(SPARE_CASE)
}

# ==============================================================================
# Groups and rules
# ==============================================================================

set groups [spare_groups $block]
set spare_count 0
dict for {group members} $groups { incr spare_count [dict size $members] }
set faults [spare_faults $block $spare_distance $spare_lattice_step]
dict for {group members} $groups {
    dict for {kind inst} $members {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
            }
        }
    }
}
set distance_faults [lsearch -all -inline -glob $faults {*row points lie beyond*}]
set cell_faults     [lsearch -all -inline -not -glob $faults {*row points lie beyond*}]

result [expr {![llength $cell_faults]}] "spare groups" [expr {[llength $cell_faults] ? \
    "[llength $cell_faults] faults: [join [lrange $cell_faults 0 4] {; }]" : \
    "$::spare_complete_groups complete groups, $spare_count cells; every input on its group's tie cell, every output open, supplies connected, dont_touch, outside the macro keep-outs"}]
result [expr {![llength $distance_faults]}] "spare distance" [expr {[llength $distance_faults] ? \
    [lindex $distance_faults 0] : [format "every row point within %.1f um of every cell of a complete group (rule %.1f um)" \
    $::spare_worst_distance $spare_distance]}]

# ==============================================================================
# Unit regions
# ==============================================================================

# Each 10 um bin takes the unit most common among its labelled cells, by the
# picture's rule, and a spare cell the region of its bin
source $flow_dir/units.tcl
propagate fanout forward
propagate fanin backward

set bin 10.0
set votes [dict create]
set logic_cells 0
foreach id [array names class] {
    set name [$handle($id) getName]
    if {[string match spare_* $name]} continue
    if {$class($id) in {logic flop clock_gate clock_tree}} { incr logic_cells }
    if {$class($id) ni {logic flop clock_gate} || ![info exists label($id)] || $label($id) eq ""} continue
    lassign [spare_center $handle($id)] x y
    set key [list [expr {int($x / $bin)}] [expr {int($y / $bin)}]]
    dict set votes $key $label($id) [expr {[dict exists $votes $key $label($id)] ? [dict get $votes $key $label($id)] + 1 : 1}]
}

proc region_of {x y} {
    set bx [expr {int($x / $::bin)}]
    set by [expr {int($y / $::bin)}]
    for {set reach 0} {$reach <= 2} {incr reach} {
        set tally [dict create]
        for {set dx -$reach} {$dx <= $reach} {incr dx} {
            for {set dy -$reach} {$dy <= $reach} {incr dy} {
                set key [list [expr {$bx + $dx}] [expr {$by + $dy}]]
                if {![dict exists $::votes $key]} continue
                dict for {unit count} [dict get $::votes $key] { dict incr tally $unit $count }
            }
        }
        if {[dict size $tally]} { return [majority $tally] }
    }
    return "-"
}

# ==============================================================================
# Spare table
# ==============================================================================

set rows [dict create]
set group_regions [dict create]
dict for {group members} $groups {
    dict for {kind inst} $members {
        lassign [$inst getLocation] x y
        set x [format %.3f [expr {$x / 1000.0}]]
        set y [format %.3f [expr {$y / 1000.0}]]
        lassign [spare_center $inst] cx cy
        set region [region_of $cx $cy]
        dict set rows [$inst getName] [list [[$inst getMaster] getName] $x $y $region]
        if {$kind eq "tielo"} { dict set group_regions $group $region }
    }
}
set by_region [dict create]
dict for {group region} $group_regions { dict incr by_region $region }
set summary {}
foreach region [lsort [dict keys $by_region]] { lappend summary "$region [dict get $by_region $region]" }
puts "spare_check: groups by region: [join $summary {, }]"
set spare_area 0.0
dict for {group members} $groups {
    dict for {kind inst} $members {
        set master [$inst getMaster]
        set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
}
set core [$block getCoreArea]
set core_area [expr {([$core xMax] - [$core xMin]) * ([$core yMax] - [$core yMin]) / 1e6}]
puts [format "spare_check: %d spare cells against %d logic cells (%.2f%%), %.1f um2 (%.2f%% of the core)" \
    $spare_count $logic_cells [expr {100.0 * $spare_count / max(1, $logic_cells)}] $spare_area \
    [expr {100.0 * $spare_area / $core_area}]]

if {[info exists ::env(SPARE_WRITE)]} {
    set out [open $::env(SPARE_WRITE) w]
    puts $out "instance,master,x_um,y_um,region"
    foreach name [lsort -dictionary [dict keys $rows]] {
        puts $out [join [concat [list $name] [dict get $rows $name]] ,]
    }
    close $out
    puts "spare_check: [dict size $rows] rows written to $::env(SPARE_WRITE)"
}

if {[info exists ::env(SPARE_TABLE)]} {
    set mismatches {}
    if {![file exists $::env(SPARE_TABLE)]} {
        lappend mismatches "no table $::env(SPARE_TABLE)"
    } else {
        set in [open $::env(SPARE_TABLE)]
        set lines [split [string trim [read $in]] \n]
        close $in
        if {[lindex $lines 0] ne "instance,master,x_um,y_um,region"} {
            lappend mismatches "unexpected header [lindex $lines 0]"
        }
        set listed [dict create]
        foreach line [lrange $lines 1 end] {
            set fields [split $line ,]
            set name [lindex $fields 0]
            dict set listed $name 1
            if {![dict exists $rows $name]} {
                lappend mismatches "$name is not a spare cell of the database"
            } elseif {[lrange $fields 1 end] ne [dict get $rows $name]} {
                lappend mismatches "$name is [join [dict get $rows $name] ,] in the database, [join [lrange $fields 1 end] ,] in the table"
            }
        }
        foreach name [dict keys $rows] {
            if {![dict exists $listed $name]} { lappend mismatches "$name is not in the table" }
        }
    }
    result [expr {![llength $mismatches]}] "spare table" [expr {[llength $mismatches] ? \
        "[llength $mismatches] mismatches: [join [lrange $mismatches 0 4] {; }]" : \
        "[dict size $rows] rows equal the database's spare cells"}]
}

puts "spare_check: $failures failed"
exit [expr {$failures ? 1 : 0}]
