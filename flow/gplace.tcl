source flow/open.tcl

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# Scan chains are stitched by place. The flip-flops of each clock domain are
# taken row by row in a snake and cut into chains of equal length, each from
# its scan_in bit to its scan_out bit. The gated registers belong to the clock
# ahead of their gate.
set block [ord::get_db_block]
set clocks [dict create \
    [[$block findBTerm clk] getNet] $::env(SCAN_CORE_CHAINS) \
    [[$block findBTerm ring_clk] getNet] $::env(SCAN_RING_CHAINS)]

proc clock_root {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "GCLK"} {
            return [clock_root [[[$iterm getInst] findITerm CLK] getNet]]
        }
    }
    return $net
}

set flops [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $clocks $root]} {
        error "[$inst getName] is clocked by neither clk nor ring_clk"
    }
    lassign [$inst getLocation] x y
    dict lappend flops $root [list $y $x $inst]
}

set row [[[lindex [$block getRows] 0] getSite] getHeight]
dict for {root chains} $clocks {
    set rows [dict create]
    foreach flop [dict get $flops $root] {
        lassign $flop y x inst
        dict lappend rows [expr {$y / $row}] [list $x $inst]
    }
    set order {}
    set forward 1
    foreach index [lsort -integer [dict keys $rows]] {
        set sorted [lsort -integer -index 0 [dict get $rows $index]]
        if {!$forward} {
            set sorted [lreverse $sorted]
        }
        foreach flop $sorted {
            lappend order [lindex $flop 1]
        }
        set forward [expr {!$forward}]
    }

    set count [llength $chains]
    set total [llength $order]
    set start 0
    for {set index 0} {$index < $count} {incr index} {
        set end [expr {($index + 1) * $total / $count}]
        set chain [lindex $chains $index]
        if {$end - $start > 500} {
            error "scan chain $chain would hold [expr {$end - $start}] flip-flops, over 500"
        }
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        foreach inst [lrange $order $start [expr {$end - 1}]] {
            [$inst findITerm SI] connect $net
            set net [[$inst findITerm QN] getNet]
        }

        # The RTL ties scan_out low. Move the port to the last flip-flop and
        # drop the tie cell once it drives nothing.
        set bterm [$block findBTerm "scan_out\[$chain\]"]
        set tie [$bterm getNet]
        $bterm disconnect
        $bterm connect $net
        if {[llength [$tie getBTerms]] == 0 && [llength [$tie getITerms]] == 1} {
            set driver [[lindex [$tie getITerms] 0] getInst]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $tie
        }
        puts "chain $chain: [expr {$end - $start}] flip-flops"
        set start $end
    }
}

global_connect
write_db $::env(RESULTS_DIR)/gplace.odb
write_def $::env(RESULTS_DIR)/gplace.def
write_verilog $::env(RESULTS_DIR)/gplace.v
