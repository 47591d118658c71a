# ==============================================================================
# spares.tcl                    Spare cell groups ahead of the tree
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/report.tcl
source $flow_dir/spares_lib.tcl

read_db $build/3_2_detail_place.odb
set_parasitics
read_constraints
set block [ord::get_db_block]
set db    [ord::get_db]

set placed_cells [dict create]
foreach inst [$block getInsts] {
    dict set placed_cells [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}
puts "placed database: [dict size $placed_cells] cells"

# ==============================================================================
# Unit regions
# ==============================================================================

source $flow_dir/units.tcl
propagate fanout forward
propagate fanin backward

set unit_cells [dict create]
foreach id [array names class] {
    if {$class($id) ni {logic flop clock_gate}} continue
    if {![info exists label($id)] || $label($id) eq ""} continue
    dict lappend unit_cells $label($id) [spare_center $handle($id)]
}

# ==============================================================================
# Group sites
# ==============================================================================

# Control units: one group for each started 1,500 cells, at least one for
# each instance of the unit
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
    if {![dict exists $unit_cells $unit]} { error "spares: no cells of $unit" }
    set points [dict get $unit_cells $unit]
    set count [expr {max($instances, int(ceil([llength $points] / double($cells_per_group))))}]
    lappend sites {*}[spare_kmeans $points $count]
    puts "control unit $unit: [llength $points] cells, $count groups"
}
set control_groups [llength $sites]

# Distance rule, planned at the rule less the spread of a legalized group
set lattice [spare_row_lattice $block $spare_lattice_step]
puts "standard-cell area: [llength $lattice] samples at $spare_lattice_step um"
lappend sites {*}[spare_cover $lattice $sites [expr {$spare_distance - $spare_spread}] $spare_candidate_step]
puts "groups: $control_groups for control units, [expr {[llength $sites] - $control_groups}] for the distance rule"

# ==============================================================================
# Spare cells
# ==============================================================================

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spares {}
set tie_nets {}
set group 0
foreach site $sites {
    lassign $site x y
    set tie [odb::dbInst_create $block [$db findMaster $spare_tie_master] [spare_name $group tielo]]
    set net [odb::dbNet_create $block [spare_name $group zero]]
    [$tie findITerm L] connect $net
    lappend tie_nets $net
    set members [list $tie]
    foreach {kind master} $spare_mix {
        set inst [odb::dbInst_create $block [$db findMaster $master] [spare_name $group $kind]]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $net }
        }
        lappend members $inst
    }

    # Stacked one row apart on the site for the legalizer
    set row 0
    foreach inst $members {
        set offset [expr {($row - [llength $members] / 2) * $row_height}]
        $inst setLocation [expr {int($x * 1000)}] [expr {int($y * 1000) + $offset}]
        $inst setPlacementStatus PLACED
        lappend spares [list $inst $x $y]
        incr row
    }
    incr group
}

# Supplies ahead of dont_touch, which global_connect passes over (ODB-0383)
global_connect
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
check_placement -verbose

set moved 0
dict for {name place} $placed_cells {
    set inst [$block findInst $name]
    if {[list [$inst getLocation] [$inst getOrient]] ne $place} { incr moved }
}
puts "placed cells moved: $moved"
if {$moved} { error "spares: $moved placed cells moved" }

set spread 0.0
foreach entry $spares {
    lassign $entry inst x y
    lassign [spare_center $inst] cx cy
    set spread [expr {max($spread, hypot($cx - $x, $cy - $y))}]
}
puts [format "largest spare cell offset from its site: %.1f um" $spread]

# ==============================================================================
# Fixed and dont_touch
# ==============================================================================

# The spares are FIRM, so that the legalizations of the tree and of repair
# leave them where the distance rule is measured here. The flops are
# dont_touch as well. The clock stage disconnects only sinks of clock nets
# and chained scan pins, and every pin of a spare flop is on its tie net.
foreach entry $spares {
    set inst [lindex $entry 0]
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
}
foreach net $tie_nets {
    $net setDoNotTouch 1
}

set faults [spare_faults $block $spare_distance $spare_lattice_step]
foreach fault [lrange $faults 0 9] { puts "spare fault: $fault" }
if {[llength $faults]} { error "spares: [llength $faults] spare faults" }
puts [format "spare rules: %d complete groups, every row point within %.1f um of one (rule %.1f um)" \
    $::spare_complete_groups $::spare_worst_distance $spare_distance]

estimate_parasitics -placement
stage_reports 3_3_spares
save_stage 3_3_spares
