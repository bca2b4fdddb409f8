source flow/libs.tcl
read_db $::env(RESULTS_DIR)/place.odb
read_sdc $::env(RESULTS_DIR)/abstract.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# One corner is loaded in each session, so every view keeps its own
# clock-to-output times.
set name $::env(DESIGN_NAME)
write_timing_model -library_name ${name}_$::env(CORNER) $::env(RESULTS_DIR)/${name}_$::env(CORNER).lib
if {$::env(CORNER) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$name.lef
}
