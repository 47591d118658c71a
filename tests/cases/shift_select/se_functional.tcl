# expect: SE not from scan_en
# The SE pin of one control flop moved to the net of its own D pin
foreach inst [$block getInsts] {
    if {[string match u_csr.* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} break
}
[$inst findITerm SE] connect [[$inst findITerm D] getNet]
