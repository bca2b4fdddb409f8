set_thread_count 8

foreach file [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $file
}
