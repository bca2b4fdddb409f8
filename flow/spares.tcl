source flow/libs.tcl
read_db $::env(RESULTS_DIR)/scan.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# kinds and masters of a group, the tie cell first
lassign $::env(TIELO_CELL_AND_PORT) tie_cell tie_port
set kinds [list tie $tie_cell]
foreach entry $::env(SPARE_CELLS) {
    lassign [split $entry :] kind cell
    lappend kinds $kind $cell
}
set group_width 0
dict for {kind cell} $kinds {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
        error "spare cell $cell is not in the libraries"
    }
    incr group_width [$master getWidth]
}

# keep-outs: every macro or partition grown by its halo, and at the top the
# channels between two of them, narrower than SPARE_CHANNEL_WIDTH
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set blocks {}
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        set box [$inst getBBox]
        lappend blocks [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
            [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
    }
}
set channel [expr {round($::env(SPARE_CHANNEL_WIDTH) * $dbu)}]
set keepouts $blocks
foreach first $blocks {
    foreach second $blocks {
        lassign $first ax0 ay0 ax1 ay1
        lassign $second bx0 by0 bx1 by1
        set low [expr {max($ay0, $by0)}]
        set high [expr {min($ay1, $by1)}]
        if {$low < $high && $bx0 >= $ax1 && $bx0 - $ax1 <= $channel} {
            lappend keepouts [list $ax1 $low $bx0 $high]
        }
        set low [expr {max($ax0, $bx0)}]
        set high [expr {min($ax1, $bx1)}]
        if {$low < $high && $by0 >= $ay1 && $by0 - $ay1 <= $channel} {
            lappend keepouts [list $low $ay1 $high $by0]
        }
    }
}

proc overlaps {x0 y0 x1 y1 boxes} {
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
            return 1
        }
    }
    return 0
}

# cells already placed, such as taps, by row
set rows {}
foreach row [$block getRows] {
    lappend rows [list [lindex [$row getOrigin] 1] $row]
}
set rows [lsort -integer -index 0 $rows]
set occupied [dict create]
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [$inst isBlock]} continue
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

# One group stands in a single row, centred on its grid point, with its cells
# left to right in the order of SPARE_CELLS, stepping over any tap in the way.
# A point without a row within a quarter pitch, as over a macro, gets none.
proc place_group {row x0} {
    upvar db db kinds kinds occupied occupied
    set y [lindex [$row getOrigin] 1]
    set site [[$row getSite] getWidth]
    set row_box [$row getBBox]
    set taken [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}]
    set x [expr {[$row_box xMin] + (($x0 - [$row_box xMin]) / $site) * $site}]
    set places {}
    dict for {kind cell} $kinds {
        set width [[$db findMaster $cell] getWidth]
        foreach span [lsort -integer -index 0 $taken] {
            lassign $span left right
            if {$x < $right && $left < $x + $width} {
                set x [expr {$right + (($site - ($right - [$row_box xMin]) % $site) % $site)}]
            }
        }
        if {$x + $width > [$row_box xMax]} {
            return {}
        }
        lappend places $kind $cell $x
        incr x $width
    }
    return $places
}

set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set height [[[lindex $rows 0 1] getSite] getHeight]
set group 0
set skipped 0
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
        set x0 [expr {$x - $group_width / 2}]
        set row_y [expr {$y - $height / 2}]
        set nearest ""
        foreach entry $rows {
            lassign $entry origin row
            set row_box [$row getBBox]
            if {$x0 < [$row_box xMin] || $x0 >= [$row_box xMax]} continue
            if {$nearest eq "" || abs($origin - $row_y) < $best} {
                set nearest $row
                set best [expr {abs($origin - $row_y)}]
            }
        }
        if {$nearest eq "" || $best > $pitch / 4} {
            incr skipped
            continue
        }
        set row_y [lindex [$nearest getOrigin] 1]
        set places [place_group $nearest $x0]
        if {$places eq ""} {
            incr skipped
            continue
        }
        set left [lindex $places 2]
        set right [expr {[lindex $places end] + [[$db findMaster [lindex $places end-1]] getWidth]}]
        if {[overlaps $left $row_y $right [expr {$row_y + $height}] $keepouts]} {
            incr skipped
            continue
        }

        # cells, each input on the group's tie cell and every output open; the
        # net takes a name of its own, since a netlist reader refuses a net
        # and a cell of one name
        set net [odb::dbNet_create $block spare_${group}_low]
        foreach {kind cell x_place} $places {
            set inst [odb::dbInst_create $block [$db findMaster $cell] spare_${group}_$kind]
            $inst setOrient [$nearest getOrient]
            $inst setLocation $x_place $row_y
            $inst setPlacementStatus FIRM
            if {$kind eq "tie"} {
                [$inst findITerm $tie_port] connect $net
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $net
                }
            }
        }
        dict lappend occupied $row_y [list $left $right]
        incr group
    }
}
puts "spare groups $group of [dict size $kinds] cells, grid points left out $skipped"

# No repair may size, buffer or remove them.
set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets spare_*_low]

global_connect
write_db $::env(RESULTS_DIR)/spares.odb
write_def $::env(RESULTS_DIR)/spares.def
