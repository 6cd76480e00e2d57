# laypnr times the inputs of a gate that carry one signal as switching together, and sign-off's timer one by one.
# On sign-off's parasitics that put the hold of cmd_tag[1] at SS 13.4 ps from sign-off's; one by one, 0.02 ps.
set_joint_inputs 0
