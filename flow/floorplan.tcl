# ==============================================================================
# floorplan.tcl                 Outline, macros, pins and taps
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_verilog $build/1_synth.v
link_design $design
set_parasitics
read_constraints

# ==============================================================================
# Scan flops
# ==============================================================================

# Swapped first, so the outline is sized with the scan flops in it
source $flow_dir/scan_swap.tcl

# ==============================================================================
# Outline
# ==============================================================================

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set margin 2.16
set aspect 1.5

proc um {value} { expr {round($value * $::dbu)} }
proc snap {value step} { expr {round(double($value) / $step) * $step} }
proc snap_up {value step} { expr {ceil(double($value) / $step - 1e-9) * $step} }
proc snap_down {value step} { expr {floor(double($value) / $step + 1e-9) * $step} }

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# The core is sized for the target utilization at placement, so the cell
# area is grown by what repair and taps add by then.
set utilization [expr {[info exists ::env(UTILIZATION)] ? $::env(UTILIZATION) : 52.0}]
set growth      [expr {[info exists ::env(PLACE_GROWTH)] ? $::env(PLACE_GROWTH) : 1.06}]
set core_area   [expr {($cell_area * $growth + $macro_area) / ($utilization / 100.0)}]

# Die height is 1.5 times its width, so core width w solves
# 1.5 w^2 + 0.5 (2 margin) w - area = 0 with core height 1.5 w + margin.
if {[info exists ::env(CORE_WIDTH)] && $::env(CORE_WIDTH) ne ""} {
    set core_width $::env(CORE_WIDTH)
} else {
    set core_width [expr {(-$margin + sqrt($margin * $margin + 4.0 * $aspect * $core_area)) / (2.0 * $aspect)}]
}
set core_width  [snap $core_width 0.432]
set core_height [expr {$aspect * ($core_width + 2 * $margin) - 2 * $margin}]

# Rows are 0.27 um and M4 tracks 0.048 um apart, so the core height is a
# multiple of 2.16 um. Macros flush with the top edge then have their pins
# on track.
set core_height [snap $core_height 2.16]

set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um, die %.3f x %.3f um (%.3f)" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height [expr {$die_height / $die_width}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# ==============================================================================
# Macros
# ==============================================================================

source $flow_dir/macros.tcl

# ==============================================================================
# Pins
# ==============================================================================

source $flow_dir/pins.tcl

# ==============================================================================
# Taps
# ==============================================================================

tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master  TAPCELL_ASAP7_75t_L \
    -halo_width_x 1.0 -halo_width_y 1.08

save_stage 2_1_floorplan
