# expect: in the table
# A spare cell one site off its place in the table
set inst [$block findInst spare_g2_xnor2]
set status [$inst getPlacementStatus]
$inst setDoNotTouch 0
$inst setPlacementStatus PLACED
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + 54}] $y
$inst setPlacementStatus $status
$inst setDoNotTouch 1
