read_lef $::env(TECH_LEF)
foreach file [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $file
}
source flow/libs.tcl
read_verilog $::env(RESULTS_DIR)/synth.v
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(LAYOUT_SETUP)

# Core from the synthesized area. Each flip-flop is counted at the size of the
# scan twin that replaces it after the floorplan, so the utilization holds
# once the chains are in.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regsub {^DFFHQN} [$master getName] SDFH twin] && ![regexp {\.stage1\\?\[} [$inst getName]]} {
        set master [$db findMaster $twin]
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_area [expr {$area * 100.0 / $::env(CORE_UTILIZATION)}]
set aspect $::env(CORE_ASPECT_RATIO)

# Width and height are whole pairs of sites and rows, so the block keeps its row
# pattern when it is mirrored at the top. A level whose outline is fixed at the
# top gives its core as CORE_WIDTH and CORE_HEIGHT instead.
set site 0.054
set row 0.270
if {[info exists ::env(CORE_WIDTH)]} {
    set width $::env(CORE_WIDTH)
    set height $::env(CORE_HEIGHT)
} else {
    set width [expr {2 * $site * ceil(sqrt($core_area / $aspect) / (2 * $site))}]
    set height [expr {2 * $row * ceil($width * $aspect / (2 * $row))}]
}
set margin $::env(CORE_MARGIN)
initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts [format "core %.3f x %.3f um for %.1f um2 of scanned cells and macros, %.1f%% of it" $width $height $area \
    [expr {100.0 * $area / ($width * $height)}]]

source $::env(MACRO_PLACEMENT_TCL)
source flow/pins.tcl
source $::env(IO_CONSTRAINTS)

# taps
tapcell -distance $::env(TAPCELL_DISTANCE) \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y)

write_pin_order $::env(RESULTS_DIR)/pin_order.txt
write_db $::env(RESULTS_DIR)/floorplan.odb
write_def $::env(RESULTS_DIR)/floorplan.def
