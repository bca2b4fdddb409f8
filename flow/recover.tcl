source $::env(LAYOUT_TRIAL)

# Buffers that earlier repairs put in (setup, slew and hold) are taken out one
# at a time where the paths through them no longer need them: the late paths
# through the driver keep the setup margin, and the early ones keep the hold
# margin or what they had.
proc recover_slack {pin delay} {
    set path [lindex [find_timing_paths -path_delay $delay -through $pin] 0]
    if {$path eq ""} {
        return 1e9
    }
    return [get_property $path slack]
}

proc recover_buffers {patterns setup_margin hold_margin} {
    set block [ord::get_db_block]
    set removed 0
    set area 0.0
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [$inst getMaster]
        set match 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set match 1
            }
        }
        if {!$match || [$inst isDoNotTouch] || ![regexp {^(BUF|HB)} [$master getName]]} continue
        set input [$inst findITerm A]
        set output [$inst findITerm Y]
        if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} continue
        set driver [[$input getNet] getFirstOutput]
        if {$driver eq "NULL"} continue
        set driver_pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
        set hold [recover_slack [get_pins $name/Y] min]
        if {$hold < $hold_margin + 5} continue
        trial_begin
        if {[catch {remove_buffers [list $name]}]} {
            trial_undo
            continue
        }
        set late [recover_slack $driver_pin max]
        set early [recover_slack $driver_pin min]
        if {$late >= $setup_margin && $early >= min($hold_margin, $hold)} {
            trial_keep
            incr removed
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        } else {
            trial_undo
        }
    }
    puts [format "recovered %d buffers, %.2f um2" $removed $area]
    return $removed
}
