# expect: SE is scan_en through 1 inverters
# The SE pin of one control flop behind an inverter on the scan_en net
foreach inst [$block getInsts] {
    if {[string match u_csr.* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} break
}
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] shift_select_case_inv]
set inverted [odb::dbNet_create $block shift_select_case_net]
[$inverter findITerm A] connect [[$inst findITerm SE] getNet]
[$inverter findITerm Y] connect $inverted
[$inst findITerm SE] connect $inverted
