# ==============================================================================
# spare_flop.tcl                Spare groups for the floorplan check
# ==============================================================================

# Copies the database CASE_IN to CASE_OUT with two spare groups added, each a
# tie-low cell and a scan flop with CLK, D, SI and SE on the tie net. The
# floorplan check must pass and count both flops as spares.
read_db $::env(CASE_IN)
set db    [ord::get_db]
set block [ord::get_db_block]
set core  [$block getCoreArea]

foreach group {g0 g1} {
    set zero [odb::dbNet_create $block spare_${group}_zero]
    set tie  [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] spare_${group}_tielo]
    set flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_L] spare_${group}_flop]
    [$tie findITerm L] connect $zero
    foreach pin {CLK D SI SE} {
        [$flop findITerm $pin] connect $zero
    }

    # Overlap is of no concern to the check, only the placement status
    foreach inst [list $tie $flop] {
        $inst setLocation [$core xMin] [$core yMin]
        $inst setPlacementStatus PLACED
    }
}

write_db $::env(CASE_OUT)
