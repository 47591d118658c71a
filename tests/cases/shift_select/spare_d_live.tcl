# expect: and D not tied
# The D pin of one spare flop, whose SE is tied, moved to a functional net
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} break
}
foreach live [$block getInsts] {
    if {[string match u_csr.* [$live getName]] && [string match SDFH* [[$live getMaster] getName]]} break
}
set tie [[$inst findITerm D] getNet]
$inst setDoNotTouch 0
$tie setDoNotTouch 0
[$inst findITerm D] connect [[$live findITerm D] getNet]
