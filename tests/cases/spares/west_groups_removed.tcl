# expect: row points lie beyond
# Every group whose tie cell lies in the west fifth of the core is removed
set core [$block getCoreArea]
set limit [expr {[$core xMin] + ([$core xMax] - [$core xMin]) / 5}]
set removed {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_g(\d+)_tielo$} [$inst getName] -> group]} continue
    if {[lindex [$inst getLocation] 0] < $limit} { lappend removed $group }
}
foreach group $removed {
    [$block findNet spare_g${group}_zero] setDoNotTouch 0
}
foreach inst [$block getInsts] {
    if {![regexp {^spare_g(\d+)_} [$inst getName] -> group] || $group ni $removed} continue
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
}
puts "case: [llength $removed] groups removed"
