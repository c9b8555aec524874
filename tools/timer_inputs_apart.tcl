# Timer hook, inputs timed apart

# laypnr adds a delay where inputs of a gate that carry one signal switch together, the default and
# what sign-off by tables counts. This hook times them one by one, to show what that term moves.
set_joint_inputs 0
