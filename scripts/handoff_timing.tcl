set_thread_count 2
# The timer's delay model is set as the sign-off's.
source $::env(TIMER_SETUP)

set level $::env(LEVEL)
set corner $::env(CORNER)
set handoff $::env(HANDOFF)
set out $::env(WORK)
set extra [expr {[info exists ::env(EXTRA_SDC)] ? $::env(EXTRA_SDC) : ""}]
set prefix $out/$corner
file mkdir $out
file delete $prefix.tsv

set table [open $prefix.tsv w]
proc row {args} {
    puts $::table [join $args \t]
}

# Only the hand-off folder and the kit are read. For the top that includes the
# partitions' views of the hand-off.
define_corners $corner
foreach file $::env([string toupper $corner]_LIBS) {
    row input $file
    read_liberty -corner $corner $file
}
foreach file [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    row input $file
    read_lef $file
}
foreach part [expr {[info exists ::env(PARTITIONS)] ? $::env(PARTITIONS) : {}}] {
    set view $handoff/$part/${part}_$corner.lib
    set abstract $handoff/$part/$part.lef
    row input $view
    row input $abstract
    read_liberty -corner $corner $view
    read_lef $abstract
}
set netlist $handoff/$level/$level.v
set spef $handoff/$level/${level}_$corner.spef
row input $netlist
row input $spef
read_verilog $netlist

foreach mode {func shift} {
    set sdc $handoff/$level/constraints/${level}_$corner.$mode.sdc
    row input $sdc
    link_design $level
    read_sdc $sdc
    if {$extra ne ""} {
        row input $extra
        read_sdc $extra
    }
    read_spef $spef
    foreach {side check} {max setup min hold} {
        row worst $mode $check [format %.4f [worst_slack -$side]]
        report_checks -path_delay $side -group_path_count 1 -format full_clock_expanded -digits 4 \
            > $prefix.${mode}_$check.rpt
    }
}
row end
close $table
puts "wrote $prefix.tsv"
