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

# A vertical track of M3 or M5 that runs within 12 nm inside the pin edge of
# a macro draws the router's vias on the pins into the macro's own M4 supply
# rails 48 nm inside the edge, where they break spacing. Each macro is
# therefore moved west until the nearest track of both layers lies 12 to 20 nm
# outside the edge.
set tech [ord::get_db_tech]
set grids {}
foreach layer {M3 M5} {
    lappend grids [[$block findTrackGrid [$tech findLayer $layer]] getGridPatternX 0]
}
set x [expr {$left + $column - $macro_width}]
foreach macro $macros {
    set edge [expr {round($x * $dbu)}]
    while {1} {
        set clear 1
        foreach grid $grids {
            lassign $grid origin count step
            set gap [expr {($edge - $origin) % $step}]
            if {$gap < 12 || $gap > 20} {
                set clear 0
            }
        }
        if {$clear} break
        incr edge -1
    }
    place_macro -macro_name $macro -location [list [expr {double($edge) / $dbu}] [expr {$top - $macro_height}]] -orientation R0
    set x [expr {$x + $column}]
}
