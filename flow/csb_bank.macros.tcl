# Each lane owns one counter macro. The core is cut into four columns, lane 0
# in the west, and each macro stands in the north-east corner of its column
# with its pins facing west into the lane logic. The last macro is flush with
# the core edge, so no thin row is left beside it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macros {}
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        lappend macros [$inst getName]
    }
}
set macros [lsort $macros]

set core [$block getCoreArea]
set left [expr {double([$core xMin]) / $dbu}]
set top [expr {double([$core yMax]) / $dbu}]
set column [expr {double([$core dx]) / $dbu / [llength $macros]}]
set master [[$block findInst [lindex $macros 0]] getMaster]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]

set x [expr {$left + $column - $macro_width}]
foreach macro $macros {
    place_macro -macro_name $macro -location [list $x [expr {$top - $macro_height}]] -orientation R0
    set x [expr {$x + $column}]
}
