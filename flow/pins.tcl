# Places ports on one edge in the order given, evenly spread over whole tracks
# of the layer between the fractions from and to of the edge.
proc place_edge {edge layer ports from to} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set left [expr {double([$die xMin]) / $dbu}]
    set bottom [expr {double([$die yMin]) / $dbu}]
    set right [expr {double([$die xMax]) / $dbu}]
    set top [expr {double([$die yMax]) / $dbu}]
    if {$edge in {north south}} {
        set start [expr {$left + $from * ($right - $left)}]
        set length [expr {($to - $from) * ($right - $left)}]
    } else {
        set start [expr {$bottom + $from * ($top - $bottom)}]
        set length [expr {($to - $from) * ($top - $bottom)}]
    }
    set pitch [expr {[[[ord::get_db_tech] findLayer $layer] getPitch] / double($dbu)}]
    set step [expr {$pitch * floor($length / [llength $ports] / $pitch)}]
    set position [expr {$start + ($length - $step * ([llength $ports] - 1)) / 2}]
    foreach port $ports {
        switch $edge {
            north { set location [list $position $top] }
            south { set location [list $position $bottom] }
            east { set location [list $right $position] }
            west { set location [list $left $position] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

# Bus bits from the lowest up, so get_ports order does not matter.
proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Writes the ports edge by edge, west to east and south to north.
proc write_pin_order {file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set pins {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$box yMax] >= [$die yMax]} {
            lappend pins [list north $x [$bterm getName]]
        } elseif {[$box yMin] <= [$die yMin]} {
            lappend pins [list south $x [$bterm getName]]
        } elseif {[$box xMin] <= [$die xMin]} {
            lappend pins [list west $y [$bterm getName]]
        } else {
            lappend pins [list east $y [$bterm getName]]
        }
    }
    set out [open $file w]
    foreach edge {north east south west} {
        foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
            lassign $pin side along name
            puts $out [format "%-6s %10.3f  %s" $edge [expr {double($along) / $dbu}] $name]
        }
    }
    close $out
}
