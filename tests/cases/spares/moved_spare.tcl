# expect: in the table
# A spare cell one site off its place in the table
set inst [$block findInst spare_g2_xnor2]
$inst setDoNotTouch 0
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + 54}] $y
$inst setDoNotTouch 1
