source flow/open.tcl
source flow/report.tcl
source flow/incremental.tcl
set block [ord::get_db_block]

foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/final.spef
}
remove_fillers

# cells and pins before the edits
incremental_begin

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

# legalize new and resized cells only, and reroute the nets whose pins changed
set changed [incremental_legalize]
puts "eco cells [llength $changed]"
set rerouted [incremental_reroute $changed]
puts "eco nets $rerouted"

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
puts $out "eco nets $rerouted"
close $out
puts "router violations $violations"
