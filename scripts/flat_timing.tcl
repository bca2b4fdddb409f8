set_thread_count 4

set top mallet_csb
set partitions {u_bank0 csb_bank u_bank1 csb_bank u_bank2 csb_bank u_bank3 csb_bank u_bcast csb_bcast}
set levels [concat [lsort -unique [dict values $partitions]] $top]
set build [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build"}]
set out [expr {[info exists ::env(MEASURE_DIR)] ? $::env(MEASURE_DIR) : "build/measure"}]
file mkdir $out

set passed 0
set failed 0
proc judge {name good text} {
    if {$good} {
        incr ::passed
        puts "pass $name: $text"
    } else {
        incr ::failed
        puts "FAIL $name: $text"
    }
}

# The routed netlists are timed with their parasitics once every level has
# them. Until then the placed netlists are timed with ideal clocks and no
# parasitics.
set stage final
foreach level $levels {
    set final $build/$level/final.v
    set placed $build/$level/place.v
    if {![file exists $final] || ![file exists $build/$level/final.spef]
        || ([file exists $placed] && [file mtime $final] < [file mtime $placed])} {
        set stage place
    }
}
if {$stage eq "final"} {
    puts "timing the final netlists with their extracted parasitics"
} else {
    puts "timing the placed netlists without parasitics and with ideal clocks, since some level has no final netlist and parasitics"
}

# libraries and netlists
define_corners slow fast
foreach corner {slow fast} {
    foreach file $::env([string toupper $corner]_LIBS) {
        read_liberty -corner $corner $file
    }
}
foreach file [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $file
}
foreach level $levels {
    read_verilog $build/$level/$stage.v
}

set arrivals [open $out/clock_arrivals.tsv w]
puts $arrivals "# stage $stage"
puts $arrivals [join {mode corner clock period group side register arrival} \t]

foreach mode {func shift} {
    puts ""
    puts "mode $mode"

    # Linking again drops the constraints and parasitics of the mode before.
    link_design -hier $top
    foreach instance [dict keys $partitions] {
        if {![get_property [get_cells $instance] is_hierarchical]} {
            error "$instance is linked to a library view instead of its netlist"
        }
    }
    if {$stage eq "final"} {
        read_spef $build/$top/final.spef
        foreach {instance level} $partitions {
            read_spef -path $instance $build/$level/final.spef
        }
    }
    set ::clock_tree_built [expr {$stage eq "final"}]
    read_sdc constraints/$top.$mode.sdc
    if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
        read_sdc $::env(EXTRA_SDC)
    }
    if {$stage eq "final"} {
        set_propagated_clock [all_clocks]
    }

    # parasitics on every net that has a load
    if {$stage eq "final"} {
        with_output_to_variable text {report_parasitic_annotation -report_unannotated}
        set missing {}
        foreach line [split $text \n] {
            set name [string trim $line]
            if {$name eq "" || [string match "Found *" $name]} continue
            set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
            if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] > 1} {
                lappend missing $name
            }
        }
        judge $mode/parasitics [expr {[llength $missing] == 0}] \
            "[llength $missing] drivers of loaded nets without parasitics[expr {[llength $missing] ? ", such as [lrange $missing 0 3]" : ""}]"
    }

    # slack by corner
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        foreach {side check} {max setup min hold} {
            set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
            set slack($mode,$corner,$check) $worst
            set text [format "wns %.1f ps, tns %.1f ps, worst slack %.1f ps" [expr {min(0, $worst)}] $total $worst]
            if {$check eq "hold" && $stage ne "final"} {
                puts "hold $mode/$corner: $text, not judged before the clock tree"
            } else {
                judge $mode/$corner/$check [expr {$worst >= 0}] $text
            }
        }
    }
    report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $out/flat_${mode}_setup.rpt
    report_checks -path_delay min -scenes fast -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $out/flat_${mode}_hold.rpt

    # worst paths across partition boundaries
    set boundary {}
    foreach instance [dict keys $partitions] {
        foreach pin [get_pins $instance/*] {
            if {[get_name $pin] ni {clk ring_clk scan_en}} {
                lappend boundary $pin
            }
        }
    }
    foreach {side check corner} {max setup slow min hold fast} {
        report_checks -path_delay $side -scenes $corner -through $boundary -group_path_count 20 -sort_by_slack -digits 1 > $out/flat_${mode}_boundary_$check.rpt
        set ends [find_timing_paths -path_delay $side -scenes $corner -through $boundary -group_path_count 5 -sort_by_slack]
        set rows [lmap end $ends {
            list [get_property $end slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
        }]
        foreach row [lrange [lsort -real -index 0 $rows] 0 4] {
            lassign $row value from to
            puts [format "  boundary %s %s %8.1f ps  %s -> %s" $check $corner $value $from $to]
        }
    }

    # Registers behind ports and partition pins, grouped by interface. They
    # are taken from timing paths, because the fan-in and fan-out walks of the
    # layout tool stop at a partition pin that they did not start from.
    set registers [dict create]
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        dict set registers [string range $name 0 [string last / $name]-1] $pin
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

    dict for {group objects} $groups {
        set instance [expr {[llength $group] == 3 ? [lindex $group 0] : ""}]
        set ends [find_timing_paths -through $objects -path_delay max -scenes slow \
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
            foreach corner {slow fast} {
                with_output_to_variable text [list report_arrival -scene $corner -digits 3 [dict get $registers $owner]]
                if {![regexp {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late]} continue
                set period [get_property [get_clocks $clock] period]
                set middle [expr {($early + $late) / 2.0}]
                puts $arrivals [join [list $mode $corner $clock $period $group $side $owner $middle] \t]
            }
        }
    }

    # mean over all registers of each clock, the reference of the port budgets
    foreach clock [all_clocks] {
        set period [get_property $clock period]
        foreach corner {slow fast} {
            set mean [mean_clock_arrival [get_name $clock] $corner]
            puts $arrivals [join [list $mode $corner [get_name $clock] $period * mean * $mean] \t]
        }
    }
}
close $arrivals

# against each level timed alone, the top with its partitions as timing views
puts ""
foreach {check corner pattern} {setup slow {(?:setup worst slack|worst slack max) (-?[0-9.]+)} hold fast {hold worst slack (-?[0-9.]+)}} {
    set alone {}
    foreach level $levels {
        set report $build/$level/reports/${stage}_slack.txt
        set value "no report"
        if {[file exists $report]} {
            set handle [open $report]
            set text [read $handle]
            close $handle
            set value [expr {[regexp $pattern $text -> found] ? [format "%.1f ps" $found] : "not reported"}]
        }
        lappend alone "$level $value"
    }
    puts [format "func %s %s: flat %.1f ps, alone %s" $check $corner $slack(func,$corner,$check) [join $alone ", "]]
}

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
