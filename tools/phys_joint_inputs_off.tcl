# Inputs of a gate timed one by one

# laypnr times the inputs of a gate that carry one signal as switching
# together. Given as PHYS_EDIT, this turns that off in every session, to see
# what the sign-off's timer, which has no such model, would read.
set_joint_inputs 0
