source flow/open.tcl
source flow/report.tcl

# The route must end without overflow, or the step stops here.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
global_route -congestion_report_file $::env(REPORTS_DIR)/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage grt_first

# repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/grt_congestion.rpt

estimate_parasitics -global_routing
report_stage grt
report_wire_length -summary -global_route > $::env(REPORTS_DIR)/grt_wires.txt

global_connect
write_db $::env(RESULTS_DIR)/grt.odb
write_def $::env(RESULTS_DIR)/grt.def
