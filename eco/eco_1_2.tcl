# ==============================================================================
# eco_1_2.tcl                   Release 1.2 spare cell groups
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
source $flow_dir/report.tcl
source [file join [file dirname [file normalize [info script]]] held_route.tcl]
source $flow_dir/spares_lib.tcl

read_db $::env(ECO_START_ODB)
set_parasitics
read_constraints 1
foreach corner $corners {
    read_spef -corner $corner $::env(ECO_START_SPEF)
}
set block [ord::get_db_block]
set db    [ord::get_db]
set tech  [$db getTech]

# ==============================================================================
# Start database
# ==============================================================================

set start_cells [dict create]
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} continue
    dict set start_cells [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}
puts "start database: [dict size $start_cells] cells"

remove_fillers

set_routing_layers -signal M2-M7
set_routing_layers -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# ==============================================================================
# Unit regions
# ==============================================================================

# Cells take the picture's unit labels (units.tcl): flops and clock gates by
# name, logic by the registers it reaches
source $flow_dir/units.tcl
propagate fanout forward
propagate fanin backward

set unit_cells [dict create]
foreach id [array names class] {
    if {$class($id) ni {logic flop clock_gate}} continue
    if {![info exists label($id)] || $label($id) eq ""} continue
    lassign [spare_center $handle($id)] x y
    dict lappend unit_cells $label($id) [list $x $y]
}
set logic_count 0
foreach id [array names class] {
    if {$class($id) in {logic flop clock_gate clock_tree}} { incr logic_count }
}
dict for {unit points} $unit_cells {
    puts [format "unit %-14s %6d cells" $unit [llength $points]]
}
puts "logic cells: $logic_count"

# ==============================================================================
# Group sites
# ==============================================================================

# The control units get one group for each started 1,500 of their cells,
# and at least one for each instance of the unit, at the centres of a
# k-means split of their cells. Groups for the distance rule are added after.
set control_units {
    u_csr          1
    u_host_rx      1
    u_rsp_pack     1
    u_sequencer    1
    u_release      1
    u_req_issue    1
    u_job_queue    1
    u_lane_rx      4
    u_lane_buffer  4
}
set cells_per_group 1500

set sites {}
foreach {unit instances} $control_units {
    if {![dict exists $unit_cells $unit]} { error "eco 1.2: no cells of $unit" }
    set points [dict get $unit_cells $unit]
    set count [expr {max($instances, int(ceil([llength $points] / double($cells_per_group))))}]
    foreach site [spare_kmeans $points $count] {
        lappend sites [list {*}$site $unit]
    }
    puts "control unit $unit: [llength $points] cells, $count groups"
}
set control_groups [llength $sites]

# The standard-cell area is sampled on a lattice of free row sites, and
# groups are added where a sample lies beyond the planning radius. The
# radius is the rule's distance less the spread of a legalized group.
set lattice [spare_row_lattice $block $spare_lattice_step]
puts "standard-cell area: [llength $lattice] samples at $spare_lattice_step um"
foreach site [spare_cover $lattice $sites [expr {$spare_distance - $spare_spread}] $spare_candidate_step] {
    lappend sites [list {*}$site ""]
}
puts "groups: $control_groups for control units, [expr {[llength $sites] - $control_groups}] for the distance rule"

# ==============================================================================
# Spare cells
# ==============================================================================

set spares {}
set tie_nets {}
set group 0
foreach site $sites {
    lassign $site x y
    set tie [odb::dbInst_create $block [$db findMaster $spare_tie_master] [spare_name $group tielo]]
    set net [odb::dbNet_create $block [spare_name $group zero]]
    [$tie findITerm L] connect $net
    lappend tie_nets [$net getName]
    set members [list $tie]
    foreach {kind master} $spare_mix {
        set inst [odb::dbInst_create $block [$db findMaster $master] [spare_name $group $kind]]
        if {$inst eq "NULL"} { error "eco 1.2: cannot create [spare_name $group $kind] ($master)" }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $net }
        }
        lappend members $inst
    }
    $net setDoNotTouch 1

    # Stacked on the site, one row apart, for the legalizer
    set row 0
    set height [[lindex [$block getRows] 0] getSite]
    set height [$height getHeight]
    foreach inst $members {
        set offset [expr {($row - [llength $members] / 2) * $height}]
        $inst setLocation [expr {int($x * 1000)}] [expr {int($y * 1000) + $offset}]
        $inst setPlacementStatus PLACED
        lappend spares $inst
        incr row
    }
    incr group
}
puts "spare cells: [llength $spares] in $group groups"

# ==============================================================================
# Legalization
# ==============================================================================

set locked {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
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
    if {[list [$inst getLocation] [$inst getOrient]] ne [dict get $start_cells $name]} { incr moved }
}
puts "start cells moved: $moved"
if {$moved} { error "eco 1.2: $moved start cells moved" }

foreach inst $spares {
    $inst setDoNotTouch 1
}

# ==============================================================================
# Rules on the placed groups
# ==============================================================================

set faults [spare_faults $block $spare_distance $spare_lattice_step]
foreach fault [lrange $faults 0 9] { puts "spare fault: $fault" }
if {[llength $faults]} { error "eco 1.2: [llength $faults] spare faults" }
puts [format "spare rules: %d complete groups, every row point within %.1f um of one (rule %.1f um)" \
    $::spare_complete_groups $::spare_worst_distance $spare_distance]

# ==============================================================================
# Clock wire neighbours
# ==============================================================================

# Release 1.1 lost 4.7 ps of fast-corner hold at the g_queue[2] registers
# when a scan net was routed on the M5 track beside their clock wire, which
# made the clock later. Signal nets that run beside a capture clock wire of
# an endpoint under the hold target, for more than the run below, are routed
# again with the tracks beside that wire blocked. At about 0.1 fF/um of
# coupling, 20 um gives 2 fF on the clock wire, or about 2.5 ps of its delay.
set hold_target    4.0
set neighbour_run 20.0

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
            if {[$box isVia]} continue
            lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

# Clock nets from a register's clock pin back to its clock gate or port
proc capture_clock_nets {inst} {
    set nets {}
    set iterm [$inst findITerm CLK]
    while {$iterm ne "NULL"} {
        set net [$iterm getNet]
        if {$net eq "NULL" || $net in $nets} break
        lappend nets $net
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} break
        set iterm [$driver findITerm A]
    }
    return $nets
}

set late_registers {}
foreach path [find_timing_paths -corner fast -path_delay min -slack_max $hold_target \
                  -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[$inst findITerm CLK] eq "NULL" || [[$inst getMaster] isBlock]} continue
    lappend late_registers $inst
    puts [format "hold at FF: %-56s %6.2f ps" [get_full_name $pin] [get_property $path slack]]
}
set clock_nets {}
foreach inst [lsort -unique $late_registers] {
    foreach net [capture_clock_nets $inst] {
        if {$net ni $clock_nets} { lappend clock_nets $net }
    }
}

# Segments of those clock wires longer than the run, on their layer's
# preferred direction
set segments {}
foreach net $clock_nets {
    foreach box [wire_boxes $net] {
        lassign $box layer x0 y0 x1 y1
        set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
        set length [expr {$vertical ? $y1 - $y0 : $x1 - $x0}]
        if {$length < $neighbour_run * 1000} continue
        lappend segments [list $net $layer $vertical $x0 $y0 $x1 $y1]
    }
}

set neighbours [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    set run 0
    set beside {}
    foreach box [wire_boxes $net] {
        lassign $box layer bx0 by0 bx1 by1
        foreach segment $segments {
            lassign $segment clock slayer vertical x0 y0 x1 y1
            if {$layer ne $slayer} continue
            set pitch [$layer getPitch]
            if {$vertical} {
                set gap [expr {abs(($bx0 + $bx1) - ($x0 + $x1)) / 2}]
                set overlap [expr {min($by1, $y1) - max($by0, $y0)}]
            } else {
                set gap [expr {abs(($by0 + $by1) - ($y0 + $y1)) / 2}]
                set overlap [expr {min($bx1, $x1) - max($bx0, $x0)}]
            }
            if {$gap > 0 && $gap <= $pitch && $overlap > 0} {
                incr run $overlap
                if {$segment ni $beside} { lappend beside $segment }
            }
        }
    }
    if {$run >= $neighbour_run * 1000} {
        dict set neighbours [$net getName] $beside
        puts [format "clock neighbour: %-32s %5.1f um beside %s" [$net getName] [expr {$run / 1000.0}] \
            [join [lsort -unique [lmap segment $beside {[lindex $segment 0] getName}]] ", "]]
    }
}
puts "clock neighbours: [dict size $neighbours] nets beside [llength $clock_nets] clock nets of [llength [lsort -unique $late_registers]] registers"

# The tracks on both sides of each such segment are blocked while the
# neighbours are routed again
set blocked {}
dict for {name beside} $neighbours {
    foreach segment $beside {
        if {$segment in $blocked} continue
        lappend blocked $segment
    }
    odb::dbWire_destroy [[$block findNet $name] getWire]
}
set obstructions {}
foreach segment $blocked {
    lassign $segment clock layer vertical x0 y0 x1 y1
    set pitch [$layer getPitch]
    foreach side {-1 1} {
        if {$vertical} {
            lappend obstructions [odb::dbObstruction_create $block $layer \
                [expr {$x0 + $side * $pitch}] $y0 [expr {$x1 + $side * $pitch}] $y1]
        } else {
            lappend obstructions [odb::dbObstruction_create $block $layer \
                $x0 [expr {$y0 + $side * $pitch}] $x1 [expr {$y1 + $side * $pitch}]]
        }
    }
}

# ==============================================================================
# Routing
# ==============================================================================

global_route -end_incremental
set routed [lsort [concat $tie_nets [dict keys $neighbours]]]
set drc_count [held_route $routed eco_1_2]
puts "router violations: $drc_count"
foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
}

set out [open $build/eco_nets.txt w]
puts $out [join [lsort [concat $routed $::held_released]] \n]
close $out

write_db $build/5_route.odb
if {$drc_count} {
    error "detailed_route left $drc_count violations, see $build/held_eco_1_2/drc.rpt"
}
