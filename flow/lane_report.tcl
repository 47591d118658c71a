# ==============================================================================
# lane_report.tcl               Per-lane clock insertion, skew and data offset
# ==============================================================================
# One corner a session: CORNERS=slow or CORNERS=fast. LANE_ODB names the
# database, LANE_SPEF its extracted parasitics (else a placement estimate).
# Skew compares late arrivals only, and the offset takes the late clock with
# the late data edge and the early clock with the early one.

source [file join [file dirname [info script]] setup.tcl]

set odb_file $::env(LANE_ODB)
set corner   [lindex $corners 0]
read_db $odb_file
set ::clock_tree_built 1
source $func_sdc
if {[info exists ::env(LANE_SPEF)] && $::env(LANE_SPEF) ne ""} {
    read_spef $::env(LANE_SPEF)
} else {
    set_parasitics
    estimate_parasitics -placement
}

# ==============================================================================
# Limits
# ==============================================================================

set insertion_limit 150.0
set skew_limit      25.0
set offset_limit    100.0
set input_max       990.0
set input_min       260.0

# ==============================================================================
# Lanes
# ==============================================================================

# Capture flops of a port: its net's loads, through buffers and inverters
proc capture_pins {port} {
    set found {}
    set nets [list [get_nets $port]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
            set cell [get_cells -of_objects $pin]
            if {[llength [get_pins -quiet -of_objects $cell -filter "is_clock==1"]]} {
                lappend found $pin
            } else {
                foreach output [get_pins -of_objects $cell -filter "direction==output"] {
                    lappend nets [get_nets -of_objects $output]
                }
            }
        }
    }
    return $found
}

set failures 0
puts [format "%-6s %-6s %6s %10s %10s %9s %9s %10s  %s" lane corner flops "ins max" "ins min" skew offset "worst bit" result]
foreach lane {0 1 2 3} {
    set endpoints {}
    foreach port [get_ports "lane${lane}_*"] {
        lappend endpoints {*}[capture_pins [get_full_name $port]]
    }
    set insertion_max -1e9
    set insertion_min 1e9
    set offset 0.0
    set worst_bit ""
    set flops 0
    foreach data_pin $endpoints {
        set cell [get_cells -of_objects $data_pin]
        set clock_pin [get_pins -of_objects $cell -filter "is_clock==1"]
        set late  [get_property $clock_pin arrival_max_rise]
        set early [get_property $clock_pin arrival_min_rise]
        set data_late  [expr {[get_property $data_pin arrival_max_rise] - $input_max}]
        set data_early [expr {[get_property $data_pin arrival_min_rise] - $input_min}]
        set insertion_max [expr {max($insertion_max, $late)}]
        set insertion_min [expr {min($insertion_min, $late)}]
        set bit_offset [expr {max(abs($late - $data_late), abs($early - $data_early))}]
        if {$bit_offset > $offset} {
            set offset $bit_offset
            set worst_bit [get_full_name $data_pin]
        }
        incr flops
    }
    set skew [expr {$insertion_max - $insertion_min}]
    set ok [expr {$flops > 0 && $insertion_max <= $insertion_limit && $skew <= $skew_limit && $offset <= $offset_limit}]
    if {!$ok} { incr failures }
    puts [format "%-6s %-6s %6d %10.1f %10.1f %9.1f %9.1f %10s  %s" rck$lane $corner $flops \
        $insertion_max $insertion_min $skew $offset [expr {$ok ? "met" : "MISSED"}] $worst_bit]
}
puts [format "limits: insertion %.0f ps, skew %.0f ps, offset %.0f ps" $insertion_limit $skew_limit $offset_limit]
if {$failures} {
    puts "lane_report: $failures lanes missed"
    exit 1
}
puts "lane_report: all lanes met"
