# ==============================================================================
# eco.tcl                       Routed ECO: clock skew, setup and hold
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/report.tcl

# The extraction comes from a session of its own (extract.tcl), because
# extract_parasitics drops the router's patches from the database it runs
# on, and this one is saved. Used in a session directly, the extraction also
# gave clock arrivals about 100 ps below the SPEF's.
read_db $build/5_route.odb
set_parasitics

# The constraints are read as read_constraints reads them, except that hold
# from scan_en is timed here as shift mode times it, from each chain clock's
# budget to that clock's own flops, so that its misses get delay cells with
# the others. Its setup is left to shift mode's 10 ns period.
set ::clock_tree_built  1
set ::scan_enable_free 1
read_sdc $func_sdc
set_false_path -setup -from [get_ports scan_en]
set scan_clocks [lsort -unique [lmap clock [all_clocks] {get_name $clock}]]
foreach launch $scan_clocks {
    foreach capture $scan_clocks {
        if {$launch eq $capture} continue
        set_false_path -hold -from [get_clocks $launch] -through [get_ports scan_en] -to [get_clocks $capture]
    }
}

# Every corner reads the SPEF on its own. One read for all corners left the
# fast corner's hold about 6 ps away from sign-off's.
foreach corner $corners {
    read_spef -corner $corner $build/5_2_route.spef
}

set block [ord::get_db_block]
set db    [ord::get_db]

proc corner_slack_report {label} {
    foreach corner $::corners {
        set worst [dict create min none max none]
        foreach min_max {min max} {
            foreach path [find_timing_paths -corner $corner -path_delay $min_max -group_path_count 1] {
                set slack [get_property $path slack]
                if {[dict get $worst $min_max] eq "none" || $slack < [dict get $worst $min_max]} {
                    dict set worst $min_max $slack
                }
            }
        }
        puts [format "%-7s %-5s hold %7.1f ps  setup %7.1f ps" $label $corner \
            [dict get $worst min] [dict get $worst max]]
    }
}

corner_slack_report before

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

# A cell is left alone while any of its pins has less hold slack than the
# floor, because SLVT speeds up its short paths too. After each pass, the
# swaps on the path of an endpoint whose hold slack fell below the margin,
# or further below it, are undone.
set hold_margin     6.0
set swap_hold_floor 14.0

# Endpoints below this setup slack are swapped. On cl7 the worst clk_core
# setup slack after this stage was +1.6 ps here and -0.2 ps at sign-off.
set setup_margin 3.0

# Paths from an input port count 9 ps short. Their input delay refers to a
# clock pin near the mean arrival, which this session picks over both
# corners and sign-off at each corner alone. On eco-1 that put host input
# paths 8.7 ps lower at FF in a session of that corner alone.
set port_hold_offset 9.0

proc path_cells {path} {
    set cells {}
    foreach point [get_property $path points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {$cell ne ""} { lappend cells $cell }
    }
    return $cells
}

proc hold_misses {} {
    set misses [dict create]
    foreach path [find_timing_paths -path_delay min -slack_max [expr {$::hold_margin + $::port_hold_offset}] \
                      -group_path_count 100000 -endpoint_path_count 3] {
        set slack [get_property $path slack]
        set start [get_full_name [get_property $path startpoint]]
        if {[string first / $start] < 0} {
            set slack [expr {$slack - $::port_hold_offset}]
        }
        if {$slack >= $::hold_margin} continue
        set endpoint [get_property $path endpoint]
        if {[dict exists $misses $endpoint] && [lindex [dict get $misses $endpoint] 0] <= $slack} continue
        dict set misses $endpoint [list $slack [path_cells $path]]
    }
    return $misses
}

proc hold_floor {cell} {
    set worst 1e9
    foreach pin [get_pins -of_objects $cell] {
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

set setup_swaps 0
set hold_skips  0
set hold_undos  0
set misses [hold_misses]
for {set pass 0} {$pass < 6} {incr pass} {
    set paths [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 400 -endpoint_path_count 1]
    if {![llength $paths]} break

    # Path ends go stale once hold is timed, so the cells are listed first
    set cells {}
    foreach path $paths {
        lappend cells {*}[path_cells $path]
    }
    set endpoints [llength $paths]

    set swapped [dict create]
    foreach cell [lsort -unique $cells] {
        set inst [sta::sta_to_db_inst $cell]
        set master [faster_master $inst]
        if {$master eq ""} continue
        if {[hold_floor $cell] < $swap_hold_floor} {
            incr hold_skips
            continue
        }
        dict set swapped $cell [$inst getMaster]
        $inst swapMaster $master
    }

    set undone 0
    dict for {endpoint miss} [hold_misses] {
        lassign $miss slack path_cells
        if {[dict exists $misses $endpoint] && $slack >= [lindex [dict get $misses $endpoint] 0] - 0.1} continue
        foreach cell $path_cells {
            if {![dict exists $swapped $cell]} continue
            [sta::sta_to_db_inst $cell] swapMaster [dict get $swapped $cell]
            dict unset swapped $cell
            incr undone
        }
    }
    set misses [hold_misses]

    set changed [dict size $swapped]
    incr setup_swaps $changed
    incr hold_undos  $undone
    puts "setup pass [expr {$pass + 1}]: $endpoints failing endpoints, $changed cells to SLVT, $undone undone for hold"
    if {!$changed} break
}
puts "setup swaps: $setup_swaps kept, $hold_skips skipped and $hold_undos undone for hold"

# ==============================================================================
# Slew on the extracted wires
# ==============================================================================

# Detailed routes in the crowded rsp_pack region run longer than global
# routing estimates, so slew is repaired again on the extracted wires. Every
# cell and connection is recorded first, because repair_design resizes
# cells and splits nets in place, and each changed net must be rerouted.
proc net_pins {} {
    set nets [dict create]
    foreach net [$::block getNets] {
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        dict set nets [$net getName] [lsort $pins]
    }
    return $nets
}

set routed_masters [dict create]
foreach inst [$block getInsts] {
    dict set routed_masters [$inst getName] [[$inst getMaster] getName]
}
set routed_nets [net_pins]

set_routing_layers -signal M2-M7
set_routing_layers -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

report_check_types -max_slew -violators
restrict_cells {*}$slvt_cells
repair_design -slew_margin 10
report_check_types -max_slew -violators

# ==============================================================================
# Hold buffers
# ==============================================================================

# Endpoints below the hold margin at any corner get a delay cell in front of
# the endpoint pin. The cell is sized to the shortfall at FF, and is left
# out where the endpoint's setup slack would not cover about twice its FF
# delay, which is what it costs at SS.
set hold_cells {
    HB1xp67_ASAP7_75t_L 12.0
    HB2xp67_ASAP7_75t_L 18.0
    HB3xp67_ASAP7_75t_L 25.0
    HB4xp67_ASAP7_75t_L 32.0
}
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_L]

set hold_count 0
set hold_left  0
for {set pass 0} {$pass < 4} {incr pass} {
    set misses [hold_misses]
    if {![dict size $misses]} break

    set targets {}
    set ports   0
    dict for {pin miss} $misses {
        if {[get_property $pin is_port]} {
            incr ports
            continue
        }
        set setup [get_property $pin slack_max]
        if {$setup eq ""} { set setup 1e9 }
        lappend targets [list $pin [lindex $miss 0] $setup]
    }

    set inserted 0
    set skipped  0
    foreach target $targets {
        lassign $target pin slack setup
        set shortfall [expr {$hold_margin - $slack}]
        set choice ""
        foreach {cell delay} $hold_cells {
            if {$setup < 2.0 * $delay + 4.0} break
            set choice $cell
            if {$delay >= $shortfall} break
        }
        if {$choice eq ""} {
            incr skipped
            continue
        }

        set sink   [sta::sta_to_db_pin $pin]
        set box    [$sink getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]

        set name hold_eco_$hold_count
        insert_buffer -buffer_cell $choice -load_pins $pin \
            -buffer_name $name -net_name ${name}_net
        set buffer [driver_inst $sink]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr hold_count
        incr inserted
    }
    set hold_left [expr {$skipped + $ports}]
    puts "hold pass [expr {$pass + 1}]: [dict size $misses] endpoints below $hold_margin ps, $inserted buffers, $skipped without setup room, $ports at output ports"
    if {!$inserted} break
}
puts "hold buffers: $hold_count, $hold_left endpoints left without a buffer"

# ==============================================================================
# Placement and routing of the buffers
# ==============================================================================

# New and resized cells are the only ones that may move, so every other
# placed cell is locked for the legalizer and released after it. A net is
# rerouted if its pins changed or if it reaches a moved cell.
set moved    [dict create]
set eco_nets [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed_masters $name] && [dict get $routed_masters $name] eq [[$inst getMaster] getName]} continue
    dict set moved $name 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { dict set eco_nets [$net getName] 1 }
    }
}
dict for {name pins} [net_pins] {
    if {![dict exists $routed_nets $name] || [dict get $routed_nets $name] ne $pins} {
        dict set eco_nets $name 1
    }
}
puts "ECO cells placed: [dict size $moved], nets rerouted: [dict size $eco_nets]"

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $moved [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

dict for {name flag} $eco_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

# The router can stop with DRT-1231 on a pin of a net that was not touched.
# That net's wire is then destroyed as well and the route run again. The
# error carries only its code, so the pin is read from the route's log.
file mkdir $build/reports
set drc_report $build/reports/5_3_eco_drc.rpt
set route_log  $build/reports/5_3_eco_route.log
for {set attempt 0} {$attempt < 4} {incr attempt} {
    set failed [catch {
        tee -file $route_log [list detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1]
    } message]
    if {!$failed} break

    set handle [open $route_log]
    set found [regexp {DRT-1231\] Pin (\S+) does not have} [read $handle] -> pin_name]
    close $handle
    if {!$found || $attempt == 3} {
        error $message
    }
    set split [string last / $pin_name]
    set inst  [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
    set net   [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
    puts "DRT-1231 on [$net getName], rerouting it"
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

# The last count of the route's log is the one left in the design
set handle [open $route_log]
set counts [regexp -all -inline {Number of violations = (\d+)} [read $handle]]
close $handle
if {![llength $counts]} {
    error "no violation count in $route_log"
}
set drc_count [lindex $counts end]
puts "router violations: $drc_count"

# ==============================================================================
# Result
# ==============================================================================

stage_reports 5_3_eco
corner_slack_report after
save_stage 5_3_eco

if {$drc_count} {
    error "detailed_route left $drc_count violations, see $drc_report"
}
