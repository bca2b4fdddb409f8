set_thread_count 1

set level $::env(LEVEL)
set corner $::env(CORNER)
set handoff $::env(HANDOFF)
set signoff $::env(SIGNOFF_TIMING)
set signoff_sdc /opt/signoff/sdc.tcl
set signoff_corner [dict get {slow SS fast FF} $corner]
set folder $handoff/$level/constraints
file mkdir $folder

# the level's hand-off netlist and parasitics, the kit, and the partitions'
# hand-off views
define_corners $corner
foreach file $::env([string toupper $corner]_LIBS) {
    read_liberty -corner $corner $file
}
foreach file [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $file
}
foreach part [expr {[info exists ::env(PARTITIONS)] ? $::env(PARTITIONS) : {}}] {
    read_liberty -corner $corner $handoff/$part/${part}_$corner.lib
    read_lef $handoff/$part/$part.lef
}
read_verilog $handoff/$level/$level.v
set spef $handoff/$level/${level}_$corner.spef

# The project's constraints are run in a plain interpreter in which every
# constraint command only records its words and where it was called. Object
# queries give back their own text, so the file keeps the project's patterns.
proc record {file line args} {
    set root [pwd]/
    if {[string first $root $file] == 0} {
        set file [string range $file [string length $root] end]
    }
    lappend ::records [list $file $line $args]
    return ""
}
proc query {args} {
    return "\[[join [lmap word $args { quoted $word }]]\]"
}
proc quoted {word} {
    if {[string match {\[*\]} $word] || [string is double -strict $word] || [regexp {^-[a-z_]+$} $word]} {
        return $word
    }
    return [list $word]
}

proc read_project {file} {
    set ::records {}
    set reader [interp create]
    $reader alias record record
    $reader alias query query
    $reader eval [list set signoff_sdc $::signoff_sdc]
    $reader eval {
        rename source real_source
        proc source {file} {
            if {$file eq $::signoff_sdc} {
                set caller [info frame -1]
                record [dict get $caller file] [dict get $caller line] @reference
                return
            }
            if {[file pathtype $file] ne "relative"} {
                error "$file is outside the project"
            }
            uplevel #0 [list real_source $file]
        }
        proc at_mean_arrival {clock} {
            return [list -clock $clock -reference_pin @$clock]
        }
        foreach name {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
                      all_inputs all_outputs all_clocks all_registers} {
            proc $name {args} "query $name {*}\$args"
        }
        proc unknown {command args} {
            if {![regexp {^(set|create|group)_} $command]} {
                error "$command is not a constraint command"
            }
            set caller [info frame -1]
            record [dict get $caller file] [dict get $caller line] $command {*}$args
        }
    }
    $reader eval [list source $file]
    interp delete $reader
    return $::records
}

# comment blocks of a file by the line of the code below them
proc comments {file} {
    set handle [open $file]
    set lines [split [read $handle] \n]
    close $handle
    set blocks {}
    set block {}
    set number 0
    foreach text $lines {
        incr number
        if {[string match "#*" [string trim $text]]} {
            lappend block [string trim $text]
        } elseif {[llength $block]} {
            dict set blocks $number $block
            set block {}
        }
    }
    return $blocks
}

# the early and late arrival of the rising clock at each reference register
proc arrivals {pins} {
    set found {}
    dict for {clock pin} $pins {
        with_output_to_variable text [list report_arrival -digits 6 [get_pins $pin]]
        if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
            error "no arrival of $clock at $pin"
        }
        dict set found $clock [list $early $late]
    }
    return $found
}

# register that the sign-off run took for each clock's port budgets
proc references {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set pins {}
    foreach {-> clock pin} [regexp -all -inline -- {-clock \[get_clocks \{([^\}]+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
        dict lappend pins $clock $pin
    }
    dict for {clock names} $pins {
        set names [lsort -unique $names]
        if {[llength $names] != 1} {
            error "$file gives $clock more than one reference register: $names"
        }
        dict set pins $clock [lindex $names 0]
    }
    return $pins
}

proc line {words} {
    join [lmap word $words { quoted $word }]
}

foreach mode {func shift} {
    set source constraints/$level.$mode.sdc
    set records [read_project $source]
    set effective $signoff/$mode/$signoff_corner/effective.sdc
    set pins [references $effective]

    # Clocks, derates, loads and case analysis alone, to measure the arrival
    # at the reference registers as the port delays will see it.
    link_design $level
    read_spef $spef
    set handle [file tempfile frame .sdc]
    foreach record $records {
        set words [lindex $record 2]
        if {[lindex $words 0] in {set_input_delay set_output_delay @reference}} continue
        puts $handle [line $words]
    }
    close $handle
    read_sdc $frame
    file delete $frame
    set_propagated_clock [all_clocks]
    read_spef $spef
    set times [arrivals $pins]

    set output $folder/${level}_$corner.$mode.sdc
    set handle [open $output w]
    set sources [list $source]
    foreach record $records {
        if {[lindex $record 0] ni $sources} {
            lappend sources [lindex $record 0]
        }
    }
    puts $handle "# generated by scripts/handoff_sdc.tcl (make handoff) for the $corner corner from [join $sources { and }]"
    puts $handle "set_units -time ps -capacitance fF"
    set shown {}
    set files {}
    set last_clock [lindex [lmap record $records {
        if {[lindex $record 2 0] ne "create_clock"} continue
        set record
    }] end]
    foreach record $records {
        lassign $record file line words
        if {![dict exists $files $file]} {
            dict set files $file [comments $file]
        }
        foreach {number block} [dict get $files $file] {
            if {$number > $line || [dict exists $shown $file,$number]} continue
            dict set shown $file,$number 1
            puts $handle ""
            puts $handle [join $block \n]
        }
        set command [lindex $words 0]
        if {$command eq "@reference"} {
            puts $handle ""
            puts $handle "# Port delays count from the clock's arrival at the register nearest the mean"
            puts $handle "# arrival over the level's registers, which the sign-off run chose at this"
            puts $handle "# corner. An input delay adds the late arrival to -max and the early arrival to"
            puts $handle "# -min, and an output delay takes them off."
            dict for {name pair} $times {
                puts $handle [format "#   %s: %s, %.3f ps early, %.3f ps late" $name [dict get $pins $name] {*}$pair]
            }
            continue
        }
        set at [lsearch -exact $words -reference_pin]
        if {$at >= 0} {
            set clock [string range [lindex $words $at+1] 1 end]
            if {![dict exists $times $clock]} {
                error "$effective names no reference register for $clock"
            }
            # The sign-off's timer takes the reference register's late arrival
            # for -max and its early arrival for -min, at inputs and outputs
            # alike, and credits no clock reconvergence pessimism on these
            # paths. Plain delays built the same way give the same slack.
            lassign [dict get $times $clock] early late
            set words [lreplace $words $at $at+1]
            set side [lsearch -inline -regexp $words {^-(max|min)$}]
            set at [lsearch -regexp $words {^-?[0-9.]+$}]
            if {$side eq "" || $at < 0} {
                error "$source:$line: $command needs -max or -min and one delay"
            }
            set arrival [expr {$side eq "-max" ? $late : $early}]
            set delay [lindex $words $at]
            set delay [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
            set words [lreplace $words $at $at [format %.3f $delay]]
        }
        puts $handle [line $words]
        if {$record eq $last_clock} {
            puts $handle "set_propagated_clock \[all_clocks\]"
        }
    }
    close $handle
    puts "wrote $output"
}
