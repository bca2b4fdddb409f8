set top [lindex $argv 0]
set out [lindex $argv 1]
set sources [lrange $argv 2 end]
file mkdir $out

set_thread_count 8

# libraries, standard cells first because the first file sets the units
foreach file [concat $env(LIB_FILES) $env(ADDITIONAL_LIBS)] {
    read_liberty $file
}
read_lef $env(TECH_LEF)
foreach file [concat $env(SC_LEF) $env(ADDITIONAL_LEFS)] {
    read_lef $file
}
flow_source $env(PLATFORM_DIR)/setRC.tcl

# Only DFFHQNx1 to x3 have a scan twin (SDFHx1 to x3) for the swap after the
# floorplan. Clock gates are instantiated through csb_clock_gate, never inferred.
set_dont_use $env(DONT_USE_CELLS)
# Combinational cells in LVT alone (SYNTH_DONT_USE): the layout's repairs take
# other flavours where a path needs them.
if {[info exists env(SYNTH_DONT_USE)]} {
    set_dont_use $env(SYNTH_DONT_USE)
}

# registers
set_reset_inputs {rst_n ring_rst_n}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set options {}
if {[info exists env(SYNTH_PARAMETERS)]} {
    foreach parameter $env(SYNTH_PARAMETERS) {
        lappend options -parameter $parameter
    }
}
read_rtl -top $top {*}$options {*}$sources

read_sdc -read_dir /opt/signoff constraints/$top.func.sdc

synthesize -stages $out/stages

report_results
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_checks -group_path_count 20 > $out/synth_paths.txt
write_netlist $out/synth.v
