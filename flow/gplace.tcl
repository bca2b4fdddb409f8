source flow/open.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The register file macros take every third M4 track along their pin edge for
# pins, so the wires into them crowd M6 there. Global placement keeps cells
# out of a strip in front of the pin edge, beyond the macro halo, so that the
# cells on those nets spread out from it. The blockage is soft, because the
# end caps of the rows lie in it and the hold buffers of the pins may still be
# placed there.
if {[info exists ::env(PIN_STRIP_MACROS)]} {
    set halo $::env(MACRO_ROWS_HALO_X)
    set width $::env(PIN_STRIP_WIDTH)
    set core [$block getCoreArea]
    foreach inst [$block getInsts] {
        if {![$inst isBlock] || ![string match $::env(PIN_STRIP_MACROS) [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        set pins 0
        set sum 0.0
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
                lassign [$iterm getAvgXY] found x y
                if {$found} {
                    set sum [expr {$sum + $x}]
                    incr pins
                }
            }
        }
        set left [expr {double([$box xMin]) / $dbu}]
        set right [expr {double([$box xMax]) / $dbu}]
        if {$sum / $pins < ([$box xMin] + [$box xMax]) / 2.0} {
            set x1 [expr {max(double([$core xMin]) / $dbu, $left - $halo - $width)}]
            set x2 [expr {$left - $halo}]
        } else {
            set x1 [expr {$right + $halo}]
            set x2 [expr {min(double([$core xMax]) / $dbu, $right + $halo + $width)}]
        }
        if {$x2 > $x1} {
            create_blockage -region [list $x1 [expr {double([$box yMin]) / $dbu}] $x2 [expr {double([$box yMax]) / $dbu}]] -soft
        }
    }
}

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# Scan chains are stitched by place. The flip-flops of each clock domain are
# taken row by row in a snake and cut into chains of equal length, each from
# its scan_in bit to its scan_out bit. The gated registers belong to the clock
# ahead of their gate.
#
# Over a register file macro only M6 runs horizontally. A snake across the
# whole core put 72 to 85 chain links over each of the bank's first three
# macros, and M6 overflowed there at global route. Where SCAN_BAND_MACROS is
# set, the snake therefore runs in bands that end at the east edge of each
# such macro, one band after the other, so that only the steps between bands
# cross a macro.
set clocks [dict create \
    [[$block findBTerm clk] getNet] $::env(SCAN_CORE_CHAINS) \
    [[$block findBTerm ring_clk] getNet] $::env(SCAN_RING_CHAINS)]

proc clock_root {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "GCLK"} {
            return [clock_root [[[$iterm getInst] findITerm CLK] getNet]]
        }
    }
    return $net
}

set edges {}
if {[info exists ::env(SCAN_BAND_MACROS)]} {
    foreach inst [$block getInsts] {
        if {[$inst isBlock] && [string match $::env(SCAN_BAND_MACROS) [[$inst getMaster] getName]]} {
            lappend edges [[$inst getBBox] xMax]
        }
    }
}
set edges [lsort -integer -unique $edges]

proc band_of {x} {
    set band 0
    foreach edge $::edges {
        if {$x >= $edge} {
            incr band
        }
    }
    return $band
}

# The registers behind one clock gate stay together in a chain, since a link
# between two branches of the tree needs hold buffers in shift mode and one
# inside a branch does not. Each gate's registers in one band count as one
# item at their mean place, and every other register as an item of its own.
set members [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    set root [clock_root $net]
    if {![dict exists $clocks $root]} {
        error "[$inst getName] is clocked by neither clk nor ring_clk"
    }
    set key [expr {$net eq $root ? $inst : [list $net [band_of [lindex [$inst getLocation] 0]]]}]
    dict lappend members $root $key $inst
}

set row [[[lindex [$block getRows] 0] getSite] getHeight]
set flops [dict create]
dict for {root groups} $members {
    set items [dict create]
    foreach {key inst} $groups {
        dict lappend items $key $inst
    }
    dict for {key insts} $items {
        set sum_x 0.0
        set sum_y 0.0
        set placed {}
        foreach inst $insts {
            lassign [$inst getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            lappend placed [list [expr {$y / $row}] $x $inst]
        }
        set count [llength $insts]
        set forward 1
        set previous ""
        set line {}
        set ordered {}
        foreach flop [lsort -integer -index 0 $placed] {
            lassign $flop index x inst
            if {$previous ne "" && $index != $previous} {
                set sorted [lsort -integer -index 0 $line]
                if {!$forward} {
                    set sorted [lreverse $sorted]
                }
                foreach entry $sorted {
                    lappend ordered [lindex $entry 1]
                }
                set forward [expr {!$forward}]
                set line {}
            }
            lappend line [list $x $inst]
            set previous $index
        }
        set sorted [lsort -integer -index 0 $line]
        if {!$forward} {
            set sorted [lreverse $sorted]
        }
        foreach entry $sorted {
            lappend ordered [lindex $entry 1]
        }
        dict lappend flops $root [list [expr {round($sum_y / $count)}] [expr {round($sum_x / $count)}] $ordered]
    }
}

dict for {root chains} $clocks {
    set bands [dict create]
    foreach flop [dict get $flops $root] {
        lassign $flop y x inst
        dict lappend bands [band_of $x] [list [expr {$y / $row}] $x $inst]
    }

    # Each band runs the other way up from the one before, so that the step
    # from one band to the next is short.
    set order {}
    set forward 1
    set upward 1
    foreach band [lsort -integer [dict keys $bands]] {
        set rows [dict create]
        foreach flop [dict get $bands $band] {
            lassign $flop index x inst
            dict lappend rows $index [list $x $inst]
        }
        set indices [lsort -integer [dict keys $rows]]
        if {!$upward} {
            set indices [lreverse $indices]
        }
        foreach index $indices {
            set sorted [lsort -integer -index 0 [dict get $rows $index]]
            if {!$forward} {
                set sorted [lreverse $sorted]
            }
            foreach flop $sorted {
                lappend order {*}[lindex $flop 1]
            }
            set forward [expr {!$forward}]
        }
        set upward [expr {!$upward}]
    }

    set count [llength $chains]
    set total [llength $order]
    set start 0
    for {set index 0} {$index < $count} {incr index} {
        set end [expr {($index + 1) * $total / $count}]
        set chain [lindex $chains $index]
        if {$end - $start > 500} {
            error "scan chain $chain would hold [expr {$end - $start}] flip-flops, over 500"
        }
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        foreach inst [lrange $order $start [expr {$end - 1}]] {
            [$inst findITerm SI] connect $net
            set net [[$inst findITerm QN] getNet]
        }

        # The RTL ties scan_out low. Move the port to the last flip-flop and
        # drop the tie cell once it drives nothing.
        set bterm [$block findBTerm "scan_out\[$chain\]"]
        set tie [$bterm getNet]
        $bterm disconnect
        $bterm connect $net
        if {[llength [$tie getBTerms]] == 0 && [llength [$tie getITerms]] == 1} {
            set driver [[lindex [$tie getITerms] 0] getInst]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $tie
        }
        puts "chain $chain: [expr {$end - $start}] flip-flops"
        set start $end
    }
}

global_connect
write_db $::env(RESULTS_DIR)/gplace.odb
write_def $::env(RESULTS_DIR)/gplace.def
write_verilog $::env(RESULTS_DIR)/gplace.v
