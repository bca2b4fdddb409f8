# Highlights work only inside the GUI, so the script loads the design and then
# runs itself again there.
if {![gui::enabled]} {
    foreach file [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
        read_lef $file
    }
    read_def $::env(RESULTS_DIR)/$::env(PICTURE_STAGE).def
    gui::show "source [info script]" false
} else {
    # One highlight colour for each module or partition in PICTURE_MODULES, by
    # the leading part of the instance name. Escapes that the DEF keeps in bus
    # names are dropped before the match.
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        set group 0
        foreach module $::env(PICTURE_MODULES) {
            if {[string equal -length [string length $module] $module $name]} {
                gui::highlight_inst [$inst getName] $group
                break
            }
            incr group
        }
    }

    gui::fit
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/Fill cell" visible false
    gui::set_display_controls "Blockages/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -width 1000 $::env(PICTURE)
}
