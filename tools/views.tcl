# Timing settings of the place-and-route tool for the hand-off views

# Time a gate's inputs that carry one signal one by one, as the sign-off timing does. The tool's default takes them
# as switching together, which made 82 of the cluster's output arcs up to 12.6 ps early against the layout.
set_joint_inputs 0
