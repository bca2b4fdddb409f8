source flow/libs.tcl
read_db $::env(RESULTS_DIR)/final.odb
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/abstract.sdc
read_spef $::env(RESULTS_DIR)/final.spef

# One corner is loaded in each session, so every view keeps its own
# clock-to-output times.
set name $::env(DESIGN_NAME)
set corner $::env(CORNERS)
write_timing_model -library_name ${name}_$corner $::env(RESULTS_DIR)/${name}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$name.lef
}
