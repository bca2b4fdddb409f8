source flow/open.tcl
source flow/report.tcl

# The route stops the step only where tracks run short. Overflow of the
# derated capacity is told in the log after each route, and the congestion
# report of an earlier run is removed first, because a route without overflow
# writes none.
file delete $::env(REPORTS_DIR)/grt_congestion.rpt
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)

# The top layer has no pin access to reserve room for, and over a macro it is
# the only horizontal layer left.
if {[info exists ::env(TOP_LAYER_ADJUSTMENT)]} {
    set_global_routing_layer_adjustment $::env(MAX_ROUTING_LAYER) $::env(TOP_LAYER_ADJUSTMENT)
}
global_route -congestion_report_file $::env(REPORTS_DIR)/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage grt_first

# repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(HOLD_SETUP_MARGIN)

# Hold buffers that the tree stage put in on estimated wires and that the
# global routes no longer need are taken out again, and slew is repaired
# where that left a driver with too much load.
source flow/recover.tcl
recover_buffers {hold*} $::env(HOLD_SETUP_MARGIN) $::env(HOLD_SLACK_MARGIN)
repair_design
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/grt_congestion.rpt

# The routes that detailed routing follows are routed once more in full, so
# that the log ends with their overflow of the derated capacity and the
# congestion report holds their markers alone. The rounds against overflow
# do not end early here: the last tracks over went in the rounds after the
# point where the router stops by default.
file delete $::env(REPORTS_DIR)/grt_congestion.rpt
global_route -congestion_iterations 200 -congestion_report_file $::env(REPORTS_DIR)/grt_congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage grt
report_wire_length -summary -global_route > $::env(REPORTS_DIR)/grt_wires.txt

global_connect
write_db $::env(RESULTS_DIR)/grt.odb
write_def $::env(RESULTS_DIR)/grt.def
