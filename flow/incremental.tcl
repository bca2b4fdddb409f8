# Edits on a routed database: new and resized cells are legalized with every
# other cell held where it stands, and only the nets whose pins changed lose
# their wires and are routed again.

# Takes note of every cell's master and every net's pin count, and opens the
# global router's session of edits.
proc incremental_begin {} {
    set block [ord::get_db_block]
    set ::incremental_masters [dict create]
    foreach inst [$block getInsts] {
        dict set ::incremental_masters [$inst getName] [[$inst getMaster] getName]
    }
    set ::incremental_pins [dict create]
    foreach net [$block getNets] {
        dict set ::incremental_pins [$net getName] [llength [$net getITerms]]
    }
    global_route -start_incremental
}

# Legalizes the new and resized cells alone and returns them.
proc incremental_legalize {} {
    set changed {}
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $::incremental_masters $name] && [dict get $::incremental_masters $name] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend held $inst
            }
        } else {
            lappend changed $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    return $changed
}

# Takes the wires off every net of the changed cells and every net whose pin
# count moved, closes the session of edits, and returns the number of nets.
proc incremental_reroute {changed} {
    set block [ord::get_db_block]
    set touched [dict create]
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {![$net isSpecial] && (![dict exists $::incremental_pins $name] || [dict get $::incremental_pins $name] != [llength [$net getITerms]])} {
            dict set touched $name $net
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    return [dict size $touched]
}
