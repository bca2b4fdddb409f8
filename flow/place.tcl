source flow/open.tcl

# electrical repair
estimate_parasitics -placement
buffer_ports

# Timing repair may take a port's buffer out again and leave the port on
# logic, which the top's ports must never meet. The top holds the wire between
# each port and its buffer.
if {[info exists ::env(KEEP_PORT_BUFFERS)]} {
    set kept 0
    foreach port [[ord::get_db_block] getBTerms] {
        set net [$port getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set buffers 0
        foreach iterm [$net getITerms] {
            if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                incr buffers
            }
        }
        if {$buffers == [llength [$net getITerms]] && $buffers > 0} {
            set_dont_touch [get_nets [$net getName]]
            incr kept
        }
    }
    puts "port nets held: $kept"
}
repair_design
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
    lassign $tie cell port
    repair_tie_fanout -separation 0.5 [lindex [get_lib_pins */$cell/$port] 0]
}
detailed_placement

# timing repair, slow corner
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
detailed_placement
improve_placement
check_placement -verbose

# reports
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/place_paths.txt
report_checks -path_delay max -format end -group_path_count 100 > $reports/place_ends.txt
report_wns > $reports/place_slack.txt
report_tns >> $reports/place_slack.txt
report_worst_slack -max >> $reports/place_slack.txt
report_design_area >> $reports/place_slack.txt
report_wns
report_tns
report_design_area

global_connect
write_db $::env(RESULTS_DIR)/place.odb
write_def $::env(RESULTS_DIR)/place.def
write_verilog $::env(RESULTS_DIR)/place.v
