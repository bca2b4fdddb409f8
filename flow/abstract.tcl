source flow/libs.tcl
set stage $::env(VIEWS_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/abstract.sdc
read_spef $::env(RESULTS_DIR)/$stage.spef

# One corner is loaded in each session, so every view keeps its own
# clock-to-output times.
set name $::env(DESIGN_NAME)
set corner $::env(CORNERS)
set views $::env(VIEWS_DIR)
file mkdir $views
write_timing_model -library_name ${name}_$corner $views/${name}_$corner.lib

# Tracks that the level keeps free by routing blockages (the top's M7
# stripes) are left open to the chip. The abstract blocks every occupied
# layer over the whole outline, so the obstruction of such a layer is cut
# into the bands between its blockages, which must run the full height.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set free [dict create]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} {
        error "blockage on [[$box getTechLayer] getName] at [$box xMin] [$box yMin] does not span the die"
    }
    dict lappend free [[$box getTechLayer] getName] [list [$box xMin] [$box xMax]]
}

proc rect {box} {
    set values [lmap value $box {
        regsub {\.?0+$} [format %.4f [expr {double($value) / $::dbu}]] {}
    }]
    return "     RECT  [join $values] ;"
}

if {$corner eq "slow"} {
    set lef $views/$name.lef
    write_abstract_lef -bloat_occupied_layers $lef
}
if {$corner eq "slow" && [dict size $free]} {
    set in [open $lef]
    set text [read $in]
    close $in
    set obs [string first "\n  OBS\n" $text]
    dict for {layer spans} $free {
        set lines [list "    LAYER $layer ;"]
        set x [$die xMin]
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span left right
            if {$left > $x} {
                lappend lines [rect [list $x [$die yMin] $left [$die yMax]]]
            }
            set x [expr {max($x, $right)}]
        }
        if {$x < [$die xMax]} {
            lappend lines [rect [list $x [$die yMin] [$die xMax] [$die yMax]]]
        }
        set whole "    LAYER $layer ;\n[rect $outline]\n"
        set at [string first $whole $text $obs]
        if {$obs < 0 || $at < 0} {
            error "$lef has no obstruction of $layer over the die"
        }
        set text [string replace $text $at [expr {$at + [string length $whole] - 1}] "[join $lines \n]\n"]
        puts "$layer open in [llength $spans] stripes, obstructed in [expr {[llength $lines] - 1}] bands"
    }
    set out [open $lef w]
    puts -nonewline $out $text
    close $out
}
