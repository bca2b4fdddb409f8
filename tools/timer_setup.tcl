# The timer of the layout tool times inputs of one gate that carry one signal
# as switching together, and adds their delay (9.3 ps on an AO32 of the bank
# whose A2 and A3 share a net). The sign-off's timer times such inputs one by
# one. The hand-off check compares the hand-off files with the sign-off, so it
# times them one by one too, and only the files differ between the two.
set_joint_inputs 0
