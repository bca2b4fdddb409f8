source flow/open.tcl
source flow/report.tcl
set block [ord::get_db_block]

# The tree builder gives the macros a tree of their own that arrives well
# ahead of the registers, which costs hold buffers behind every macro. Their
# clock pins therefore come off the net for the tree. After it each macro gets
# a buffer of its own beside the leaf buffer of the nearest register that
# shared its net, so that it is clocked with the registers around it.
set detached {}
foreach inst [$block getInsts] {
    if {![$inst isBlock] || ![string match $::env(LEAF_MACROS) [[$inst getMaster] getName]]} continue
    set pins [get_pins -of_objects [get_cells [$inst getName]] -filter is_clock]
    set iterms [lmap pin $pins {$inst findITerm [get_property $pin lib_pin_name]}]
    set registers {}
    foreach sink [[[lindex $iterms 0] getNet] getITerms] {
        set master [[$sink getInst] getMaster]
        if {![$master isBlock] && [$master isSequential]} {
            lappend registers [$sink getInst]
        }
    }
    lappend detached [list $pins $iterms $registers]
    foreach iterm $iterms {
        $iterm disconnect
    }
}

# tree
clock_tree_synthesis \
    -root_buf $::env(CTS_BUFFER) \
    -buf_list $::env(CTS_BUFFER) \
    {*}$::env(CTS_ARGS)

set dbu [$block getDbUnitsPerMicron]
foreach item $detached {
    lassign $item pins iterms registers
    lassign [[lindex $iterms 0] getAvgXY] found x y
    set nearest ""
    foreach register $registers {
        lassign [$register getLocation] rx ry
        set distance [expr {abs($rx - $x) + abs($ry - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $register
            set best $distance
        }
    }
    set leaf [[[$nearest findITerm CLK] getNet] getFirstOutput]
    foreach input [[$leaf getInst] getITerms] {
        if {[$input isInputSignal]} {
            set parent [$input getNet]
        }
    }
    foreach iterm $iterms {
        $iterm connect $parent
    }
    insert_buffer -buffer_cell $::env(CTS_BUFFER) -load_pins $pins \
        -location [list [expr {double($x) / $dbu - 2}] [expr {double($y) / $dbu}]] \
        -buffer_name clkmacro -net_name clkmacro
}

# The constraints are read again now that the tree is built, so that the port
# budgets count from the mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_stage tree

# The scan enable is under case analysis, so the repair needs the tool's
# option for such ports to keep its buffer tree within the limits.
repair_design {*}$::env(CASE_PORT_REPAIR_ARGS)
detailed_placement

# setup, then hold
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage cts
report_cts -out_file $::env(REPORTS_DIR)/cts_tree.txt

global_connect
write_db $::env(RESULTS_DIR)/cts.odb
write_def $::env(RESULTS_DIR)/cts.def
