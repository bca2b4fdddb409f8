source flow/open.tcl
source flow/report.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc clock_registers {net} {
    set registers {}
    foreach sink [$net getITerms] {
        set master [[$sink getInst] getMaster]
        if {[$master isBlock] || [$master findMTerm GCLK] ne "NULL"} continue
        if {[$master isSequential] && [[$sink getMTerm] getName] eq "CLK"} {
            lappend registers [$sink getInst]
        }
    }
    return $registers
}

# clock arrival at every register and macro clock pin, with the gate above it
proc clock_gate_above {net} {
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        if {[[$driver getMTerm] getName] eq "GCLK"} {
            return [[$driver getInst] getName]
        }
        set net "NULL"
        foreach input [[$driver getInst] getITerms] {
            if {[$input isInputSignal]} {
                set net [$input getNet]
            }
        }
    }
    return free
}

proc arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 1 $pin]
    if {[regexp {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late]} {
        return [list $clock [expr {($early + $late) / 2.0}]]
    }
    return {- -}
}

proc write_arrivals {file} {
    set out [open $file w]
    puts $out [join {pin clock gate slow fast} \t]
    set groups [dict create]
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
        set gate [clock_gate_above [[$inst findITerm [get_property $pin lib_pin_name]] getNet]]
        lassign [arrival $pin slow] clock slow
        lassign [arrival $pin fast] clock fast
        puts $out [join [list [get_full_name $pin] $clock $gate $slow $fast] \t]
        if {$clock ne "-" && ![$inst isBlock]} {
            dict lappend groups "$clock [expr {$gate eq "free" ? "free" : "gated"}]" $slow
        }
    }
    close $out
    foreach group [lsort [dict keys $groups]] {
        set times [dict get $groups $group]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts [format "%s registers %d, slow arrival %.1f to %.1f ps, mean %.1f ps" $group [llength $times] \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]
    }
}

# The tree builder gives the macros a tree of their own that arrives well
# ahead of the registers, which costs hold buffers behind every macro. Each
# macro clock pin has a clock gate of its own, so the gate is taken off the
# clock for the tree and hung afterwards beside the leaf buffer of the
# nearest register that shared its net. The gate stands next to the macro
# pin, so that it drives the pin by one short net. A macro clock pin loads
# about 25 fF, on which ICGx1 gave a slew of 310 ps and arrived 110 ps after
# the registers around it, so every such gate is sized up to MACRO_CLOCK_GATE.
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set gates {}
foreach inst [$block getInsts] {
    if {![$inst isBlock] || ![string match $::env(LEAF_MACROS) [[$inst getMaster] getName]]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter is_clock] {
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "GCLK" || [llength [[$iterm getNet] getITerms]] != 2} {
            error "[$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate of its own"
        }
        set gate [$driver getInst]
        $gate swapMaster [[ord::get_db] findMaster $::env(MACRO_CLOCK_GATE)]

        lassign [$iterm getAvgXY] found x y
        set box [$inst getBBox]
        set width [[$gate getMaster] getWidth]
        if {$x - [$box xMin] < [$box xMax] - $x} {
            set x [expr {[$box xMin] - $halo_x - $width}]
        } else {
            set x [expr {[$box xMax] + $halo_x}]
        }
        $gate setLocation $x [expr {$y - [[$gate getMaster] getHeight] / 2}]

        set clock [$gate findITerm CLK]
        lappend gates [list $gate $clock [clock_registers [$clock getNet]]]
        $clock disconnect
    }
}
detailed_placement

# tree
clock_tree_synthesis \
    -root_buf $::env(CTS_BUFFER) \
    -buf_list $::env(CTS_BUFFER) \
    {*}$::env(CTS_ARGS)

foreach item $gates {
    lassign $item gate clock registers
    lassign [$gate getLocation] x y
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
            $clock connect [$input getNet]
        }
    }
    puts [format "macro gate %s beside leaf %s, %.1f um from register %s" [$gate getName] \
        [[$leaf getInst] getName] [expr {double($best) / $dbu}] [$nearest getName]]
}

# Hung so, a macro clock still arrives a gate's delay and a long leaf wire
# after the registers around it, and a register file asks 50 ps of hold on
# every input: in the broadcaster each input net of the mirror macros took
# about 45 ps of padding at FF, some 410 delay cells in all. Where
# MACRO_CLOCK_DRIVER is set, the macro gates leave the tree for a driver of
# that cell of their own, fed from the clock port beside the tree's root
# buffer, so that the macro clocks arrive about two levels of the tree
# earlier and the tree keeps its own load. Hanging the gates on the root's
# own net instead made every register 25 ps later at SS and cost input hold.
# The level's make file gives the setup that the macro paths have for it.
if {[info exists ::env(MACRO_CLOCK_DRIVER)]} {
    set master [[ord::get_db] findMaster $::env(MACRO_CLOCK_DRIVER)]
    set drivers [dict create]
    foreach item $gates {
        set gate [lindex $item 0]
        set clock [$gate findITerm CLK]
        # up the buffered tree to the net of the clock port
        set net [$clock getNet]
        set root ""
        while {[set driver [$net getFirstOutput]] ne "NULL"} {
            set root [$driver getInst]
            if {![string match BUF* [[$root getMaster] getName]]} {
                error "the clock of [$gate getName] passes [$root getName], which is no buffer"
            }
            set net [[$root findITerm A] getNet]
        }
        if {$root eq "" || [llength [$net getBTerms]] != 1} {
            error "the clock of [$gate getName] does not come from a port through buffers"
        }
        set port [[lindex [$net getBTerms] 0] getName]
        if {![dict exists $drivers $port]} {
            set buffer [odb::dbInst_create $block $master clkbuf_macro_$port]
            set output [odb::dbNet_create $block clknet_macro_$port]
            $output setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $output
            lassign [$root getLocation] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            dict set drivers $port [list $buffer $output]
        }
        lassign [dict get $drivers $port] buffer output
        $clock disconnect
        $clock connect $output
        puts "macro gate [$gate getName] on [$output getName], beside root [$root getName]"
    }
    detailed_placement
}

# The constraints are read again now that the tree is built, so that the port
# budgets count from the mean clock arrival.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_stage tree
write_arrivals $::env(REPORTS_DIR)/tree_arrivals.tsv

# electrical repair
repair_design
detailed_placement

# setup, then hold
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
# Hold repair keeps the setup margin. Without it the delay cells went onto
# input paths whose register clock arrives early, and took them to +5 ps.
repair_hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(HOLD_SETUP_MARGIN)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage cts
write_arrivals $::env(REPORTS_DIR)/cts_arrivals.tsv
report_cts -out_file $::env(REPORTS_DIR)/cts_tree.txt

global_connect
write_db $::env(RESULTS_DIR)/cts.odb
write_def $::env(RESULTS_DIR)/cts.def
