# ==============================================================================
# wire_on_m8.tcl                Signal wire on M8 for the final check
# ==============================================================================

# Copies the database BAD_IN to BAD_OUT with one new signal net routed on M8,
# above the M7 limit, so that the final check must fail on it
read_db $::env(BAD_IN)
set block [ord::get_db_block]
set core  [$block getCoreArea]

set net [odb::dbNet_create $block bad_wire_on_m8]
$net setSigType SIGNAL
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[$block getTech] findLayer M8] ROUTED
$encoder addPoint [$core xMin] [$core yMin]
$encoder addPoint [expr {[$core xMin] + 20000}] [$core yMin]
$encoder end

write_db $::env(BAD_OUT)
