source flow/open.tcl
source flow/report.tcl

detailed_route \
    -output_drc $::env(REPORTS_DIR)/route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 1
set violations [detailed_route_num_drvs]

# Extraction drops the router's patches, so the database and the DEF are
# written ahead of it.
write_db $::env(RESULTS_DIR)/route.odb
write_def $::env(RESULTS_DIR)/route.def

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/route.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/route.spef
}
report_stage route
report_wire_length -summary -detailed_route > $::env(REPORTS_DIR)/route_wires.txt
set out [open $::env(REPORTS_DIR)/route_slack.txt a]
puts $out "router violations $violations"
close $out
puts "router violations $violations"
