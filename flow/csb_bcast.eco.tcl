source flow/libs.tcl
read_db $::env(ECO_START)/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer M5
set_routing_layers -clock M5-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count 8
source flow/report.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(PATCH_TCL)

foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_START)/final.spef
}
report_stage eco_start

# cells of the released layout
set start_masters [dict create]
set start_places [dict create]
set registers [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set start_masters $name [[$inst getMaster] getName]
    dict set start_places $name [list {*}[$inst getLocation] [$inst getOrient]]
    if {[regexp {^(.+)\$_[A-Z0-9_]+$} $name -> register]} {
        dict set registers [string map {\\ {}} $register] $inst
    }
}
set start_pins [dict create]
foreach net [$block getNets] {
    dict set start_pins [$net getName] [llength [$net getITerms]]
}

proc register_inst {name} {
    if {![dict exists $::registers $name]} {
        error "register $name is not in the released netlist"
    }
    return [dict get $::registers $name]
}

proc register_pin_net {name pin} {
    set net [[[register_inst $name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "$name/$pin is not connected"
    }
    return $net
}

remove_fillers
global_route -start_incremental

# patch ports
# An input ending in _qn takes the QN net of the register of that name; the
# D inputs take the present D nets of the registers whose data is patched.
set port_registers {
    core_reset_qn core_reset_n
    running_qn u_scanner.running
    slot_qn u_scanner.slot
    pick_found_qn u_scanner.pick_found
    refresh_enable_qn u_registers.refresh_enable
    core_state_qn u_station.core_state
    request_sync_qn u_station.u_sync_request.stage2[0]
    flush_request_sync_qn u_station.u_sync_request.stage2[1]
    held_body_qn u_station.held_body
    access_valid_qn u_station.access_valid
    access_done_qn u_registers.access_done
    change_carry_qn u_registers.change_carry
    flit_carry_qn u_registers.flit_carry
    access_write_qn u_station.access_write
    access_address_qn u_station.access_address
    access_wdata0_qn u_station.access_wdata[0]
}
set patched_registers {
    error u_registers.access_error
    rdata u_registers.access_rdata
}

# Each register that the patch reads gets one buffer, so that its released
# paths see a single new load.
set port_nets [dict create]
set patched_inputs [dict create]
set input_buffers {}
foreach port $patch_ports {
    lassign $port direction bit
    regexp {^([a-z0-9_]+)(\[\d+\])?$} $bit -> base index
    if {$bit eq "clk"} {
        continue
    } elseif {[dict exists $port_registers $base]} {
        set name [string map {[ _ ] {}} $bit]
        set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "eco_buffer_$name"]
        set net [odb::dbNet_create $block "eco_$name"]
        [$buffer findITerm A] connect [register_pin_net "[dict get $port_registers $base]$index" QN]
        [$buffer findITerm Y] connect $net
        lappend input_buffers $buffer
        dict set port_nets $bit $net
    } elseif {[regexp {^(error|rdata)_d$} $base -> kind]} {
        set register "[dict get $patched_registers $kind]$index"
        dict set port_nets $bit [register_pin_net $register D]
    } elseif {$direction eq "output"} {
        set net [odb::dbNet_create $block "eco_$bit"]
        dict set port_nets $bit $net
        if {[regexp {^(error|rdata)_patched$} $base -> kind]} {
            dict set patched_inputs "[dict get $patched_registers $kind]$index" $net
        }
    } else {
        error "patch port $bit has no net in the released layout"
    }
}

# loads of refresh_enable that decide a refresh
# The register's QN feeds the scanner's decision and its own read and hold
# logic. Each load behind the inverters and buffers of that net is sorted by
# the registers and macros that its logic reaches, and every load that reaches
# none of the broadcaster's own registers is moved.
proc reached_registers {inst} {
    set seen [dict create]
    set found [dict create]
    set queue [list $inst]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {[$iterm getIoType] ne "OUTPUT"} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach load [$net getITerms] {
                if {[$load getIoType] ne "INPUT"} continue
                set next [$load getInst]
                set name [$next getName]
                if {[dict exists $seen $name]} continue
                dict set seen $name 1
                if {[[$next getMaster] isSequential] || [[$next getMaster] isBlock]} {
                    dict set found $name 1
                } else {
                    lappend queue $next
                }
            }
        }
    }
    return [dict keys $found]
}

set enable_inst [register_inst u_registers.refresh_enable]
set moved_loads {}
set queue [list [list [[$enable_inst findITerm QN] getNet] 1]]
while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    foreach load [$net getITerms] {
        if {[$load getIoType] ne "INPUT"} continue
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isSequential]} {
            if {[[$load getMTerm] getName] ni {SI}} {
                error "refresh_enable reaches [$inst getName]/[[$load getMTerm] getName] directly"
            }
            continue
        }
        if {[regexp {^(INV|BUF)} $master kind]} {
            set output [[$inst findITerm Y] getNet]
            lappend queue [list $output [expr {$kind eq "INV" ? !$inverted : $inverted}]]
            continue
        }
        set reached [reached_registers $inst]
        set own [llength [lsearch -all -glob $reached {u_registers.*}]]
        if {$own == [llength $reached]} continue
        if {$own > 0} {
            error "[$inst getName] reaches the station's registers and [expr {[llength $reached] - $own}] others"
        }
        lappend moved_loads [list $load $inverted]
    }
}
puts "refresh_enable loads moved to the permit: [llength $moved_loads]"

# patch cells
# Flip-flops become scan flip-flops under the register names of the RTL.
set prefixes {refresh_gap u_registers. refresh_count u_scanner. refresh_allowed u_scanner. access_wdata u_station.}
set internal_nets [dict create]
set new_insts $input_buffers
set new_flops {}
foreach cell $patch_insts {
    lassign $cell master name pins
    if {[regexp {^DFFHQNx(\d)(_ASAP7_75t_[A-Z]+)$} $master -> size suffix]} {
        set master SDFHx$size$suffix
        regexp {^([a-z_]+)} $name -> register
        set name [string map {[ \\[ ] \\]} "[dict get $prefixes $register]$name"]
    } else {
        set name "eco_$name"
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "cannot make $name of $master"
    }
    lappend new_insts $inst
    foreach {pin bit} $pins {
        if {$bit eq "clk"} {
            lappend new_flops $inst
            continue
        }
        if {[dict exists $port_nets $bit]} {
            set net [dict get $port_nets $bit]
        } else {
            if {![dict exists $internal_nets $bit]} {
                dict set internal_nets $bit [odb::dbNet_create $block "eco_$bit"]
            }
            set net [dict get $internal_nets $bit]
        }
        [$inst findITerm $pin] connect $net
    }
}
puts "patch cells [llength $new_insts], flip-flops [llength $new_flops]"

# points of change
dict for {register net} $patched_inputs {
    set iterm [[register_inst $register] findITerm D]
    $iterm disconnect
    $iterm connect $net
}
foreach entry $moved_loads {
    lassign $entry load inverted
    $load disconnect
    $load connect [dict get $port_nets [expr {$inverted ? "refresh_permit_n" : "refresh_permit"}]]
}

# places
# Each new cell starts at the mean of the cells that it connects to, new ones
# included from the second round, and the legalizer then finds free sites
# beside it while every released cell stays locked.
proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set placed [dict create]
for {set round 0} {$round < 6} {incr round} {
    foreach inst $new_insts {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer eq $inst} continue
                if {[$peer isPlaced] || [dict exists $placed [$peer getName]]} {
                    lassign [inst_center $peer] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
        if {[llength $xs]} {
            set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
            set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
            $inst setLocation $x $y
            dict set placed [$inst getName] 1
        }
    }
}
foreach inst $new_insts {
    if {![dict exists $placed [$inst getName]]} {
        error "[$inst getName] has no placed neighbour"
    }
    $inst setPlacementStatus PLACED
}

# A released cell that a step moved goes back to its place before each
# legalization, which then moves only new cells out of its way.
proc restore_start_places {step {fix 1}} {
    set moved {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $::start_places $name]} continue
        lassign [dict get $::start_places $name] x y orient
        if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
            if {$fix} {
                $inst setOrient $orient
                $inst setLocation $x $y
            }
            lappend moved $name
        }
    }
    if {!$fix && [llength $moved]} {
        error "released cells moved by $step: $moved"
    }
    puts "released cells put back after $step: [llength $moved] $moved"
}

proc lock_start_cells {} {
    set held {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::start_masters $name] && [dict get $::start_masters $name] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    return $held
}
proc release_start_cells {held} {
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}

restore_start_places patch
set held [lock_start_cells]
detailed_placement
release_start_cells $held

# clock
# A new flip-flop takes the nearest leaf of clk whose sinks hold no port
# register, so that the port budgets, counted from the leaves' mean arrival,
# stay as released.
proc through_buffers {net direction} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {[$iterm getIoType] ne $direction} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV)} $master]} {
                set pin [expr {$direction eq "INPUT" ? "Y" : "A"}]
                lappend queue [[$inst findITerm $pin] getNet]
            } elseif {[[$inst getMaster] isSequential] && ($direction eq "OUTPUT" || [[$iterm getMTerm] getName] eq "D")} {
                lappend found $inst
            }
        }
    }
    return $found
}
set port_registers_found [dict create]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk ring_clk scan_en}} continue
    set direction [expr {[$bterm getIoType] eq "INPUT" ? "INPUT" : "OUTPUT"}]
    foreach inst [through_buffers $net $direction] {
        dict set port_registers_found [$inst getName] 1
    }
}
set leaves {}
foreach net [$block getNets] {
    if {![regexp {^clknet_leaf_\d+_clk$} [$net getName]]} continue
    set usable 1
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [dict exists $port_registers_found [[$iterm getInst] getName]]} {
            set usable 0
            break
        }
    }
    if {!$usable} continue
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            lappend leaves [list $net {*}[inst_center [$iterm getInst]]]
        }
    }
}
puts "port registers [dict size $port_registers_found], leaves of clk free of them [llength $leaves]"

set leaf_use [dict create]
foreach flop $new_flops {
    lassign [inst_center $flop] x y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign $leaf net lx ly
        set count [expr {[dict exists $leaf_use [$net getName]] ? [dict get $leaf_use [$net getName]] : 0}]
        if {$count >= 4} continue
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    [$flop findITerm CLK] connect $best
    dict incr leaf_use [$best getName]
}
puts "clock leaves taken [dict size $leaf_use]"

# scan
# Each new flip-flop goes into the chain link of the nearest scan flip-flop on
# clk, between it and the next flip-flop of its chain.
set chain_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $new_flops $inst] >= 0} continue
    set clock [[$inst findITerm CLK] getNet]
    if {![regexp {^clknet_leaf_\d+_clk$} [$clock getName]]} continue
    set next {}
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] eq "SI"} {
            lappend next $iterm
        }
    }
    if {[llength $next] == 1} {
        lappend chain_flops [list $inst {*}[inst_center $inst]]
    }
}
foreach flop $new_flops {
    lassign [inst_center $flop] x y
    set best ""
    set best_distance 0
    foreach entry $chain_flops {
        lassign $entry inst fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    set link [[$best findITerm QN] getNet]
    foreach iterm [$link getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] eq "SI"} {
            set next $iterm
        }
    }
    $next disconnect
    $next connect [[$flop findITerm QN] getNet]
    [$flop findITerm SI] connect $link
    [$flop findITerm SE] connect [[$best findITerm SE] getNet]
}

# chains as stitched
# Repair may have put buffers and inverters into a link, shared with the
# register's other loads. The only scan input behind them is the next one.
proc next_scan_input {net depth} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] eq "SI"} {
            return $iterm
        }
    }
    if {$depth == 0} {
        return NULL
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getIoType] ne "INPUT" || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
        set found [next_scan_input [[$inst findITerm Y] getNet] [expr {$depth - 1}]]
        if {$found ne "NULL"} {
            return $found
        }
    }
    return NULL
}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    while {[set input [next_scan_input $net 4]] ne "NULL"} {
        incr length
        set net [[[$input getInst] findITerm QN] getNet]
    }
    if {$length > 500} {
        error "scan chain $chain holds $length flip-flops, over 500"
    }
    puts "chain $chain: $length flip-flops"
}

global_connect

# reroute the nets whose pins changed
proc touched_nets {} {
    set touched [dict create]
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $::start_pins $name] || [dict get $::start_pins $name] != [llength [$net getITerms]]} {
            dict set touched $name $net
            continue
        }
        foreach iterm [$net getITerms] {
            set inst_name [[$iterm getInst] getName]
            if {![dict exists $::start_masters $inst_name]} {
                dict set touched $name $net
                break
            }
        }
    }
    return $touched
}
set touched [touched_nets]
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "nets rerouted after the patch [dict size $touched]"
global_route -end_incremental
estimate_parasitics -global_routing
report_stage eco_patch

# repair of new and touched cells
# Released cells keep their places and sizes, held by dont-touch, so repair
# buffers their nets and sizes only new cells. Setup repair changes only the
# cells of failing paths, and hold repair pads only the ends under the margin.
set start_insts {}
foreach inst [$block getInsts] {
    if {[dict exists $start_masters [$inst getName]]} {
        $inst setDoNotTouch 1
        lappend start_insts $inst
    }
}
global_route -start_incremental
repair_design -slew_margin 5
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_gate_cloning -skip_pin_swap -skip_buffer_removal \
    {*}$::env(ECO_SETUP_REPAIR_ARGS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::env(ECO_HOLD_REPAIR_ARGS)
foreach inst $start_insts {
    $inst setDoNotTouch 0
}
restore_start_places repair
set held [lock_start_cells]
detailed_placement
release_start_cells $held
set touched [touched_nets]
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
estimate_parasitics -global_routing
report_stage eco_repair

detailed_route \
    -output_drc $::env(REPORTS_DIR)/eco_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 1
set violations [detailed_route_num_drvs]

restore_start_places routing 0
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# counts against the released layout
set added 0
set resized 0
set moved 0
set present [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match FILLER* [[$inst getMaster] getName]]} continue
    dict set present $name 1
    if {![dict exists $start_masters $name]} {
        incr added
    } elseif {[dict get $start_masters $name] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
set removed 0
dict for {name master} $start_masters {
    if {![string match FILLER* $master] && ![dict exists $present $name]} {
        incr removed
        puts "removed $name ($master)"
    }
}

write_db $::env(RESULTS_DIR)/final.odb
write_def $::env(RESULTS_DIR)/final.def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(RESULTS_DIR)/final.v

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/final.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/final.spef
}
report_stage eco_final
report_check_types -max_slew -max_capacitance -violators

set out [open $::env(REPORTS_DIR)/eco_summary.txt w]
puts $out "router violations $violations"
puts $out "cells added $added"
puts $out "cells resized $resized"
puts $out "cells removed $removed"
puts $out "refresh_enable loads moved [llength $moved_loads]"
close $out
puts "router violations $violations, cells added $added, resized $resized, removed $removed"
