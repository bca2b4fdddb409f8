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

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set banks {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        csb_bank { lappend banks [$inst getName] }
        csb_bcast { set bcast [$inst getName] }
    }
}
set banks [lsort $banks]
set bank_master [[$block findInst [lindex $banks 0]] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set bcast_master [[$block findInst $bcast] getMaster]
set bcast_width [expr {double([$bcast_master getWidth]) / $dbu}]
set bcast_height [expr {double([$bcast_master getHeight]) / $dbu}]

# The height stacks, from the south: the port register strip of pipes 2 and 3,
# banks 2 and 3, the band that holds the broadcaster with a channel above and
# below it, banks 0 and 1, and the strip of pipes 0 and 1. The width follows
# from the aspect ratio. The bank columns stand a spine apart in the middle,
# and the rest of the width lies in columns at the west and east edges.
set site 0.054
set row 0.270
set strip $::env(TOP_STRIP)
set channel $::env(TOP_CHANNEL)
set spine $::env(TOP_SPINE)
set margin $::env(CORE_MARGIN)
set height [expr {2 * $strip + 2 * $bank_height + $bcast_height + 2 * $channel}]
set height [expr {2 * $row * ceil($height / (2 * $row))}]
set width [expr {2 * $site * ceil($height / $::env(CORE_ASPECT_RATIO) / (2 * $site))}]
set edge [expr {$site * floor(($width - 2 * $bank_width - $spine) / (2 * $site))}]
if {$edge < 0} {
    error "the two bank columns do not fit in a core $width um wide"
}
initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts [format "core %.3f x %.3f um, edge columns %.3f um" $width $height $edge]

# partitions, banks 2 and 3 mirrored about the x-axis so that all four face
# the band with their event and change pins
set west [expr {$margin + $edge}]
set east [expr {$margin + $width - $edge - $bank_width}]
set north [expr {$margin + $height - $strip - $bank_height}]
set south [expr {$margin + $strip}]
set places [list \
    [list $west $north R0] [list $east $north R0] \
    [list $west $south MX] [list $east $south MX]]
foreach bank $banks place $places {
    lassign $place x y orientation
    place_macro -macro_name $bank -location [list $x $y] -orientation $orientation
}
set x [expr {$margin + ($width - $bcast_width) / 2}]
set y [expr {$south + $bank_height + $channel}]
place_macro -macro_name $bcast -location [list $x $y] -orientation R0

# ports, each pipe over its own bank, ring and scan on the west edge, core
# clock and reset in the middle of the south edge
source flow/pins.tcl
set die_width [expr {$width + 2 * $margin}]
set spans [dict create \
    0 [list north [expr {$west / $die_width}] [expr {($west + $bank_width) / $die_width}]] \
    1 [list north [expr {$east / $die_width}] [expr {($east + $bank_width) / $die_width}]] \
    2 [list south [expr {$west / $die_width}] [expr {($west + $bank_width) / $die_width}]] \
    3 [list south [expr {$east / $die_width}] [expr {($east + $bank_width) / $die_width}]]]
dict for {pipe span} $spans {
    set ports [list enq${pipe}_valid {*}[bus enq${pipe}_queue 12] {*}[bus enq${pipe}_delta 12]]
    lappend ports enq${pipe}_credit enq${pipe}_ready
    lappend ports deq${pipe}_valid {*}[bus deq${pipe}_queue 10] {*}[bus deq${pipe}_delta 12]
    lappend ports deq${pipe}_credit deq${pipe}_ready
    lappend ports upd${pipe}_valid {*}[bus upd${pipe}_flit 128]
    lassign $span side from to
    place_edge $side M5 $ports $from $to
}
place_edge south M5 {clk rst_n} 0.48 0.52

set ports [list ring_in_valid {*}[bus ring_in_data 64] ring_clk ring_rst_n]
lappend ports ring_out_valid {*}[bus ring_out_data 64]
lappend ports scan_en {*}[bus scan_in 80] {*}[bus scan_out 80]
place_edge west M4 $ports 0.05 0.95

# The chip keeps a third of the M7 tracks over the whole outline for its own
# buses, as vertical stripes at an even pitch.
set layer [[ord::get_db_tech] findLayer M7]
set die [$block getDieArea]
set stripe [expr {round($::env(M7_RESERVED_WIDTH) * $dbu)}]
set pitch [expr {round($::env(M7_RESERVED_PITCH) * $dbu)}]
for {set x [expr {([$die dx] % $pitch) / 2}]} {$x + $stripe <= [$die xMax]} {incr x $pitch} {
    odb::dbObstruction_create $block $layer $x [$die yMin] [expr {$x + $stripe}] [$die yMax]
}

# taps
tapcell -distance $::env(TAPCELL_DISTANCE) \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y)

write_pin_order $::env(RESULTS_DIR)/pin_order.txt
write_db $::env(RESULTS_DIR)/floorplan.odb
write_def $::env(RESULTS_DIR)/floorplan.def
