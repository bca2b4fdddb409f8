# Writes the paths, ends, clock and slack reports of a stage. Setup is taken
# at the slow corner and hold at the fast one.
proc report_stage {stage} {
    set reports $::env(REPORTS_DIR)
    report_checks -path_delay max -scene slow -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/${stage}_paths.txt
    report_checks -path_delay min -scene fast -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/${stage}_hold_paths.txt
    report_checks -path_delay max -scene slow -format end -group_path_count 100 > $reports/${stage}_ends.txt
    report_clock_skew > $reports/${stage}_clocks.txt
    report_clock_skew -hold >> $reports/${stage}_clocks.txt
    report_clock_latency >> $reports/${stage}_clocks.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_limits.txt

    set slow [sta::find_scene slow]
    set fast [sta::find_scene fast]
    set lines [list \
        [format "setup wns %.1f ps" [sta::time_sta_ui [expr {min(0, [sta::worst_slack_scene $slow max])}]]] \
        [format "setup tns %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]] \
        [format "setup worst slack %.1f ps" [sta::time_sta_ui [sta::worst_slack_scene $slow max]]] \
        [format "hold wns %.1f ps" [sta::time_sta_ui [expr {min(0, [sta::worst_slack_scene $fast min])}]]] \
        [format "hold tns %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]] \
        [format "hold worst slack %.1f ps" [sta::time_sta_ui [sta::worst_slack_scene $fast min]]]]
    set out [open $reports/${stage}_slack.txt w]
    foreach line $lines {
        puts $line
        puts $out $line
    }
    close $out
    report_design_area >> $reports/${stage}_slack.txt
    report_design_area
}
