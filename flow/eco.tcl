source flow/open.tcl
source flow/report.tcl
set block [ord::get_db_block]

foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/final.spef
}
remove_fillers

# cells and pins before the edits
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set pin_counts [dict create]
foreach net [$block getNets] {
    dict set pin_counts [$net getName] [llength [$net getITerms]]
}

global_route -start_incremental

# slew repair
# The margin covers the new wires, which are only estimated until the
# extraction at the end.
repair_design -slew_margin 5

# input buffers
# Every data input must drive a buffer alone, a plain one or a delay cell
# that hold repair sized it to. Placement holds the port nets, so this
# normally finds none.
set unbuffered {}
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$port getName] in {clk ring_clk scan_en}} continue
    foreach iterm [$net getITerms] {
        if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
            lappend unbuffered [$port getName]
            break
        }
    }
}
foreach name $unbuffered {
    insert_buffer -net $name -buffer_cell BUFx2_ASAP7_75t_R \
        -buffer_name input_$name -net_name ${name}_buffered
}
puts "inputs buffered by the eco: [llength $unbuffered] $unbuffered"

# legalize new and resized cells only
set changed {}
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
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
puts "eco cells [llength $changed]"

# reroute the nets whose pins changed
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
    if {[$net isSpecial]} {
        continue
    }
    if {![dict exists $pin_counts $name] || [dict get $pin_counts $name] != [llength [$net getITerms]]} {
        dict set touched $name $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco nets [dict size $touched]"
global_route -end_incremental

detailed_route \
    -output_drc $::env(REPORTS_DIR)/eco_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 1
set violations [detailed_route_num_drvs]

# fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Extraction drops the router's patches, so the database, the DEF and the
# netlist are written ahead of it.
write_db $::env(RESULTS_DIR)/eco.odb
write_def $::env(RESULTS_DIR)/eco.def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(RESULTS_DIR)/eco.v

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/eco.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/eco.spef
}
report_stage eco
report_check_types -max_slew -violators


set out [open $::env(REPORTS_DIR)/eco_slack.txt a]
puts $out "router violations $violations"
puts $out "eco cells [llength $changed]"
puts $out "eco nets [dict size $touched]"
close $out
puts "router violations $violations"
