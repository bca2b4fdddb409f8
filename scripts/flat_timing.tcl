set_thread_count 4

set top mallet_csb
set partitions {u_bank0 csb_bank u_bank1 csb_bank u_bank2 csb_bank u_bank3 csb_bank u_bcast csb_bcast}
set levels [lsort -unique [dict values $partitions]]
set build [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build"}]
set out [expr {[info exists ::env(MEASURE_DIR)] ? $::env(MEASURE_DIR) : "build/measure"}]
set corner $::env(CORNER)
set session [expr {[info exists ::env(SESSION)] ? $::env(SESSION) : "flat"}]
set hierarchy [lindex [split $session _] 0]
set prefix ${session}_$corner
file mkdir $out
file delete $out/$prefix.tsv
if {$session eq "flat"} {
    file delete $out/clock_arrivals_$corner.tsv
}

# The flat session links the routed netlist of every level. The views
# session times the top alone on the partitions' views of this corner, as
# the flow and sign-off do. The session flat_top_reference is flat, but its
# port budgets count from the top's own registers, as in the views session.
if {$session ni {flat views flat_top_reference}} {
    error "unknown session $session"
}
# Each level's layout is given by the path of its netlist without the
# extension, beside its parasitics and views. FLAT_LAYOUTS names others, such
# as an ECO's, as LEVEL=PATH.
set layouts [dict create $top $build/$top/eco]
foreach level $levels {
    dict set layouts $level $build/$level/final
}
if {[info exists ::env(FLAT_LAYOUTS)]} {
    foreach entry $::env(FLAT_LAYOUTS) {
        lassign [split $entry =] level path
        if {![dict exists $layouts $level] || $path eq ""} {
            error "FLAT_LAYOUTS entry $entry is not LEVEL=PATH for a level"
        }
        dict set layouts $level $path
    }
}
set inputs [list [dict get $layouts $top].v [dict get $layouts $top].spef]
foreach level $levels {
    set layout [dict get $layouts $level]
    if {$hierarchy eq "flat"} {
        lappend inputs $layout.v $layout.spef
    } else {
        lappend inputs [file dirname $layout]/${level}_$corner.lib [file dirname $layout]/$level.lef
    }
}
set libraries $::env([string toupper $corner]_LIBS)
set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
set constraints [lmap mode {func shift} { string cat constraints/$top.$mode.sdc }]
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
    lappend constraints $::env(EXTRA_SDC)
}
set missing [lmap file [concat $inputs $libraries $lefs $constraints] {
    if {[file exists $file]} continue
    set file
}]
if {[llength $missing]} {
    puts "FAIL inputs/$prefix: [llength $missing] missing, [join $missing {, }]"
    exit 1
}

set table [open $out/$prefix.tsv w]
proc row {args} {
    puts $::table [join $args \t]
}
row session $session $corner
foreach file $inputs {
    row input $file
}

# libraries and netlists
define_corners $corner
foreach file $libraries {
    read_liberty -corner $corner $file
}
foreach file $lefs {
    read_lef $file
}
if {$hierarchy eq "flat"} {
    foreach level $levels {
        read_verilog [dict get $layouts $level].v
    }
} else {
    foreach level $levels {
        set views [file dirname [dict get $layouts $level]]
        read_liberty -corner $corner $views/${level}_$corner.lib
        read_lef $views/$level.lef
    }
}
read_verilog [dict get $layouts $top].v
set scene [sta::find_scene $corner]

# the register nearest the mean arrival, among the top's own registers
proc top_mean_arrival {clock} {
    foreach other [all_clocks] {
        if {![$other is_propagated]} {
            set_propagated_clock $other
        }
    }
    set times [dict create]
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[lindex [split [get_full_name $pin] /] 0] in [dict keys $::partitions]} continue
        set outputs [get_pins -of_objects [$pin instance] -filter "direction == output"]
        if {1 in [lmap output $outputs { sta::is_clock $output }]} continue
        with_output_to_variable text [list report_arrival -digits 6 $pin]
        if {[regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
            dict set times $pin [expr {($early + $late) / 2.0}]
        }
    }
    if {![dict size $times]} {
        return [list -clock $clock]
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
    set ranked [lmap {pin time} $times { list [expr {abs($time - $mean)}] [get_full_name $pin] $pin }]
    set ::top_reference($clock) [list [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2] $mean]
    return [list -clock $clock -reference_pin [lindex $::top_reference($clock) 0]]
}

if {$session eq "flat"} {
    set arrivals [open $out/clock_arrivals_$corner.tsv w]
    puts $arrivals "# stage final"
    puts $arrivals [join {mode corner clock period group side register arrival} \t]
}

foreach mode {func shift} {
    puts ""
    puts "mode $mode, session $session, $corner corner"

    # Linking again drops the constraints and parasitics of the mode before.
    if {$hierarchy eq "flat"} {
        link_design -hier $top
    } else {
        link_design $top
    }
    foreach instance [dict keys $partitions] {
        if {[get_property [get_cells $instance] is_hierarchical] != ($hierarchy eq "flat")} {
            error "$instance is not linked to its [expr {$hierarchy eq "flat" ? "netlist" : "view"}]"
        }
    }
    read_spef [dict get $layouts $top].spef
    if {$hierarchy eq "flat"} {
        foreach {instance level} $partitions {
            read_spef -path $instance [dict get $layouts $level].spef
        }
    }
    set ::clock_tree_built 1

    # The constraints source the helper that defines at_mean_arrival, which
    # would replace any other definition, so a copy calls top_mean_arrival.
    if {$session eq "flat_top_reference"} {
        set handle [open constraints/$top.$mode.sdc]
        set text [string map {{[at_mean_arrival } {[top_mean_arrival }} [read $handle]]
        close $handle
        set handle [open $out/${prefix}_$mode.sdc w]
        puts -nonewline $handle $text
        close $handle
        read_sdc $out/${prefix}_$mode.sdc
    } else {
        read_sdc constraints/$top.$mode.sdc
    }
    if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
        read_sdc $::env(EXTRA_SDC)
    }
    set_propagated_clock [all_clocks]

    # parasitics on every net that has a load
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    set unannotated {}
    foreach line [split $text \n] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} continue
        set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
        if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] > 1} {
            lappend unannotated $name
        }
    }
    row annotation $mode [llength $unannotated] {*}[lrange $unannotated 0 3]

    # worst slack and total negative slack
    foreach {side check} {max setup min hold} {
        set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
        set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
        row slack $mode $check $worst $total
        puts [format "%s %s: worst %.1f ps, tns %.1f ps" $check $corner $worst $total]
        report_checks -path_delay $side -group_path_count 5 -sort_by_slack -format full_clock_expanded \
            -fields {slew cap fanout input_pin} -digits 2 > $out/${prefix}_${mode}_$check.rpt
    }

    # Port budgets count from the register nearest the mean clock arrival,
    # and that register changes with the registers that the session sees.
    foreach clock [all_clocks] {
        set label [get_name $clock]
        if {$session eq "flat_top_reference"} {
            lassign $::top_reference($label) pin mean
        } else {
            set pin [lindex [at_mean_arrival $label] end]
            set mean [mean_clock_arrival $label $corner]
        }
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        if {[regexp "\\($label \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
            row reference $mode $label [get_full_name $pin] $early $late $mean
        }
    }

    # Ports, and the partitions' pins in either form, grouped by interface.
    set boundary {}
    foreach instance [dict keys $partitions] {
        foreach pin [get_pins $instance/*] {
            if {[get_name $pin] ni {clk ring_clk scan_en}} {
                lappend boundary $pin
            }
        }
    }
    set groups [dict create]
    foreach object [concat [get_ports *] $boundary] {
        set name [get_full_name $object]
        set base [regsub {\[[0-9]+\]$} [get_name $object] {}]
        if {$base in {clk ring_clk scan_en}} continue
        if {$base in {rst_n ring_rst_n bank_id} || ![regexp {^(ring_in|ring_out|scan_in|scan_out|[a-z]+[0-9]*)(_|$)} $base -> family]} {
            set family $base
        }
        set instance [string range $name 0 [string last / $name]-1]
        set direction [expr {[get_property $object direction] eq "input" ? "in" : "out"}]
        dict lappend groups [string trim "$instance $family $direction"] $object
    }

    # Worst path through each port and partition pin. The broadcaster's flit
    # bits 16 to 46 are tied off and carry no path, so the warning that each
    # of them draws is suppressed.
    suppress_message STA 3440
    dict for {group objects} $groups {
        foreach object $objects {
            foreach {side check} {max setup min hold} {
                set ends [find_timing_paths -through $object -path_delay $side -group_path_count 1 -sort_by_slack]
                if {![llength $ends]} continue
                set end [lindex $ends 0]
                row path $mode $check $group [get_full_name $object] [get_property $end slack] \
                    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
            }
        }
    }
    unsuppress_message STA 3440

    if {$session ne "flat"} continue

    # worst paths across partition boundaries
    foreach {side check} {max setup min hold} {
        set ends [find_timing_paths -path_delay $side -through $boundary -group_path_count 5 -sort_by_slack]
        foreach end [lrange [lsort -real -index 0 [lmap end $ends { list [get_property $end slack] $end }]] 0 4] {
            set end [lindex $end 1]
            row crossing $mode $check [get_property $end slack] \
                [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
        }
        report_checks -path_delay $side -through $boundary -group_path_count 5 -sort_by_slack -format full_clock_expanded \
            -fields {slew cap fanout} -digits 2 > $out/${prefix}_${mode}_crossing_$check.rpt
    }

    # Registers behind ports and partition pins, by interface. They are taken
    # from timing paths, because the fan-in and fan-out walks of the layout
    # tool stop at a partition pin that they did not start from.
    set registers [dict create]
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        dict set registers [string range $name 0 [string last / $name]-1] $pin
    }
    dict for {group objects} $groups {
        set instance [expr {[llength $group] == 3 ? [lindex $group 0] : ""}]
        set ends [find_timing_paths -through $objects -path_delay max \
            -group_path_count 100000 -endpoint_path_count 16 -unique_paths_to_endpoint]
        set owners {}
        foreach end $ends {
            foreach pin [list [get_property $end startpoint] [get_property $end endpoint]] {
                set pin_name [get_full_name $pin]
                set owner [string range $pin_name 0 [string last / $pin_name]-1]
                if {[dict exists $registers $owner]} {
                    dict set owners $owner 1
                }
            }
        }
        foreach owner [dict keys $owners] {
            if {$instance eq ""} {
                set side port
            } elseif {[string first $instance/ $owner] == 0} {
                set side inside
            } else {
                set side outside
            }
            with_output_to_variable text [list report_arrival -scene $corner -digits 3 [dict get $registers $owner]]
            if {![regexp {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late]} continue
            set period [get_property [get_clocks $clock] period]
            puts $arrivals [join [list $mode $corner $clock $period $group $side $owner [expr {($early + $late) / 2.0}]] \t]
        }
    }

    # mean over all registers of each clock, the reference of the port budgets
    foreach clock [all_clocks] {
        set mean [mean_clock_arrival [get_name $clock] $corner]
        puts $arrivals [join [list $mode $corner [get_name $clock] [get_property $clock period] * mean * $mean] \t]
    }
}

if {$session eq "flat"} {
    close $arrivals
}
row end
close $table
puts "wrote $out/$prefix.tsv"
