# ==============================================================================
# views_check.tcl               Read-back checks of the hand-off views
# ==============================================================================

set design   toadfish_gemv
set platform $::env(FLOW_HOME)/platforms/asap7
set build    [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
set views    $build/views
set failures 0

proc result {status item detail} {
    puts [format "%-4s %-10s %s" $status $item $detail]
    if {$status eq "FAIL"} { incr ::failures }
}

proc listed {names} {
    set shown [join [lrange $names 0 4] ", "]
    if {[llength $names] > 5} { append shown ", ..." }
    return $shown
}

# ==============================================================================
# Netlist ports
# ==============================================================================

set handle [open $views/$design.v]
set netlist [read $handle]
close $handle

set ports {}
foreach {-> range name} [regexp -all -inline -line {^\s*(?:input|output|inout)\s+(?:\[(\d+:\d+)\]\s+)?(\S+)\s*;} $netlist] {
    if {$range eq ""} {
        lappend ports $name
        continue
    }
    lassign [split $range :] first last
    for {set bit [expr {min($first, $last)}]} {$bit <= max($first, $last)} {incr bit} {
        lappend ports "$name\[$bit\]"
    }
}

# ==============================================================================
# Abstract LEF
# ==============================================================================

# Tech LEF and block LEF alone, as a chip-level tool reads them
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $views/$design.lef

set master [[ord::get_db] findMaster $design]
set layered {}
if {$master ne "NULL"} {
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne "NULL"} {
                    dict set layered [$mterm getName] [[$box getTechLayer] getName]
                }
            }
        }
    }
}

set missing {}
foreach port [concat $ports VDD VSS] {
    if {![dict exists $layered $port]} { lappend missing $port }
}
if {$master eq "NULL"} {
    result FAIL lef "no macro $design in [file tail $views/$design.lef]"
} elseif {[llength $ports] == 0} {
    result FAIL lef "no port found in [file tail $views/$design.v]"
} elseif {[llength $missing]} {
    result FAIL lef "[llength $missing] of [expr {[llength $ports] + 2}] ports have no pin with a layer: [listed $missing]"
} else {
    result ok lef "[llength $ports] signal ports and VDD, VSS are pins with a layer, [dict size $layered] pins in all"
}

# ==============================================================================
# Netlist cells
# ==============================================================================

# Physical-only masters by their LEF class. Registers and macros must keep
# the unit in their names, which ABC's combinational cells do not carry.
foreach tag {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
}

set physical {}
set named {}
foreach lib [[ord::get_db] getLibs] {
    foreach cell [$lib getMasters] {
        set name [$cell getName]
        if {[$cell isFiller] || [$cell getType] eq "CORE_WELLTAP" || [string match ENDCAP* [$cell getType]]} {
            dict set physical $name 1
        } elseif {[$cell isBlock] || [regexp {^(\w*DFF|SDF|D[HL]L|ICG)} $name]} {
            dict set named $name 1
        }
    }
}

# Spare flops carry their group, not a unit, in their names
set instances 0
set registers 0
set spares 0
set physical_found {}
set unnamed {}
foreach {-> cell name} [regexp -all -inline -line {^\s*(\w+)\s+(\\\S+|\w+)\s*\(} $netlist] {
    if {$cell eq "module"} continue
    incr instances
    if {[dict exists $physical $cell]} {
        lappend physical_found "$name ($cell)"
    } elseif {[dict exists $named $cell]} {
        incr registers
        if {[regexp {^spare_g\d+_} $name]} {
            incr spares
        } elseif {![string match {\\u_*} $name]} {
            lappend unnamed "$name ($cell)"
        }
    }
}

if {$instances == 0} {
    result FAIL netlist "no instance found in [file tail $views/$design.v]"
} elseif {[llength $physical_found]} {
    result FAIL netlist "physical-only instances in the netlist ([llength $physical_found]): [listed $physical_found]"
} else {
    result ok netlist "$instances instances, none physical only"
}
if {[llength $unnamed]} {
    result FAIL "unit names" "registers or macros without a unit name ([llength $unnamed]): [listed $unnamed]"
} else {
    result ok "unit names" "all [expr {$registers - $spares}] registers, clock gates and macros are named after their unit, $spares spare flops after their group"
}

# ==============================================================================
# Liberty models
# ==============================================================================

foreach corner {slow fast} {
    set file $views/${design}_$corner.lib
    if {[catch { read_liberty $file } message]} {
        result FAIL liberty "[file tail $file] does not read in OpenSTA ($message)"
    } else {
        result ok liberty "[file tail $file] reads in OpenSTA"
    }
}

# ==============================================================================
# SDC
# ==============================================================================

# Names such as u_csr.beats[2]$_SDFF_PP0_ hold a dollar sign inside braces,
# so only text outside braces is searched for variables
foreach mode {func shift} {
    set file $views/$design.$mode.sdc
    set handle [open $file]
    set text [read $handle]
    close $handle
    regsub -all {\{[^\{\}]*\}} $text {} bare
    set found {}
    foreach word {at_mean_arrival source} {
        if {[regexp "\\m$word\\M" $text]} { lappend found $word }
    }
    if {[string first "\$" $bare] >= 0} { lappend found "\$ outside braces" }
    if {[llength $found]} {
        result FAIL sdc "[file tail $file] holds [join $found {, }]"
    } elseif {![regexp -line {^set_(input|output)_delay } $text]} {
        result FAIL sdc "[file tail $file] sets no port delay"
    } else {
        result ok sdc "[file tail $file] is resolved, [llength [split $text "\n"]] lines"
    }
}

# ==============================================================================
# Verdict
# ==============================================================================

if {$failures} {
    puts "views_check: $failures failed"
    exit 1
}
puts "views_check: all passed"
