# ==============================================================================
# views_sta.tcl                 Hand-off SDC of one mode read alone at SS
# ==============================================================================

set design   toadfish_gemv
set platform $::env(FLOW_HOME)/platforms/asap7
set build    [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
set views    $build/views
set mode     $::env(MODE)

# ==============================================================================
# Kit Liberty, netlist, SPEF and SDC
# ==============================================================================

# The same SS views as the flow's setup.tcl, and no file of the project
array set vt_name  {L LVT R RVT SL SLVT}
array set lib_date {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach vt {L R SL} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        set name asap7sc7p5t_${group}_$vt_name($vt)_SS_nldm_$lib_date($group).lib
        if {$group ne "SEQ"} {
            append name .gz
        }
        read_liberty $platform/lib/NLDM/$name
    }
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

read_verilog $views/$design.v
link_design $design
read_sdc $views/$design.$mode.sdc
read_spef $views/$design.nominal.spef

# ==============================================================================
# Worst setup slack by clock against the flow's session
# ==============================================================================

set handle [open $build/logs/7_views_$mode.slack]
set flow_slack [read $handle]
close $handle

set failures 0
foreach clock [all_clocks] {
    set name  [get_name $clock]
    set slack none
    foreach path [find_timing_paths -path_delay max -to $clock -group_path_count 1] {
        set path_slack [get_property $path slack]
        if {$slack eq "none" || $path_slack < $slack} { set slack $path_slack }
    }
    set flow  [expr {[dict exists $flow_slack $name] ? [dict get $flow_slack $name] : "missing"}]
    if {$slack eq $flow || ([string is double -strict $slack] && [string is double -strict $flow] && abs($slack - $flow) <= 1.0)} {
        set status ok
    } else {
        set status FAIL
        incr failures
    }
    puts [format "%-4s %-5s %-8s setup slack %10s ps alone, %10s ps in the flow" $status $mode $name $slack $flow]
}

if {$failures} {
    puts "views_sta: $failures of [llength [all_clocks]] clocks differ in $mode mode"
    exit 1
}
puts "views_sta: $mode mode reads alone, every clock within 1 ps of the flow"
