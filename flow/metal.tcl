source flow/open.tcl
source flow/report.tcl
set block [ord::get_db_block]
set eco $::env(ECO_DIR)
set reports $::env(REPORTS_DIR)

foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$::env(PREVIOUS_STAGE).spef
}

# Centre of an instance in microns.
proc centre {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# The spare cell of a kind whose output is still open and whose centre lies
# nearest to the mean of the given instances' centres. It leaves its group's
# tie net and joins the design.
proc take_spare {kind insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        lassign [centre $inst] inst_x inst_y
        set x [expr {$x + $inst_x / [llength $insts]}]
        set y [expr {$y + $inst_y / [llength $insts]}]
    }
    set best ""
    foreach spare [[ord::get_db_block] getInsts] {
        if {![string match spare_*_$kind [$spare getName]]} continue
        set open 1
        foreach iterm [$spare getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set open 0
            }
        }
        if {!$open} continue
        lassign [centre $spare] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $spare
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no unused spare cell of kind $kind"
    }
    # Spares and their tie nets are held against every repair, and are held
    # again once the edits are done.
    $best setDoNotTouch 0
    foreach iterm [$best getITerms] {
        if {[$iterm isInputSignal]} {
            set tie [$iterm getNet]
            $tie setDoNotTouch 0
            lappend ::eco_held $tie
            lappend ::eco_touched [$tie getName]
            $iterm disconnect
        }
    }
    lappend ::eco_held $best
    lassign [centre $best] spare_x spare_y
    puts [format "spare %s %s at %.3f %.3f, %.1f um from %.3f %.3f" [$best getName] [[$best getMaster] getName] \
        $spare_x $spare_y $best_distance $x $y]
    lappend ::eco_spares [list [$best getName] [[$best getMaster] getName] $spare_x $spare_y]
    return $best
}

# Connects the pins of an instance, given as pin and net pairs; a net that
# does not exist yet is created.
proc connect {inst pins} {
    set block [ord::get_db_block]
    foreach {pin name} $pins {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $name]
        }
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne "NULL"} {
            lappend ::eco_touched [[$iterm getNet] getName]
            $iterm disconnect
        }
        $iterm connect $net
        lappend ::eco_touched $name
    }
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "net [$net getName] has no driving cell"
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

# Paths and slack at the ends that the change reaches, which the edits name
# in eco_ends.
proc report_ends {stage} {
    set paths $::env(REPORTS_DIR)/metal_${stage}_paths.txt
    close [open $paths w]
    foreach pin $::eco_ends {
        report_checks -path_delay max -scene slow -to [get_pins $pin] -fields {slew cap fanout} -digits 1 >> $paths
        report_checks -path_delay min -scene fast -to [get_pins $pin] -fields {slew cap fanout} -digits 1 >> $paths
    }
    foreach pin $::eco_ends {
        set setup [get_property [get_pins $pin] slack_max]
        set hold [get_property [get_pins $pin] slack_min]
        puts [format "%s %s setup %.1f ps hold %.1f ps" $stage $pin $setup $hold]
    }
}

# the edits of this level
set ::eco_touched {}
set ::eco_spares {}
set ::eco_held {}
global_route -start_incremental
source $::env(ECO_EDITS)
foreach object [lsort -unique $::eco_held] {
    $object setDoNotTouch 1
}

# Only the changed nets lose their wires: the spare inputs' tie nets, the
# nets that gained or lost a pin and the new ones.
set touched [lsort -unique $::eco_touched]
foreach name $touched {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route \
    -output_drc $reports/metal_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 1
set violations [detailed_route_num_drvs]
check_placement -verbose

# Extraction drops the router's patches, so the database, the DEF and the
# netlist are written ahead of it.
write_db $eco/metal.odb
write_def $eco/metal.def
write_verilog -remove_cells $::env(FILL_CELLS) $eco/metal.v

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $eco/metal.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $eco/metal.spef
}
report_ends after
report_stage metal

set out [open $reports/metal_changes.txt w]
foreach spare $::eco_spares {
    puts $out "spare [join $spare]"
}
foreach name $touched {
    puts $out "net $name"
}
puts $out "router violations $violations"
close $out
puts "changed nets [llength $touched], router violations $violations"
