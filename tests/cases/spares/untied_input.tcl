# expect: spare_g0_nand2/A is not tied
# A spare input taken off its tie cell
set inst [$block findInst spare_g0_nand2]
set net  [$block findNet spare_g0_zero]
$inst setDoNotTouch 0
$net setDoNotTouch 0
[$inst findITerm A] disconnect
$inst setDoNotTouch 1
$net setDoNotTouch 1
