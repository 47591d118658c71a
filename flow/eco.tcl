# ==============================================================================
# eco.tcl                       Core clock skew trim on the routed design
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/report.tcl

# The extraction comes from a session of its own (extract.tcl), because
# extract_parasitics drops the router's patches from the database it runs
# on, and this one is saved. Used in a session directly, the extraction also
# gave clock arrivals about 100 ps below the SPEF's.
read_db $build/5_route.odb
set_parasitics
read_constraints 1
read_spef $build/5_2_route.spef

set block [ord::get_db_block]
set db    [ord::get_db]

# ==============================================================================
# clk_core sinks and their leaf cells
# ==============================================================================

# The earliest core sinks are gated flops eight levels deep and the latest
# are ungated flops and SRAM clock pins. The early leaves and clock gates are
# slowed by a swap to a higher threshold voltage, which keeps each cell's
# footprint and pins, so the routing stays as it is.
set skew_target 72.0
set vt_order    {SL L R}

proc sink_pins {} {
    set pins {}
    foreach pin [all_registers -clock clk_core -clock_pins] { lappend pins $pin }
    foreach master $::macro_masters {
        foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
            foreach pin [get_pins -of_objects $cell -filter "is_clock==1"] {
                if {"clk_core" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
                    lappend pins $pin
                }
            }
        }
    }
    return $pins
}

proc driver_inst {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { return [$other getInst] }
    }
    return ""
}

proc slower_master {inst} {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> stem vt]} { return "" }
    set next [lsearch -exact $::vt_order $vt]
    if {$next + 1 >= [llength $::vt_order]} { return "" }
    set master [$::db findMaster $stem[lindex $::vt_order [expr {$next + 1}]]]
    expr {$master eq "NULL" ? "" : $master}
}

proc clock_spread {} {
    set latest -1e9
    set earliest 1e9
    set arrivals [dict create]
    foreach pin [sink_pins] {
        set arrival [get_property $pin arrival_max_rise]
        dict lappend arrivals [driver_inst [sta::sta_to_db_pin $pin]] $arrival
        set latest   [expr {max($latest, $arrival)}]
        set earliest [expr {min($earliest, $arrival)}]
    }
    list $earliest $latest $arrivals
}

lassign [clock_spread] earliest latest arrivals
puts [format "clk_core before: %.1f to %.1f ps, skew %.1f ps" $earliest $latest [expr {$latest - $earliest}]]
set start_earliest $earliest
set start_latest   $latest

# ==============================================================================
# Swaps
# ==============================================================================

# A leaf is slowed while all of its sinks arrive before the window, one
# threshold step a pass. A clock gate or buffer above early leaves only is
# slowed in the last pass.
set swapped 0
for {set pass 0} {$pass < 2} {incr pass} {
    set floor [expr {$latest - $skew_target}]
    dict for {leaf values} $arrivals {
        if {$leaf eq "" || [tcl::mathfunc::max {*}$values] >= $floor - 4.0} continue
        set master [slower_master $leaf]
        if {$master eq ""} continue
        $leaf swapMaster $master
        incr swapped
    }
    lassign [clock_spread] earliest latest arrivals
    puts [format "clk_core after pass %d: %.1f to %.1f ps, skew %.1f ps, %d swaps" \
        [expr {$pass + 1}] $earliest $latest [expr {$latest - $earliest}] $swapped]
}

set parents [dict create]
dict for {leaf values} $arrivals {
    if {$leaf eq ""} continue
    set parent [driver_inst [$leaf findITerm [expr {[string match ICG* [[$leaf getMaster] getName]] ? "CLK" : "A"}]]]
    if {$parent eq ""} continue
    dict lappend parents $parent [tcl::mathfunc::max {*}$values]
}
set floor [expr {$latest - $skew_target}]
dict for {parent values} $parents {
    if {[tcl::mathfunc::max {*}$values] >= $floor - 4.0} continue
    set master [slower_master $parent]
    if {$master eq ""} continue
    $parent swapMaster $master
    incr swapped
}
lassign [clock_spread] earliest latest arrivals
puts [format "clk_core after: %.1f to %.1f ps, skew %.1f ps, %d swaps" \
    $earliest $latest [expr {$latest - $earliest}] $swapped]

# ==============================================================================
# Setup by threshold-voltage swaps
# ==============================================================================

# Setup misses on the extracted wires are repaired by swaps to SLVT alone,
# which keep every footprint, so no wire has to change. repair_timing's own
# swap move stopped with a crash in swapMaster here, so the cells of each
# failing path are swapped by script. Flops and clock cells keep their Vt.
proc faster_master {inst} {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem vt]} { return "" }
    if {[regexp {^(SDF|DFF|ICG|TAP|FILL|DECAP)} $name]} { return "" }
    set master [$::db findMaster ${stem}SL]
    expr {$master eq "NULL" ? "" : $master}
}

set setup_swaps 0
for {set pass 0} {$pass < 6} {incr pass} {
    set paths [find_timing_paths -path_delay max -slack_max 0 -group_path_count 400 -endpoint_path_count 1]
    if {![llength $paths]} break
    set changed 0
    foreach path $paths {
        foreach point [get_property $path points] {
            set cell [get_cells -quiet -of_objects [get_property $point pin]]
            if {$cell eq ""} continue
            set inst [sta::sta_to_db_inst $cell]
            set master [faster_master $inst]
            if {$master eq ""} continue
            $inst swapMaster $master
            incr changed
        }
    }
    incr setup_swaps $changed
    puts "setup pass [expr {$pass + 1}]: [llength $paths] failing endpoints, $changed cells to SLVT"
    if {!$changed} break
}

# ==============================================================================
# Result
# ==============================================================================

stage_reports 5_3_eco
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
save_stage 5_3_eco
