source flow/open.tcl
source flow/report.tcl
source flow/incremental.tcl
set block [ord::get_db_block]

# Slew and hold are repaired again on the routed extraction, which reads hold
# a few ps worse than the global routes did. The new cells are placed and
# routed incrementally, and no other cell moves.
if {[info exists ::env(ROUTED_HOLD_MARGIN)]} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(RESULTS_DIR)/route.spef
    }
    report_stage routed

    incremental_begin

    # The margin covers the resistance of the vias, which sign-off counts in
    # the slew on the tree of scan_en.
    repair_design -slew_margin 5

    repair_hold -hold_margin $::env(ROUTED_HOLD_MARGIN) -setup_margin $::env(HOLD_SETUP_MARGIN) \
        {*}$::env(ECO_HOLD_REPAIR_ARGS)

    # The delay cells drive weakly, and on some routed wires their slew went
    # over the limit (358 ps against 320 ps at SS), so slew is repaired again.
    repair_design -slew_margin 5

    # The repair leaves ends of input ports under the margin, where a buffer
    # takes more setup at the slow corner than the end has to give. Those ends
    # are mended by slower flavours of their own cells and by buffers on the
    # early branch only.
    source flow/mend_hold.tcl
    mend_hold $::env(ROUTED_HOLD_MARGIN) $::env(HOLD_SETUP_MARGIN) {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}

    # new and resized cells, and their nets
    set changed [incremental_legalize]
    set rerouted [incremental_reroute $changed]
    detailed_route \
        -output_drc $::env(REPORTS_DIR)/final_route_drc.rpt \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -verbose 1
    set repairs [list "new or resized cells [llength $changed]" "rerouted nets $rerouted" \
        "router violations [detailed_route_num_drvs]"]
    foreach line $repairs {
        puts $line
    }
}

# fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Extraction drops the router's patches, so the database, the DEF and the
# netlist are written ahead of it.
write_db $::env(RESULTS_DIR)/final.odb
write_def $::env(RESULTS_DIR)/final.def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(RESULTS_DIR)/final.v

# checks of the routed layout
drt::check_drc -output_file $::env(REPORTS_DIR)/final_drc.rpt
set category [$block findMarkerCategory DRC]
set markers [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]

# Each corner reads the one set of extracted parasitics that the kit's rules
# give.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/final.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/final.spef
}
report_stage final
set out [open $::env(REPORTS_DIR)/final_slack.txt a]
puts $out "drc markers $markers"
if {[info exists repairs]} {
    puts $out [join $repairs \n]
}
close $out
