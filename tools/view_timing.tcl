# Timing model settings of the layout tool

# The layout tool times the inputs of a gate that carry one signal as
# switching together, which adds up to 7 ps on a wide AND-OR gate. The
# sign-off timer takes each arc alone, so the models are written that way too
# and stay within the views check's tolerance of the flat port timing.
set_joint_inputs 0
