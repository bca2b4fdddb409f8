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

# With both corners loaded, the constraints take the register nearest the
# mean clock arrival at each corner from this proc, as sign-off does in its
# sessions of one corner each: the slow corner's for maximum delays, the fast
# corner's for minimum delays. Before the tree, or with one corner, both are
# the constraints' own reference.
proc corner_references {clock} {
    set found {}
    if {[info commands ::clock_arrival::sinks] ne ""} {
        set found [::clock_arrival::sinks $clock]
    }
    if {![dict exists $found slow] || ![dict exists $found fast]} {
        set reference [at_mean_arrival $clock]
        return [list $reference $reference]
    }
    set references {}
    foreach corner {slow fast} {
        set pins [dict get $found $corner]
        set mean [::clock_arrival::mean $pins]
        set ranked [lmap {pin time} $pins { list [expr {abs($time - $mean)}] [get_full_name $pin] $pin }]
        lappend references [list -clock $clock -reference_pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]]
    }
    return $references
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
