source $::env(LAYOUT_TRIAL)

# Ends that the hold repair leaves under the margin are mended
# cell by cell on their early path, from the end backwards: a cell of the path
# takes a slower threshold flavour of its own function, and where that is not
# enough a buffer goes in before the pin. A change is kept only where it
# raises the end's hold slack and every late path through the changed cell
# and into the end keeps the setup margin.
proc mend_slack {pin delay} {
    set path [lindex [find_timing_paths -path_delay $delay -to $pin] 0]
    if {$path eq ""} {
        return 1e9
    }
    return [get_property $path slack]
}
proc mend_through {inst} {
    set path [lindex [find_timing_paths -path_delay max -through [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==output"]] 0]
    if {$path eq ""} {
        return 1e9
    }
    return [get_property $path slack]
}
# Ends the trial of a change of inst: kept where it raises the end's hold
# slack above hold and every late path through inst and into the end keeps
# the setup margin, taken back otherwise. Returns the end's hold slack.
proc mend_judge {endpin inst hold setup_margin} {
    set early [mend_slack $endpin min]
    if {$early > $hold && [mend_slack $endpin max] >= $setup_margin && [mend_through $inst] >= $setup_margin} {
        trial_keep
        return $early
    }
    trial_undo
    return $hold
}

proc mend_hold {margin setup_margin buffers} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set flavours {SL L R}
    set changes {}
    set ends [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
    foreach end $ends {
        set endpin [get_property $end endpoint]
        set name [get_full_name $endpin]
        set hold [mend_slack $endpin min]
        if {$hold >= $margin} continue
        set start $hold
        set pins {}
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            if {[string first / [get_full_name $pin]] >= 0 && [get_property $pin direction] eq "input"} {
                set pins [linsert $pins 0 $pin]
            }
        }
        # slower flavours of the path's cells
        foreach pin [lrange $pins 1 end] {
            if {$hold >= $margin} break
            set inst [$block findInst [get_name [get_cells -of_objects $pin]]]
            set master [[$inst getMaster] getName]
            if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> base flavour]} continue
            if {[$inst isDoNotTouch]} continue
            foreach slower [lrange $flavours [expr {[lsearch $flavours $flavour] + 1}] end] {
                set other [$db findMaster $base$slower]
                if {$other eq "NULL"} continue
                trial_begin
                $inst swapMaster $other
                set early [mend_judge $endpin $inst $hold $setup_margin]
                if {$early > $hold} {
                    lappend changes [list $name "[$inst getName] to $base$slower" $early]
                    set hold $early
                    break
                }
            }
        }
        # a buffer before a pin of the path, nearest the end first
        foreach pin $pins {
            if {$hold >= $margin} break
            foreach cell $buffers {
                trial_begin
                if {[catch {insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name hold_mend -net_name hold_mend} buffer]} {
                    trial_undo
                    continue
                }
                set early [mend_judge $endpin [$block findInst [get_name $buffer]] $hold $setup_margin]
                if {$early > $hold} {
                    lappend changes [list $name "$cell before [get_full_name $pin]" $early]
                    set hold $early
                    break
                }
            }
        }
        puts [format "mend_hold: %s from %.1f to %.1f ps" $name $start $hold]
    }
    foreach line $changes {
        puts [format "mend_hold: %s: %s, hold %.1f ps" {*}$line]
    }
    return [llength $changes]
}
