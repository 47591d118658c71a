# ==============================================================================
# pins.tcl                      Pin order and sides
# ==============================================================================

# Pins snap to the nearest track, which is expected here
suppress_message PPL 70

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Pins in order from south to north (west and east) or from west to east
# (south and north), centred on a point of the core, a fixed pitch apart.
proc place_row {pins edge centre pitch {layers M4}} {
    set count [llength $pins]
    set first [expr {$centre - ($count - 1) / 2.0 * $pitch}]
    set index 0
    foreach pin $pins {
        set offset [expr {$first + $index * $pitch}]
        set layer  [lindex $layers [expr {$index % [llength $layers]}]]
        switch $edge {
            west  { set location [list 0.0 [expr {$::margin + $offset}]] }
            east  { set location [list $::die_width [expr {$::margin + $offset}]] }
            south { set location [list [expr {$::margin + $offset}] 0.0] }
            north { set location [list [expr {$::margin + $offset}] $::die_height] }
        }
        set size [expr {$edge in {west east} ? {0.192 0.032} : {0.032 0.192}}]
        place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

# ==============================================================================
# West edge
# ==============================================================================

# Lane N's 130 pins span its lane buffers, rckN at the middle
foreach lane {0 1 2 3} {
    set data  [bus lane${lane}_data 128]
    set pins  [concat [lrange $data 0 63] lane${lane}_valid rck$lane [lrange $data 64 end]]
    set centre [expr {[lane_buffer_bottom $lane] + $lb_height / 2.0}]
    set pitch [expr {$lb_height / [llength $pins]}]
    place_row $pins west [expr {$centre - 0.5 * $pitch}] $pitch
}

set request_pins [concat \
    mrq0_valid mrq0_ready [bus mrq0_addr 32] \
    mclk rst_mem_n \
    mrq1_valid mrq1_ready [bus mrq1_addr 32]]
place_row $request_pins west [expr {$middle + 0.144}] 0.288

# ==============================================================================
# East edge
# ==============================================================================

# Host data is split by band, so each activation word enters at the height
# of its macro. Request and response bits alternate on M4 and M6.
foreach band {0 1 2 3} {
    set pins {}
    for {set bit [expr {128 * $band}]} {$bit < 128 * ($band + 1)} {incr bit} {
        lappend pins "hreq_data\[$bit\]" "hrsp_data\[$bit\]"
    }
    set centre [expr {[lindex $band_bottom $band] + $am_height / 2.0}]
    place_row $pins east $centre [expr {$am_height / [llength $pins]}] {M4 M6}
}

set host_pins [concat \
    hreq_valid hreq_ready [bus hreq_kind 2] [bus hreq_addr 16] \
    clk_core rst_core_n \
    hrsp_valid hrsp_ready [bus hrsp_kind 2] [bus hrsp_tag 8] hrsp_last]
place_row $host_pins east [expr {$middle + 0.288 * 10}] 0.288

# ==============================================================================
# South and north edges
# ==============================================================================

# Scan inputs south and outputs north, at the x of their chain's flops: lane
# chains near the west edge, the mclk chain beside them, core chains in five
# vertical stripes
set chain_x {}
foreach chain {0 1 2 3} {
    lappend chain_x [expr {1.0 + 1.44 * $chain}]
}
lappend chain_x [expr {$lane_strip + $lb_width + 2.0}]
foreach stripe {0 1 2 3 4} {
    lappend chain_x [expr {($stripe + 0.5) * $core_width / 5.0}]
}

for {set chain 0} {$chain < 10} {incr chain} {
    place_row [list "scan_in\[$chain\]"]  south [lindex $chain_x $chain] 1.0 M5
    place_row [list "scan_out\[$chain\]"] north [lindex $chain_x $chain] 1.0 M5
}
place_row scan_en south [expr {$core_width / 2.0 + 2.0}] 1.0 M5

set unplaced {}
foreach bterm [$block getBTerms] {
    if {![llength [$bterm getBPins]] || [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "pins: not placed: $unplaced"
}
