source flow/open.tcl
source flow/report.tcl
set block [ord::get_db_block]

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
close $out
