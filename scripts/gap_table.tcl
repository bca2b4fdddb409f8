source $::env(TIMER_SETUP)

set level $::env(LEVEL)
set layout $::env(LAYOUT_DB)
set spef $::env(SPEF)
set root $::env(CONSTRAINTS_ROOT)
set out $::env(WORK)
file mkdir $out
file delete $out/timing.tsv

set table [open $out/timing.tsv w]
proc row {args} {
    puts $::table [join $args \t]
}

# libraries, layout and parasitics
foreach file $::env(SLOW_LIBS) {
    row input liberty $file
    read_liberty $file
}
row input layout $layout
read_db $layout
row input parasitics $spef
read_spef $spef

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints find only on a built tree with its parasitics.
set ::clock_tree_built 1

# With -reference_pin on an output delay, this timer takes the reference
# register's early arrival and the pessimism credit against the launch, where
# the sign-off's timer takes the late arrival, so register-to-output paths
# read about 24 ps tighter on the bank. Each such delay is set without the
# pin, less the arrival that the sign-off's timer would add (late for -max,
# early for -min).
rename set_output_delay reference_output_delay
proc set_output_delay {args} {
    set at [lsearch -exact $args -reference_pin]
    if {$at < 0} {
        return [reference_output_delay {*}$args]
    }
    set pin [lindex $args $at+1]
    set args [lreplace $args $at $at+1]
    set option [lsearch -exact $args -clock]
    if {$option < 0} {
        error "set_output_delay $args gives -reference_pin without -clock"
    }
    set clock [get_name [get_clocks [lindex $args $option+1]]]
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
        error "no arrival of $clock at [get_full_name $pin]"
    }
    if {"-max" in $args} {
        set arrival $late
    } elseif {"-min" in $args} {
        set arrival $early
    } else {
        error "set_output_delay $args gives neither -max nor -min"
    }
    set delay [lindex $args end-1]
    reference_output_delay {*}[lreplace $args end-1 end-1 [expr {$delay - $arrival}]]
}
set sdc $root/constraints/$level.func.sdc
row input constraints $sdc
set here [pwd]
cd $root
read_sdc $sdc
cd $here
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

foreach clock [all_clocks] {
    row clock [get_name $clock] [get_property $clock period]
}

# Units are the module instances that own a register or macro, cut after
# the second u_ module and with clock gates folded into their owner. Indices
# and the numbers of repeated instances (u_bank0, u_enq_link3) become *.
proc fold {name} {
    set parts [lmap part [split [regsub -all {\[[0-9]+\]} $name {[*]}] .] {
        if {[string match u_* $part]} {
            set part [regsub -all {([a-z])[0-9]+(?=_|$)} $part {\1*}]
        }
        set part
    }]
    join $parts .
}

proc instance_unit {instance} {
    set name [get_full_name $instance]
    set parts [split $name .]
    if {[llength $parts] == 1} {
        return [fold [regsub {(\[[0-9]+\])*(\$.*)?$} $name {}]]
    }
    set kept {}
    set modules 0
    foreach part [lrange $parts 0 end-1] {
        if {[regexp {^u_.*gate$} $part]} break
        lappend kept $part
        if {[string match u_* $part] && [incr modules] == 2} break
    }
    if {$modules == 1} {
        set kept [lrange $kept 0 [lsearch -glob $kept u_*]]
    }
    fold [join $kept .]
}

proc port_unit {port} {
    set base [regsub {\[[0-9]+\]$} [get_name $port] {}]
    if {![regexp {^(ring_in|ring_out|scan_in|scan_out|[a-z]+[0-9]*)(_|$)} $base -> family]
            || $base in {rst_n ring_rst_n bank_id}} {
        set family $base
    }
    return "ports [regsub {[0-9]+$} $family *]"
}

proc pin_unit {pin} {
    if {[get_property $pin is_port]} {
        return [port_unit $pin]
    }
    instance_unit [$pin instance]
}

proc pin_kind {pin} {
    expr {[get_property $pin is_port] ? "port" : "pin"}
}

# path groups of setup
with_output_to_variable text {report_checks -path_delay max -format end -group_path_count 1}
set groups {}
foreach line [split $text \n] {
    if {[regexp {^max_delay/setup group (.+)$} [string trim $line] -> group]} {
        lappend groups $group
        row group $group
    }
}

# worst path to every endpoint of each group
foreach group $groups {
    foreach end [find_timing_paths -path_delay max -path_group [list $group] -group_path_count 10000000 -endpoint_path_count 1] {
        set start [get_property $end startpoint]
        set finish [get_property $end endpoint]
        row end $group [pin_kind $start] [pin_kind $finish] [get_property $end slack] \
            [pin_unit $start] [pin_unit $finish] [get_full_name $start] [get_full_name $finish]
    }
}

# start points by unit
set starts [dict create]
foreach instance [all_registers -cells] {
    dict lappend starts [instance_unit $instance] $instance
}
foreach port [all_inputs] {
    if {[get_name $port] in {clk ring_clk scan_en}} continue
    dict lappend starts [port_unit $port] $port
}

# A path as its start and end pins and the pins and arrivals of its points,
# taken out before the next search, which frees the path objects.
proc path_record {end} {
    set points [lmap point [get_property $end points] {
        list [get_property $point pin] [get_property $point arrival]
    }]
    list [get_property $end startpoint] [get_property $end endpoint] $points
}

# The points begin at the start cell's output, and a path under
# set_max_delay -ignore_clock_latency launches at the edge itself, so the
# launch time is read from the path's report.
proc launch_time {start finish points} {
    if {[get_property $start is_port]} {
        return [lindex $points 0 1]
    }
    set instance [get_full_name [$start instance]]
    with_output_to_variable text [list report_checks -path_delay max -from [$start instance] -to $finish \
        -format full -digits 4 -group_path_count 1]
    set best ""
    set time ""
    foreach line [split $text \n] {
        if {$time eq "" && [regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+[\^v] (\S+) \(} $line -> at pin]
                && [string first $instance/ $pin] == 0} {
            set time $at
        }
        if {[regexp {^\s*(-?[0-9.]+)\s+slack \(} $line -> slack]} {
            if {$time ne "" && ($best eq "" || $slack < [lindex $best 0])} {
                set best [list $slack $time]
            }
            set time ""
        }
    }
    if {$best eq ""} {
        error "no launch time in the report of the path to [get_full_name $finish]"
    }
    lindex $best 1
}

# Delay of a path split into launch (clock pin to the start cell's output),
# cells and wires, with the cells after the start cell and the buffers and
# inverters among them.
proc path_split {start finish points} {
    set begin [launch_time $start $finish $points]
    set start_instance [expr {[get_property $start is_port] ? "" : [get_full_name [$start instance]]}]
    set previous $begin
    set launch 0.0
    set cells 0.0
    set wires 0.0
    set depth 0
    set buffers 0
    foreach point $points {
        lassign $point pin arrival
        set step [expr {$arrival - $previous}]
        set previous $arrival
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
            set wires [expr {$wires + $step}]
        } elseif {[get_full_name [$pin instance]] eq $start_instance} {
            set launch [expr {$launch + $step}]
        } else {
            set cells [expr {$cells + $step}]
            incr depth
            set instance [$pin instance]
            if {[get_property $instance is_buffer] || [get_property $instance is_inverter]} {
                incr buffers
            }
        }
    }
    list [expr {$previous - $begin}] $launch $cells $wires $depth $buffers
}

# worst path of each pair of start and end units
dict for {unit objects} $starts {
    set worst [dict create]
    set reached [dict create]
    foreach end [find_timing_paths -path_delay max -from $objects -group_path_count 10000000 -endpoint_path_count 1] {
        set finish [get_property $end endpoint]
        set target [pin_unit $finish]
        set slack [get_property $end slack]
        set name [get_full_name $finish]
        if {![dict exists $reached $target $name] || $slack < [dict get $reached $target $name]} {
            dict set reached $target $name $slack
        }
        if {![dict exists $worst $target] || $slack < [lindex [dict get $worst $target] 0]} {
            dict set worst $target [list $slack [path_record $end]]
        }
    }
    row start $unit [llength $objects] [dict size $worst]
    dict for {target entry} $worst {
        lassign $entry slack path
        lassign $path start finish points
        set slacks [dict values [dict get $reached $target]]
        set failing [llength [lmap value $slacks { if {$value >= 0} continue; set value }]]
        row stage $unit $target $slack [llength $slacks] $failing {*}[path_split $start $finish $points] \
            [get_full_name $start] [get_full_name $finish]
    }
}

row done
close $table
puts "wrote $out/timing.tsv"
