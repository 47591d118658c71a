# ==============================================================================
# cut_scan_enable.tcl           Scan flop off scan_en for the floorplan check
# ==============================================================================

# Copies the database BAD_IN to BAD_OUT with one scan flop's SE pin moved
# from scan_en to a net of its own, so that the floorplan check must fail
read_db $::env(BAD_IN)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} break
}
set enable [$inst findITerm SE]
$enable disconnect
$enable connect [odb::dbNet_create $block bad_scan_enable]

write_db $::env(BAD_OUT)
