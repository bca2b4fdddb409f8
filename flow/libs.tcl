# Behind placement, and for the views, each corner of CORNERS reads its own
# list (SLOW_LIBS, FAST_LIBS, TYPICAL_LIBS). The macros have one view, which
# every corner reads again, so the timer warns once for each of them.
if {[info exists ::env(CORNERS)]} {
    define_corners {*}$::env(CORNERS)
    foreach corner $::env(CORNERS) {
        foreach file $::env([string toupper $corner]_LIBS) {
            read_liberty -corner $corner $file
        }
    }
} else {
    foreach file [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
        read_liberty $file
    }
}
