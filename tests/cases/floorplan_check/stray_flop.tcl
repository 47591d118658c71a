# ==============================================================================
# stray_flop.tcl                Tied-off flop without the spare prefix
# ==============================================================================

# Copies the database CASE_IN to CASE_OUT with one spare group and a second
# flop on its tie net named without the prefix. The floorplan check must
# fail that flop in the scan chain and scan enable items.
read_db $::env(CASE_IN)
set db    [ord::get_db]
set block [ord::get_db_block]
set core  [$block getCoreArea]

set zero [odb::dbNet_create $block spare_g0_zero]
set tie  [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] spare_g0_tielo]
[$tie findITerm L] connect $zero
set added [list $tie]
foreach name {spare_g0_flop stray_g0_flop} {
    set flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_L] $name]
    foreach pin {CLK D SI SE} {
        [$flop findITerm $pin] connect $zero
    }
    lappend added $flop
}

foreach inst $added {
    $inst setLocation [$core xMin] [$core yMin]
    $inst setPlacementStatus PLACED
}

write_db $::env(CASE_OUT)
