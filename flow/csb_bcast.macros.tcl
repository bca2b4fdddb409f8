# Mirror macro b holds bank b, so the macros take the corners of their banks'
# quadrants: 0 north-west, 1 north-east, 2 south-west, 3 south-east. Each is
# set in from its side by a quarter of the core width, which leaves a column of
# rows at the west and east edges for the change inputs and the ring station,
# and faces its pins into the centre, where the scanner, packer and framer sit.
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
set right [expr {double([$core xMax]) / $dbu}]
set bottom [expr {double([$core yMin]) / $dbu}]
set top [expr {double([$core yMax]) / $dbu}]
set inset [expr {($right - $left) / 4}]
set master [[$block findInst [lindex $macros 0]] getMaster]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]

set west [expr {$left + $inset}]
set east [expr {$right - $inset - $macro_width}]
set north [expr {$top - $macro_height}]
place_macro -macro_name [lindex $macros 0] -location [list $west $north] -orientation MY
place_macro -macro_name [lindex $macros 1] -location [list $east $north] -orientation R0
place_macro -macro_name [lindex $macros 2] -location [list $west $bottom] -orientation MY
place_macro -macro_name [lindex $macros 3] -location [list $east $bottom] -orientation R0
