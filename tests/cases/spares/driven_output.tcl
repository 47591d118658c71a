# expect: spare_g1_inv_x1/Y drives
# A spare output wired to a net
set inst [$block findInst spare_g1_inv_x1]
$inst setDoNotTouch 0
[$inst findITerm Y] connect [odb::dbNet_create $block spare_case_net]
$inst setDoNotTouch 1
