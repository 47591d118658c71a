# ==============================================================================
# setup.tcl                     Kit paths, libraries and corners
# ==============================================================================

set design   toadfish_gemv
set platform $::env(FLOW_HOME)/platforms/asap7
set build    [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
set threads  [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
set flow_dir [file dirname [file normalize [info script]]]

set_thread_count $threads

# ==============================================================================
# Physical views
# ==============================================================================

set macro_masters {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64}
set vt_tags       {L R SL}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag $vt_tags {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}

# ==============================================================================
# Timing views
# ==============================================================================

# Slow corner for setup, fast corner for hold. The SRAMs have one typical
# view, which stands in both corners under the SDC's derate.
array set corner_tag   {slow SS fast FF}
array set corner_vt    {L LVT R RVT SL SLVT}
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow fast"}]
define_corners {*}$corners

# The FF RVT view lacks a few XOR arcs of the SS view, and the SRAM views
# are read once for each corner
source $platform/liberty_suppressions.tcl
suppress_message STA 1111
suppress_message STA 1140
array set lib_date {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach corner $corners {
    foreach vt $vt_tags {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            set name asap7sc7p5t_${group}_$corner_vt($vt)_$corner_tag($corner)_nldm_$lib_date($group).lib
            if {$group ne "SEQ"} {
                append name .gz
            }
            read_liberty -corner $corner $platform/lib/NLDM/$name
        }
    }
    foreach macro $macro_masters {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
}

# ==============================================================================
# Cell choice
# ==============================================================================

# DFFHQx4 has no scan twin, and the x1p and xp cells crowd the pins. SLVT
# stays out until timing repair asks for it.
set dont_use_cells {DFFHQx4_* *x1p*_ASAP7_* *xp*_ASAP7_* SDFL* DFFL* DHL* DLL*}
set slvt_cells     {*_ASAP7_75t_SL}

# The cells barred for a step, over the standing list
proc restrict_cells {args} {
    unset_dont_use [get_lib_cells $::slvt_cells]
    set_dont_use [concat $::dont_use_cells $args]
}

# ==============================================================================
# Constraints
# ==============================================================================

set func_sdc [file join [file dirname $flow_dir] constraints func.sdc]

# The flow leaves scan_en free, so that the shift paths from QN to SI get
# hold repair. Paths from scan_en itself are left out here, because the
# enable is held in functional mode. They are timed in the shift mode's SDC,
# which leaves scan_en free, at sign-off and by check_scan_enable.tcl.
proc read_constraints {{tree_built 0}} {
    set ::clock_tree_built $tree_built
    set ::scan_enable_free 1
    read_sdc $::func_sdc
    set_false_path -from [get_ports scan_en]
}

# ==============================================================================
# Parasitics estimate
# ==============================================================================

# The stock clock wire estimate is 51 ohm/um, but the trees run on M5 and M6
proc set_parasitics {} {
    source $::platform/setRC.tcl
    set_wire_rc -clock -layer M5
}

proc save_stage {name} {
    write_db $::build/$name.odb
}
