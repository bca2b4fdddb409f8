# Edits tried on the layout and kept or taken back, wires and all, for the
# flow's hold mend.
proc trial_begin {} {
    begin_trial
}

proc trial_keep {} {
    end_trial -keep
}

proc trial_undo {} {
    end_trial -undo
}
