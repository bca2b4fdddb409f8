source flow/libs.tcl
read_db $::env(RESULTS_DIR)/$::env(PREVIOUS_STAGE).odb

# The functional constraints hold scan_en at 0. Every stage reads them through
# this proc, which frees scan_en again and cuts only the paths from the port,
# so that the shift paths (QN into the next SI) and the clock gates are timed
# and repaired for hold as in shift mode.
proc read_constraints {} {
    read_sdc $::env(SDC_FILE)
    unset_case_analysis [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
}

# Behind the tree the port budgets count from the mean clock arrival at the
# registers, which the constraints take once this is set.
if {$::env(PREVIOUS_STAGE) ni {scan spares gplace place}} {
    set ::clock_tree_built 1
}
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The platform prices clock wires at 51 ohm/um, but the trunks run on M5 and
# M6 (M7 at the top) at under 20.
set_wire_rc -clock -layer M5
set_routing_layers -clock M5-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# Hold is mended with the kit's delay cells, which give about twice the delay
# of a BUFx2 in the same area. They stay out of every other repair.
proc repair_hold {args} {
    set cells [get_lib_cells [lmap cell $::env(HOLD_CELLS) {string cat */ $cell}]]
    unset_dont_use $cells
    repair_timing -hold {*}$args
    set_dont_use $cells
}
