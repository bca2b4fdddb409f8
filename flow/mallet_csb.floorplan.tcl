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
# from the aspect ratio. The bank columns stand a spine apart in the middle.
# The east column only needs room for the change inputs on the east edge of
# the broadcaster, and the rest of the width goes to the west column, which
# holds ring station 0 and the ring and scan wiring of the west edge.
set site 0.054
set row 0.270
set strip $::env(TOP_STRIP)
set channel $::env(TOP_CHANNEL)
set spine $::env(TOP_SPINE)
set east_column $::env(TOP_EAST_COLUMN)
set margin $::env(CORE_MARGIN)
set height [expr {2 * $strip + 2 * $bank_height + $bcast_height + 2 * $channel}]
set height [expr {2 * $row * ceil($height / (2 * $row))}]
set width [expr {2 * $site * ceil($height / $::env(CORE_ASPECT_RATIO) / (2 * $site))}]
set west_column [expr {$width - 2 * $bank_width - $spine - $east_column}]
if {$west_column < 0} {
    error "the two bank columns do not fit in a core $width um wide"
}
initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts [format "core %.3f x %.3f um, west column %.3f um, east column %.3f um" $width $height $west_column $east_column]

# partitions, banks 2 and 3 mirrored about the x-axis so that all four face
# the band with their event and change pins
set west [expr {$margin + $west_column}]
set east [expr {$margin + $width - $east_column - $bank_width}]
set north [expr {$margin + $height - $strip - $bank_height}]
set south [expr {$margin + $strip}]
set places [list \
    [list $west $north R0] [list $east $north R0] \
    [list $west $south MX] [list $east $south MX]]
foreach bank $banks place $places {
    lassign $place x y orientation
    place_macro -macro_name $bank -location [list $x $y] -orientation $orientation
}

# The broadcaster stands in the band under bank 1, flush with the east edge of
# the bank column, so that the band is open from the west column to the spine.
# The ring hops between the west edges of banks 0 and 2 and the spine edges of
# banks 1 and 3 cross there, where a broadcaster in the middle of the band
# left them only the channels above and below it.
#
# It sits one row below the middle of the band. In the middle its bottom edge
# covered most of a row of global routing cells, which left that row two M2
# tracks, and the clock leaf into the broadcaster's clock pin overflowed them.
set x [expr {$east + $bank_width - $bcast_width}]
set y [expr {$south + $bank_height + $channel - $row}]
place_macro -macro_name $bcast -location [list $x $y] -orientation R0

# ports, each pipe over its own bank and within its half of the edge, ring
# and scan on the west edge, core clock and reset at the foot of the spine
source flow/pins.tcl
set die_width [expr {$width + 2 * $margin}]
set west_span [list [expr {$west / $die_width}] [expr {min(($west + $bank_width) / $die_width, 0.5)}]]
set east_span [list [expr {max($east / $die_width, 0.5)}] [expr {($east + $bank_width) / $die_width}]]
set spans [dict create 0 [list north {*}$west_span] 1 [list north {*}$east_span] \
    2 [list south {*}$west_span] 3 [list south {*}$east_span]]
dict for {pipe span} $spans {
    set ports [list enq${pipe}_valid {*}[bus enq${pipe}_queue 12] {*}[bus enq${pipe}_delta 12]]
    lappend ports enq${pipe}_credit enq${pipe}_ready
    lappend ports deq${pipe}_valid {*}[bus deq${pipe}_queue 10] {*}[bus deq${pipe}_delta 12]
    lappend ports deq${pipe}_credit deq${pipe}_ready
    lappend ports upd${pipe}_valid {*}[bus upd${pipe}_flit 128]
    lassign $span side from to
    place_edge $side M5 $ports $from $to
}
set spine_middle [expr {($west + $bank_width + $spine / 2) / $die_width}]
place_edge south M5 {clk rst_n} [expr {$spine_middle - 0.02}] [expr {$spine_middle + 0.02}]

# On the west edge each ring and scan group stands level with the partition
# pins that it feeds, so that its wires run straight in. Ring station 0 sits
# between the ring inputs and bank 0. Banks 1 and 3 have their ring and scan
# pins on the spine, so their scan ports sit level with the strips, along
# which the wires run east. The top's own chains take the rest of the band.
proc pin_rows {inst patterns} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set rows {}
    foreach iterm [[$block findInst $inst] getITerms] {
        set name [[$iterm getMTerm] getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lassign [$iterm getAvgXY] found x y
                lappend rows [expr {double($y) / $dbu}]
            }
        }
    }
    return [list [tcl::mathfunc::min {*}$rows] [tcl::mathfunc::max {*}$rows]]
}

proc chain_ports {first last} {
    set ports {}
    for {set chain $first} {$chain <= $last} {incr chain} {
        lappend ports "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    return $ports
}

set die_height [expr {$height + 2 * $margin}]
proc place_west {ports rows} {
    lassign $rows bottom top
    place_edge west M4 $ports [expr {$bottom / $::die_height}] [expr {$top / $::die_height}]
}

# west edge, from south to north
set bank0 [lindex $banks 0]
set bank2 [lindex $banks 2]
set band_bottom [expr {$south + $bank_height}]
set ring_out [pin_rows $bcast {ring_out*}]
set bcast_scan [pin_rows $bcast {scan_*}]
place_west [chain_ports 42 55] [list $margin $south]
place_west [chain_ports 28 41] [pin_rows $bank2 {scan_*}]
place_west [list {*}[chain_ports 64 71] scan_en] [list $band_bottom [lindex $ring_out 0]]
place_west [list ring_out_valid {*}[bus ring_out_data 64]] $ring_out
place_west [chain_ports 56 63] $bcast_scan
place_west [chain_ports 72 79] [list [lindex $bcast_scan 1] $north]
place_west [list ring_in_valid {*}[bus ring_in_data 64] ring_clk ring_rst_n] [pin_rows $bank0 {ring_in* ring_clk ring_rst_n}]
place_west [chain_ports 0 13] [pin_rows $bank0 {scan_*}]
place_west [chain_ports 14 27] [list [expr {$north + $bank_height}] [expr {$margin + $height}]]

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
