# ==============================================================================
# views.tcl                     Hand-off views for one corner
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

# One corner a session, because a view written with several corners loaded
# takes the slow clock-to-output at the fast corner too
if {[llength $corners] != 1} {
    error "views: run with CORNERS set to one corner"
}
set corner [lindex $corners 0]
set views $build/views
file mkdir $views

read_db $build/6_final.odb
read_spef $build/6_final.spef

# The timing model must not count the port driver into every arc, so the
# SDC's driving cells are skipped while it is read for the views
rename set_driving_cell set_driving_cell_in_sdc
proc set_driving_cell {args} {}
read_constraints 1
rename set_driving_cell {}
rename set_driving_cell_in_sdc set_driving_cell

write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib

if {$corner ne "slow"} {
    exit
}

# ==============================================================================
# Layout views
# ==============================================================================

write_abstract_lef -bloat_occupied_layers $views/$design.lef
file copy -force $build/6_final.gds $views/$design.gds

# The kit's extraction rules hold a single corner, so one SPEF serves SS and FF
file copy -force $build/6_final.spef $views/$design.nominal.spef

# ==============================================================================
# Netlist
# ==============================================================================

# Taps, fillers and decaps are physical only and stay out of the netlist
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP" || [string match ENDCAP* [$master getType]]} {
            lappend physical_cells [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_cells $views/$design.v

# ==============================================================================
# Pin table
# ==============================================================================

# Clocks by port, from the written SDC of both modes. The resets carry port
# delays in shift mode only, against the clock of the domain they clear.
set port_clocks {}
foreach mode {func shift} {
    set handle [open $views/$design.$mode.sdc]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^create_clock -name (\S+) .*\[get_ports \{([^\}]+)\}\]$} $line -> clock port]
            || [regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].* \[get_ports \{([^\}]+)\}\]$} $line -> clock port]} {
            if {![dict exists $port_clocks $port] || $clock ni [dict get $port_clocks $port]} {
                dict lappend port_clocks $port $clock
            }
        }
    }
    close $handle
}

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]

# One row a pin shape, so each supply strap has a row of its own. A shape on
# no die edge lies over the core.
set rows {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set clocks [expr {[dict exists $port_clocks $name] ? [lsort [dict get $port_clocks $name]] : ""}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box xMin] == [$die xMin]} {
                set side west
                set along [$box yMin]
            } elseif {[$box xMax] == [$die xMax]} {
                set side east
                set along [$box yMin]
            } elseif {[$box yMin] == [$die yMin]} {
                set side south
                set along [$box xMin]
            } elseif {[$box yMax] == [$die yMax]} {
                set side north
                set along [$box xMin]
            } else {
                set side core
                set along [$box xMin]
            }
            set x [expr {(([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]) / $dbu}]
            set y [expr {(([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]) / $dbu}]
            lappend rows [list [lsearch {west south east north core} $side] $along \
                [format "%s,%s,%s,%s,%.3f,%.3f,%s" $name [string tolower [$bterm getIoType]] \
                    $side [[$box getTechLayer] getName] $x $y $clocks]]
        }
    }
}

set handle [open $views/$design.pins.csv w]
puts $handle "# toadfish_gemv pins from 6_final.odb, written by flow/views.tcl"
puts $handle "name,direction,side,layer,x_um,y_um,clock"
foreach row [lsort -integer -index 0 [lsort -integer -index 1 $rows]] {
    puts $handle [lindex $row 2]
}
close $handle
