source flow/libs.tcl
read_db $::env(RESULTS_DIR)/$::env(PREVIOUS_STAGE).odb

# Behind the tree the port budgets count from the mean clock arrival at the
# registers, which the constraints take once this is set.
if {$::env(PREVIOUS_STAGE) ni {scan gplace place}} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The platform prices clock wires at 51 ohm/um, but the trunks run on M5 and
# M6 (M7 at the top) at under 20.
set_wire_rc -clock -layer M5
set_routing_layers -clock M5-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
